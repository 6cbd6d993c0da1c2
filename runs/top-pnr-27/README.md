# Place and route 27

The complete design at `95749f7`: the RTL of `runs/top-pnr-26` with the records unit's end-of-frame take decided a cycle ahead into a flop. Seeds 1 to 10 were placed with the static placer and routed with router2 on one thread each (`make pnr-seeds SEEDS="3 1 2 4 5 6 7 8 9 10" PNR_JOBS=10 ROUTE_THREADS=1`). Seed 6 is committed (`COMMITTED_SEED` and the test command's `PNR_SEED`), because it is the only seed of runs 25 to 27 that reaches both figures of run 24's committed seed (89.84 and 115.71 MHz).

| Seed | clk_sys (MHz) | clk_core (MHz) | clk_pix | cam0_pclk | cam1_pclk |
|---|---|---|---|---|---|
| 6 (committed) | 94.48 | 116.13 | 80.39 | 101.35 | 105.56 |
| 1 | 98.09 | 95.47 | 83.19 | 108.52 | 101.46 |
| 2 | 101.03 | 107.84 | 79.94 | 118.71 | 99.67 |
| 3 | 90.62 | 88.50 | 81.29 | 107.99 | 119.93 |
| 4 | 81.77 | 125.93 | 80.65 | 109.05 | 110.29 |
| 5 | 92.23 | 110.19 | 81.97 | 98.39 | 99.67 |
| 7 | 94.78 | 111.96 | 81.40 | 97.30 | 106.54 |
| 8 | 85.29 | 116.20 | 79.38 | 118.22 | 99.40 |
| 9 | 84.83 | 118.79 | 81.01 | 95.63 | 91.87 |
| 10 | 86.63 | 115.92 | 79.01 | 105.82 | 112.92 |
| run 24, seed 3 | 89.84 | 115.71 | 81.64 | 113.79 | 107.75 |

Seed 2 meets 100 MHz on `clk_sys` and seed 4 meets 125 MHz on `clk_core`, each on one clock only, so neither target is met by the design. Against run 26, five of ten seeds reach 115.71 MHz on `clk_core` (none of eight there), which follows the records unit's registered take, whose path was the worst on two seeds of run 26. Seed 6 uses 64,343 LUT4 and 44,640 flip-flops, 188 EBR and 100 multipliers. Its crossing report finds all 24 listed crossings within their bounds, nextpnr reports no hold violation on any of the ten seeds, `timing-report` with `TIMING_PARTS="hold relations"` finds no clocks related through fabric logic on seed 6, and seed 6 packs.

```
seed 6: timing: FAIL clk_sys frequency: reaches 94.48 MHz against 100.00
seed 6: timing: FAIL clk_core frequency: reaches 116.13 MHz against 125.00
seed 6: crossings: every one of 24 listed crossings found and within its bound
```

Seed 6 was routed a second time with the same command after a pack with the default four routing threads had started to route it again and was stopped. The routing is deterministic for a given thread count, and the second route gave the figures above again. The test command routes seed 6 with its own thread count, so its figures can differ from these. Not run here: the full-length runs, the netlist smoke test, the four-state run and coverage.
