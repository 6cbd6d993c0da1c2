# Place and route 23

The complete design at `654bb87` (the RTL of this record's commit): the extraction drops an aborted frame whether it has not yet arrived, is arriving or only has its last rows left, the record window shows the oldest unread set, the dispatcher counts every window an engine reports, and frame control sends its messages from an output register. Seeds 1 to 4 were placed with the static placer and routed with router2 on two threads each (`make pnr-seeds PNR_JOBS=4 ROUTE_THREADS=2`), then seed 3 was packed (`make pack SEED=3`).

| Seed | clk_sys (MHz) | clk_core (MHz) | clk_pix | cam0_pclk | cam1_pclk | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 3 (committed) | 87.90 | 97.90 | 80.87 | 109.88 | 110.24 | none reported | 24 of 24 within bound |
| 1 | 86.50 | 97.57 | 76.74 | 98.51 | 94.66 | none reported | 24 of 24 |
| 2 | 88.12 | 108.28 | 77.32 | 97.90 | 103.39 | none reported | 24 of 24 |
| 4 | 89.63 | 109.93 | 79.10 | 104.70 | 101.63 | none reported | 24 of 24 |
| run 22, seed 3 | 87.37 | 100.66 | 78.75 | 103.50 | 109.88 | none reported | 24 of 24 |

Seed 3 uses 63,616 LUT4 and 43,992 flip-flops (62,914 and 43,384 in run 22), 188 EBR, 100 multipliers and 179 I/O. The checks that the test command now keeps apart were run on seed 3: `timing-report` with `TIMING_PARTS=hold` reports no hold violation, with `relations` no clocks related through fabric logic, and with `frequency` the listed misses of clk_sys and clk_core only. The bitstream of seed 3 packs.

```
timing: FAIL clk_sys frequency: reaches 87.90 MHz against 100.00
timing: FAIL clk_core frequency: reaches 97.90 MHz against 125.00
crossings: every one of 24 listed crossings found and within its bound
io: 114 SDRAM pins registered in their I/O cells, clocks through output DDR cells
```

The path report of seed 3 (`flow/path_report.py --group-paths 1`) no longer lists frame control's message queue into the core's message port among the failing clk_sys groups. clk_sys now fails at 101 endpoints: 68 inside camera 0's extraction (worst slack -1.38 ns), 9 inside camera 0's frame control (-1.25 ns) and 10 from camera 0's capture into its frame control (-1.12 ns). The extraction's decision now also takes the abort's frame number and the frame counts, which adds logic to a path that met 133 MHz alone (143.9 and 150.8 MHz out of context). clk_core fails at 251 endpoints, most inside camera 0's core (95, -2.22 ns) and camera 1's core (64, -1.61 ns), in the loaders' and engines' issue logic as in run 22, plus the monitor's box memory (13, -1.41 ns) and camera 1's core into suppression (29, -1.40 ns).

Neither clock is met, and the committed seed moved by +0.5 MHz on clk_sys and -2.8 MHz on clk_core against run 22, within the spread of the seeds. The next step for clk_sys is the extraction's decision path and capture's frame events into frame control, and for clk_core the same as in run 22. Not run here: the full-length runs, the netlist smoke test, the four-state run and coverage on this RTL.
