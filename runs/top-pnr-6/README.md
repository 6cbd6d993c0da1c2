# Place and route 6: two placer and router choices on the complete design

Run 5 showed router2 diverging on the complete design. This run asked whether another placer or router gets through the same congestion, before the design is made smaller. Both nextpnr runs placed the same netlist, synthesized with `make synth` from commit `a8e34d9` (the group fetch and the integration fixes), at 640x480 on grade 8, seed 1, side by side:

| Run | Placer | Router |
|---|---|---|
| 6a | HeAP (`--placer heap`) | router2 |
| 6b | static (`--placer static`) | router1 |

## Utilization

```
Info: 	        TRELLIS_COMB:   74052/  83640    88%
Info: 	              DP16KD:     190/    208    91%
```

The group fetch and the capture FIFO in block RAM grew the design from 70,556 logic cells and 188 EBRs (run 5).

## Placement

| Run | Final wire length | `clk_sys` estimate (MHz) | `clk_core` estimate (MHz) | `clk_pix` (MHz) | Camera clocks (MHz) |
|---|---|---|---|---|---|
| 6a, HeAP | 720,145 | 51.40 | 50.43 | 74.73 | 97.19, 89.81 |
| 6b, static | 699,500 | 47.73 | 45.32 | 72.42 | 100.94, 139.20 |

Both estimates miss `clk_sys` (100 MHz) and `clk_core` (125 MHz) by half, as in run 5. The static placer again used less wire.

## Routing

Neither router was converging when both runs were stopped, after 20 to 30 minutes of routing:

```
6a:  Info:     iter=6 wires=1568482 overused=41665 overuse=43579 archfail=NA
6b:  Info:      29000 |     5041      23958 |  444   556 |    333547|     415.44     984.81|
```

Router2 after HeAP placement had 41,665 overused wires at its sixth iteration, against 31,681 after static placement in run 5. Router1 after static placement still had 333,547 arcs to route after 29,000 iterations.

## Cause and fix

The choice of placer or router does not rescue a device filled to 88% of its logic cells. The fix is the one of run 5: make the design smaller along `runs/area-1`, then floorplan the engines, and keep the static placer with router2, which did best here and in run 5.

## Not checked

No run routed, so there is no routed timing, hold, crossing delay, placement picture or bitstream. Seeds 2 to 4 were not run.
