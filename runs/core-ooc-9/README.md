# Core out of context 9: flags instead of compares on the issue and loader enables

These runs place and route the camera core (`detector_core`) alone with `rtl/core/ooc/run.sh detector_core SEED static floorplan`, at 167 MHz on `clk_core` and 133 MHz on `clk_sys`, with the core's block RAMs bound to camera 0's sites of `flow/floorplan.py`. The design before the change is `2f41710`, the RTL of place and route 23. The steps are listed in the table below. The paths of the complete design come from seed 3 of `2f41710` placed and routed again with `make pnr-seeds` (the same figures as place and route 23) and timed with `flow/path_report.py --group-paths 1`.

## Cause

On the committed seed 3 the two largest failing `clk_core` groups were the loaders' fetch state. In camera 0's core the worst path ran from the engine's copy of the loader start through five LUTs into the enable of the fetch row, and in camera 1's core from the fetch row through the seek row's compare into the enable of the row offset. Both enables included the 8-bit compare of the fetch row with the strip's first cell row, and the routes between the levels added up to 8.3 and 8.9 ns:

```
-2.215  5 levels  1.29 ns logic  8.92 ns route  cameras[0].chain.core.g_engine[0].u_engine.loader_start -> ...u_loader.fetch_row (CE)
-1.606  5 levels  1.31 ns logic  8.30 ns route  cameras[1].chain.core.g_engine[0].u_engine.u_loader.fetch_row -> ...u_loader.row_offset (CE)
```

Out of context, with the same block RAM sites, the core missed 167 MHz by the same kind of path. The issue pointer's enables took the child phase, the redirect, the issue column's compare with the strip's last column and the issue decision through five LUTs (`child_phase -> issue_row`, -1.05 ns on seed 2). The lanes' push and pop went through the lane buffer count's carry chain (`return_fresh -> buffer_count`, -0.92 ns on seed 1), the finished window's last-column and last-row compares through a carry chain into the busy flag (-0.57 ns), and the engine's read port through the write accept into the write queue's enables (-0.61 ns).

## Fix

Every compare on these enables is now a flag kept in a register, and each new flag equals the compare it replaces wherever it is read, so no cycle moves:

- The engine decodes the redirect's move a cycle ahead (`redirect_move`), because the redirect flag loads only in phase 0.
- The issue column's compare is registered for the current column, the next column and column 0, and a flag set at the last clock edge picks the right one after a move (`column_last`).
- The finished window's compares are a cycle old (`done_last_column`, `done_last_row`), because the window moves at most once a beat. A split moves the strip's end at least two rows past the issue row, so the old and the new end give the same answer in the cycle after a split.
- The loader keeps whether the seek row is short of the first row (`seek_rows`) and whether the lanes are at a word's last byte (`byte_last`) in flags.
- The lane buffers and write queues pick their count's next value from both neighbours worked out from the register.
- The engine tests a returned index for trees 0 and 1 without a carry chain.

Each flag has a simulation check. In a copy of the tree with the flag computed wrongly, `run_tests.py frames split` stops as follows:

| Change in the copy | Message |
|---|---|
| `redirect_move` decoded from phase 2 | `redirect move 0 in phase 2 with redirect 1` |
| `column_next` compared with the column plus 2 | `last column flag 1 at column 9 of 10` |
| `done_last_row` compared without the plus 1 | `finished window flags 0 0 at row 18 column 0` |
| `seek_rows` from the row before the step | `seek flag 1 at row 26 of 26` (split only, frames passes) |
| `byte_last` set after byte 1 | `last byte flag 1 at byte 2` |

## Results

`detector_core`, static placer, block RAMs on the floorplan's sites, `clk_core` / `clk_sys` in MHz (targets 167 and 133), with the failing `clk_core` endpoints:

| Core | Seed 1 | Seed 2 |
|---|---|---|
| before (`2f41710`) | 144.70 / 167.36, 74 failing | 142.03 / 165.13, 68 failing |
| redirect move and count selects | 163.29 / 174.98, 3 failing | 146.18 / 181.46, 24 failing |
| and column, finished window and seek flags | 162.95 / 163.03, 2 failing | 150.81 / 155.59, 38 failing |
| and byte flag, index test without carry (`cd9f211`) | 154.97 / 166.86, 15 failing | 144.76 / 172.09, 36 failing |
| and write judged a cycle early (dropped) | 132.96 / 179.28, 25 failing | 128.88 / 163.61, 13 failing |

