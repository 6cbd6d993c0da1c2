# Place and route 8: the complete design routes

After run 7, the units were made smaller (the dispatcher's frame fields and row counts in distributed RAM, one descriptor memory per engine, the power-law factors in distributed RAM, one block RAM for both hit lists, smaller extraction and writers) and the system and core resets were moved onto global networks. This run places and routes the result. The netlist was synthesized with `make synth` from merge commit `d55d531` at 640x480 and placed with `make place` on seeds 1 and 2, side by side, then routed with `make pnr` (router2 on four threads).

## Utilization

| Resource | Run 7 (`a227fe7`) | This run (`d55d531`) | Device |
|---|---|---|---|
| LUT4 after synthesis | 43,224 | 32,812 | |
| CCU2C after synthesis | 7,369 | 7,035 | |
| TRELLIS_DPR16X4 after synthesis | 1,768 | 1,416 | |
| Logic cells (TRELLIS_COMB) | 74,052 (88%) | 60,768 (72%) | 83,640 |
| Flip-flops | 51,972 | 39,669 (47%) | 83,640 |
| EBR | 190 | 188 (90%) | 208 |
| Multipliers | 102 | 100 | 156 |
| Global buffers (DCCA) | 6 | 11 | 56 |
| I/O | 179 | 179 | 365 |

## Routing

Seed 2 routed in 49 router2 iterations (426 s), and router1 found the result legal:

```
Info:     iter=1 wires=1081115 overused=75200 overuse=89406 archfail=NA
Info:     iter=10 wires=1150220 overused=1702 overuse=1711 archfail=NA
Info:     iter=30 wires=1154592 overused=41 overuse=41 archfail=NA
Info:     iter=49 wires=1154674 overused=0 overuse=0 archfail=0
```

Seed 1 came down to one overused wire by the 60th iteration and then stayed there, fought over by two nets of engine 0's loader. It was stopped at iteration 165, and a second routing of the same placement with router seed 11 stopped in the same state at iteration 470. Router1 on the same placement reached 77,000 iterations with 214,787 arcs left in 83 s and then printed nothing more for 20 minutes, when it was stopped. `make pnr` now stops a routing run after two hours (`ROUTE_LIMIT`). The configuration of seed 2 was packed by `ecppack --compress` into a 1.7 MB bitstream.

![Placement, seed 2](placement.png)

Camera 0 is red and camera 1 green. The two cameras are still interleaved.

## Timing

| Clock | Target (MHz) | Seed 2, routed (MHz) | Seed 2, placement estimate (MHz) |
|---|---|---|---|
| `clk_sys` | 100 | 67.39, missed | 66.84 |
| `clk_core` | 125 | 78.33, missed | 62.06 |
| `clk_pix` | 25 | 60.72 | 59.12 |
| `cam0_pclk` | 26 | 102.98 | 128.39 |
| `cam1_pclk` | 26 | 102.15 | 138.14 |

The routing run reported the camera clocks against nextpnr's default of 12 MHz, because a placed netlist is already packed and the port constraint no longer reaches the clock's global net. `flow/timing_report.py` flagged both as a wrong constraint. `flow/route_clocks.py` now constrains those nets again before routing.

The worst paths are:

- `clk_sys`, 14.84 ns: from camera 1's RGB writer frame counter (`rgb.frame_written`) through frame control's choice of the newest buffer (`control.newest_found`, `take_buffer`), 4.26 ns of logic in about 20 levels of LUTs, carry chains and wide multiplexers, and 10.58 ns of routing, all within about 9 tiles. The depth is the cause. The fix is to register the buffer states that frame control compares, so that the choice starts from flops, and to take the choice a cycle later.
- `clk_core`, 12.77 ns: from camera 1's suppression (`suppression.kept`) at (44,74) to the monitor's box memory fill enable (`display.box_memory.next_fill`) at (13,67), 2.54 ns of logic and 10.22 ns of routing. The box memory takes the boxes of both cameras and sits between them. The fix is a register stage on each camera's box input, beside the box memory.
- `clk_pix` passes with the monitor's line buffer read at 16.47 ns against 40 ns.

## Cause and fix

The design routes once it fills 72% of the logic cells. The cores are no longer the congestion, and the two clocks now miss because of logic depth in frame control and a long wire into the shared box memory, both of which are fixable in the RTL. nextpnr reports one critical path per clock, and neither of these touches the engines or the dispatchers.

## Not checked

Seed 1 did not route. Seeds 3 and 4 were not run. nextpnr 0.11 prints no hold report. The bitstream was not run on a board and was not committed.
