# Place and route 4: the complete design, placed but not routed

This is the first place and route of the complete design, with both SDRAM channels joined to the camera chains and the monitor. It was started with `make pnr SEED=1` on a clean checkout of commit `530bf6d` at 640x480 on grade 8. Synthesis took 9 minutes and placement 909 s. Routing had not finished when this record was written, so the figures below come from synthesis and placement only.

## Utilization

With the SDRAM data flowing, synthesis keeps the whole data path for the first time, and the design is far above the estimate of about 48,000 LUTs.

| Resource | Run 3 | Run 4 | Available | Share |
|---|---|---|---|---|
| LUT4 cells (synthesis) | 29,725 | 40,959 | | |
| CCU2C carry cells (synthesis), two LUTs each | 4,194 | 7,163 | | |
| Logic cells placed (TRELLIS_COMB) | 46,620 | 70,527 | 83,640 | 84% |
| FF | 24,924 | 52,676 | 83,640 | 63% |
| EBR (DP16KD) | 130 | 188 | 208 | 90% |
| MULT18X18D | 6 | 102 | 156 | 65% |
| Distributed RAM (TRELLIS_RAMW) | 1,028 | 1,686 | 10,455 | 16% |

The EBR count (188) is above the architecture's budget of 172, and the multipliers (102) are close to its 100.

## Clocks after placement

The placer's estimates, before any routing delay is known:

| Clock | Estimate (MHz) | Constraint (MHz) |
|---|---|---|
| `clk_sys` | 28.51 | 100 |
| `clk_core` | 58.32 | 125 |
| `clk_pix` | 54.34 | 25 |
| `cam0_pclk` | 125.80 | 26 |
| `cam1_pclk` | 117.88 | 26 |

## Routing

Router2 started with over 50,000 overused wires and came down slowly:

```
Info:     iter=3 wires=1501575 overused=51571 overuse=53902 archfail=NA
Info:     iter=4 wires=1520313 overused=43267 overuse=44650 archfail=NA
Info:     iter=5 wires=1536345 overused=40380 overuse=41560 archfail=NA
```

At 84% of the logic cells and 90% of the block RAMs the device is crowded, and the routing converges far more slowly than in run 3 (router2 finished that run in 251 s). The design must shrink before it can close. The largest candidates are the units above their budgets in the resource table of the architecture, which the units' out-of-context runs can compare, and the per-frame copy of the 80 power-law factors in each frame control (1,280 flops per camera), which the resampler could read from the committed set when the frame starts instead.

## Not checked

Routing, the routed Fmax of every clock, the crossing delays, hold, the I/O register check and the placement picture all wait for the routed netlist. Seeds 2 to 4 were not run and no bitstream was packed.