The figures move by up to 8 MHz between steps that only take logic off a path, as in earlier records, and none of the removed paths came back in any later run. The worst paths at `cd9f211`:

```
seed 1  -0.465  7 levels  1.66 ns logic  4.80 ns route  g_engine[1].u_engine.u_loader.stream_lane -> u_loader.integrate_row (CE)
seed 1  -0.460  7 levels  1.67 ns logic  4.78 ns route  u_dispatcher.held -> g_engine[2].u_engine.split_answer
seed 2  -0.920  6 levels  1.49 ns logic  5.42 ns route  g_engine[2].u_engine.port_channel -> write accept -> u_engine.issue_go
seed 2  -0.627  6 levels  1.48 ns logic  5.14 ns route  g_engine[1].u_engine.u_loader.queue_take -> u_loader.integrate_row (CE)
```

The last row of the table tried to take the engine's read port off the write accept. The engine worked out the port's owner for the next cycle and compared it with the channel that the lane's head register would hold, into a register (`write_blocked`). Its check passed every unit test and caught a copy that left out the head register's next channel (`lane 0 write to channel 0 judged 0 with the port on channel 0, active 1`). The accept paths went, but the new register's input took the phase, the child's channel and both compares through seven levels, and it became the worst path on both seeds (`phase -> write_blocked`, -1.53 and -1.77 ns). The change was dropped and is not in the tree.

Placed cells on seed 1: 14,167 `TRELLIS_COMB`, 8,437 `TRELLIS_FF`, 436 `TRELLIS_RAMW` and 60 `DP16KD` before, and 14,241, 8,467, 436 and 60 at `cd9f211`.

## Function and cycles

The core's unit tests pass after every step (`make -C tests/unit/core test`: lint, 14 of 14 tests at zero and at random start values, the loader's 3 tests twice). `tests/monitor/run` passes with the landing stage, the top-level `smoke` scenario at 160x120 passes with both cameras' records bit-exact (`tests/top/run_top.py --geometry 160x120 --tests smoke`), and the `monitor` scenario at 320x240 passes with its records bit-exact and the frame shown with its boxes pixel-exact (1,265 s). `make lint` is clean and `flow/check_crossings.py` finds all 13 modules with crossings listed. The cycle counts equal those of `2f41710`, exported and run from its own folder:

| Measure | Before (`2f41710`) | After |
|---|---|---|
| `frames`, core cycles | 160,916 | 160,916 |
| `throughput`, cycles for 770,560 window-trees | 1,071,460 | 1,071,460 |
| `performance` uniform | 2,641,995 | 2,641,995 |
| `performance` skewed | 2,805,067 | 2,805,067 |
| `performance` concentrated | 3,091,854 | 3,091,854 |

## Box store

In the same seed 3 the monitor's box memory failed at 13 endpoints (-1.41 ns). The path ran from a slot's valid flag through the take into the enables of the bank tags, with 3.3, 1.7 and 3.0 ns of routing between three LUTs. Each slot register took its box straight from a records unit, so the placer drew the slots toward the two units on both sides of the device and away from the tags. The box store now lands each box in a register of its own and moves it into the slot only when the slot is empty. The ready towards the records units is still the inverted valid of a register, and one box every two cycles per camera still passes. `tests/monitor/run` passes. The monitor alone (`runs/monitor-ooc-1/run.sh`, seed 1) reaches 238.44 MHz on `clk_core` against 219.11 MHz before.

## Complete design

The complete design at `9333a87`, whose RTL differs from this record's commit in one comment, was synthesized with `make synth` and placed and routed on seed 3 with the commands of `mk/implement.mk` (static placer, `flow/floorplan.py`, router2 on one thread), then timed with `flow/timing_report.py` and `flow/path_report.py`. Seed 1 was placed and routed the same way beside it.

