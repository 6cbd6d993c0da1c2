# Place and route 24

The complete design at `963aafb` (the RTL of this record's commit): the records unit loses the oldest unread set without records when its queue is full, and holds a set only for a read whose first address is a window's offset 0; the dispatcher moves ended drops into a header queue, so it takes every frame message within microseconds; the pyramid and RGB writers write only the frame they were started on, from its first cell, and frame control drops a frame still waiting for a slot when its first cell row reaches the writer; the extraction decides a cycle ahead; and the loaders, the engines' issue pointers and the box store take registered flags in place of compares. Seeds 1 to 4 were placed with the static placer and routed with router2 on two threads each (`make pnr-seeds PNR_JOBS=4 ROUTE_THREADS=2`), then seed 3 was packed (`make pack SEED=3`). A run of `2f41710` on the same machine first gave run 23's figures again to the hundredth of a MHz.

| Seed | clk_sys (MHz) | clk_core (MHz) | clk_pix | cam0_pclk | cam1_pclk | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 3 (committed) | 89.84 | 115.71 | 81.64 | 113.79 | 107.75 | none reported | 24 of 24 within bound |
| 1 | 93.01 | 115.82 | 78.37 | 109.58 | 105.54 | none reported | 24 of 24 |
| 2 | 87.67 | 109.59 | 79.86 | 105.50 | 120.76 | none reported | 24 of 24 |
| 4 | 84.92 | 107.01 | 80.07 | 107.77 | 111.82 | none reported | 24 of 24 |
| run 23, seed 3 | 87.90 | 97.90 | 80.87 | 109.88 | 110.24 | none reported | 24 of 24 |
| run 22, seed 3 | 87.37 | 100.66 | 78.75 | 103.50 | 109.88 | none reported | 24 of 24 |

Seed 3 uses 64,631 LUT4 and 44,768 flip-flops (63,616 and 43,992 in run 23), 188 EBR, 100 multipliers and 179 I/O. On seed 3 `timing-report` with `TIMING_PARTS=hold` reports no hold violation, with `relations` no clocks related through fabric logic, and with `frequency` the misses of clk_sys and clk_core only. The bitstream of seed 3 packs.

```
timing: FAIL clk_sys frequency: reaches 89.84 MHz against 100.00
timing: FAIL clk_core frequency: reaches 115.71 MHz against 125.00
crossings: every one of 24 listed crossings found and within its bound
io: 114 SDRAM pins registered in their I/O cells, clocks through output DDR cells
```

On clk_core the failing endpoints of seed 3 fell from 251 to 31. The loaders' and issue pointers' compares had put 8 to 9 ns of routing between their levels (`runs/core-ooc-9`), and the box store's slots no longer reach across the device to the records units. What remains is 28 endpoints inside camera 1's core (-0.64 ns, from an engine's next-match register into its loader's write-last logic, 7 levels and 7.0 ns of routing), 2 in camera 0's suppression (-0.23 ns) and 1 in camera 0's core (-0.12 ns).

On clk_sys no extraction endpoint fails any more (`runs/extract-ooc-2`). 84 endpoints fail, 49 of them inside frame control: from its pyramid abort register into the capture frame number (-1.13 ns, 7 levels, 9.5 ns of routing) and through the output stage's load into the queue (-0.83 ns, 9 levels). The others are frame control into the host port (-0.70 ns), the monitor reader into its pixel FIFO (-0.58 ns) and camera 1's writer rows into the readable-rows register (-1.10 ns, 4 levels).

Neither clock is met. The figures of seed 4 (84.92 MHz on clk_sys) show that the seeds still spread by 8 MHz, so a gain on one seed is one sample. The next step for clk_sys is frame control's end-of-frame messages formed into registers every cycle and a registered copy of the queue's load, and for clk_core the engine's next-match into the loader's write logic. Not run here: the full-length runs, the netlist smoke test, the four-state run and coverage on this RTL.