| Run | `clk_core` (MHz) | `clk_sys` (MHz) | `clk_pix` | Camera clocks | Hold | `clk_core` failing endpoints |
|---|---|---|---|---|---|---|
| place and route 23, seed 3 (`2f41710`) | 97.90 | 87.90 | 80.87 | 109.88, 110.24 | none reported | 251 |
| `9333a87`, seed 3 | **101.72** | **90.17** | 77.59 | 111.62, 115.33 | none reported | 121 |
| place and route 23, seed 1 (`2f41710`) | 97.57 | 86.50 | 76.74 | 98.51, 94.66 | none reported | 154 |
| `9333a87`, seed 1 | **109.84** | 87.16 | 79.72 | 104.72, 111.25 | none reported | 78 |

```
timing: FAIL clk_sys frequency: reaches 90.17 MHz against 100.00
timing: FAIL clk_core frequency: reaches 101.72 MHz against 125.00
hold: no hold violation reported
crossings: every one of 24 listed crossings found and within its bound
```

The crossing report (`flow/crossing_report.py`) was run on seed 3 only. On seed 1 the worst `clk_core` path is inside camera 1's engine 2, two levels with 8.35 ns of routing (`more_rows` into the issue logic), and 52 of its 78 failing endpoints are in camera 1's core.

Seed 3 uses 63,648 `TRELLIS_COMB`, 44,162 flip-flops and 188 EBR (63,616, 43,992 and 188 in place and route 23). Its failing `clk_core` groups:

| Group | Run 23, seed 3 | `9333a87`, seed 3 |
|---|---|---|
| camera 0's core | 95, -2.215 ns | 22, -0.856 ns |
| camera 1's core | 64, -1.606 ns | 11, -0.451 ns |
| box memory | 13, -1.406 ns | none |
| records' hit buffer into the hit heaps (named after the cores) | 29 and 16, -1.398 and -0.805 ns | 48 and 38, -1.831 and -1.641 ns |
| camera 1's suppression | 34, -0.907 ns | 1, -0.012 ns |

The worst path is now the records unit's hit buffer into a hit heap, `records.sv`'s `hit_arrived` through `insert_valid` into the heap's write and size registers, 10 levels with 2.22 ns of logic and 7.61 ns of routing. The core's own worst paths are the engine's read port through the write accept into a write queue (-0.856 ns) and the stop through the request decision into the push address (-0.451 ns). One seed moves by several MHz between netlists that differ in a few registers, so seed 3's 3.8 MHz gain is one sample. The failing groups that the changes aimed at fell from 172 endpoints to 33 on the same seed.

## Not done

The worst group of seed 3 now lies outside the files changed here. Its paths (48 and 38 endpoints, -1.83 and -1.64 ns, 29 and 16 endpoints in place and route 23) run from `records.sv`'s hit buffer (`hit_arrived`, `hit_entries`, the head list and the `locked` and `deciding` flags) through `insert_valid` into the hit heap's state, size, count and write registers, 7 to 10 levels in all. The group is named after the core because synthesis named the buffer's register after an engine net, but both ends are in `records`. The fix would register the heap's insert in `records.sv`: the hit buffer offers a registered `insert_valid` and key, decided a cycle ahead from the buffer's next state, so that the heap's enables start from flops. `hit_heap.sv` alone cannot remove the levels in `records.sv`, and it was not changed.

The worst paths of seed 1 are placement alone: in place and route 23 the engine's port into a band memory's address (`port_channel -> g_band[1].u_memory.ADA7`, 2 levels and 9.3 ns of routing) and a pair mask into a corner register (9.0 ns), and at `9333a87` `more_rows` into the issue logic (2 levels, 8.35 ns). They need the band memories' address and write inputs registered beside each memory, which adds a cycle to the tree pipeline, or a floorplan that holds each engine's logic near its row of block RAMs. Neither was tried. The loader's start still fans out from one register to the whole loader, because a second copy would change the loader's ports and its testbench. Seeds 2 and 4 of the complete design, the other top-level scenarios, the four-state run, coverage and the netlist smoke test were not run on this RTL, and the bitstream was not packed.
