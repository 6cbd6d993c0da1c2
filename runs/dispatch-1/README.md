# Dispatch 1: strip dispatcher in distributed RAM

The strip dispatcher (`rtl/core/strip_dispatcher.sv`, one per camera) was rebuilt around small tables and now needs about 40% of its former logic. Every action happens in the same cycle as before, so the testbenches' logs are unchanged. Before the change the dispatcher alone mapped to 3,340 LUT4 and 196 carry cells, which the architecture's resource table does not budget.

You can repeat the figures with these commands, run on commit `a227fe7` for the baseline and on the commit of this record for the result:

```
yosys -p "read_slang --top strip_dispatcher rtl/core/core_pkg.sv rtl/core/strip_dispatcher.sv; synth_ecp5 -top strip_dispatcher; stat"
rtl/core/ooc/run.sh strip_dispatcher SEED
rtl/core/ooc/run.sh detector_core SEED
```

When you place the dispatcher alone, `run.sh` warns that `clk_sys` does not exist. This is expected, because the dispatcher has no `clk_sys` logic.

## Cause and fix

Three parts made up most of the old logic. The readable-row table (4 frames x 11 levels x 8 bits) was written through a decoder. It was read through four 11-to-1 multiplexers for the strip search and three 44-to-1 multiplexers for the engines' row counts. The frame fields (frame and set numbers, tree count, threshold, deadline, unfinished count) were read through 4-to-1 multiplexers by three different indices. The group hold of each engine compared its strip with its frame's next strip through three more entry multiplexers.

The readable-row table is now a 64 x 8 distributed RAM, which `ROWS` writes and an engine start reads. Each engine keeps its own count in a register, which `ROWS` updates for that engine's frame and level. The strip search reads one readable flag per level. The frame fields are in three distributed RAMs, read at the oldest entry for the end of frame and at the started or split entry for an assignment. Each deadline is kept as a time of expiry on a shared time base instead of in a 23-bit down counter. The unfinished count is read from the frame's window count at the end of frame, because that count is held in the cycle in which the frame ends. Each engine's group hold is a flag that is cleared when the last strip of its group starts. Registers that are only read under a valid flag no longer have a reset.

Placed alone, that version reached 163 to 180 MHz over four seeds. Its worst path read the next strip from the table, compared it with the level's strip count and set the frame's assigned flag in the same cycle. Yosys also put that compare on the table's write address, because the write was conditional. The next strip is now looked up in the cycle before the start, and the strip and level are written at every start. This is exact because the chosen entry cannot change in between. No strip becomes splittable later than five cycles after an action, and the next choice waits seven. The one-hot action flags are now decoded one by one instead of through an if-else chain.

A four-state run of the dispatcher alone found one unknown output. The end of frame of a frame dropped before it had a slot took its threshold from a RAM word that no frame had written since reset. The old dispatcher reported 0 there after a reset, and otherwise a leftover of an earlier frame. The tree count and threshold are now also written from the `FRAME_DROP` message, in which frame control sends them as 0. Suppression does not read this field.

## Results

Dispatcher alone, synthesized at 640x480 with three engines:

| Version | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 | LUT equivalent |
|---|---|---|---|---|---|---|---|
| before (`a227fe7`) | 3,340 | 196 | 0 | 1,446 | 0 | 0 | 3,732 |
| tables in RAM (`9941f00`) | 1,110 | 112 | 34 | 806 | 0 | 0 | 1,470 |
| next strip looked up ahead (`0a6845c`) | 1,111 | 112 | 32 | 858 | 0 | 0 | 1,463 |
| threshold of a drop without a slot (`e83bdeb`) | 1,102 | 112 | 32 | 858 | 0 | 0 | 1,454 |

The LUT equivalent counts a LUT4 as one, a CCU2C as two and a DPR16X4 as four, as in `runs/area-1`.

Dispatcher alone, placed and routed (`clk_core` in MHz, against 167):

| Seed | Before | After |
|---|---|---|
| 1 | 150.44 | 179.53 |
| 2 | 149.43 | 176.55 |
| 3 | 149.45 | 190.99 |
| 4 | 146.37 | 177.65 |

TRELLIS_COMB falls from 3,886 to 1,604 and TRELLIS_FF from 1,446 to 858, and 32 TRELLIS_RAMW are added.

Detector core (one camera), synthesized:

| Core | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT equivalent |
|---|---|---|---|---|---|---|
| before | 9,910 | 1,389 | 501 | 8,413 | 60 | 14,692 |
| after | 7,603 | 1,306 | 533 | 7,825 | 60 | 12,347 |

Whole design, synthesized flat at 640x480 with `make synth`:

| Design | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 | LUT equivalent |
|---|---|---|---|---|---|---|---|
| before (`a227fe7`) | 43,224 | 7,369 | 1,768 | 51,972 | 190 | 102 | 65,034 |
| after | 39,008 | 7,203 | 1,832 | 50,798 | 190 | 102 | 60,742 |

Detector core, placed and routed (MHz, against 167 on `clk_core` and 133 on `clk_sys`):

| Seed | `clk_core` before | `clk_core` after | `clk_sys` before | `clk_sys` after |
|---|---|---|---|---|
| 1 | 111.77 | 104.61 | 135.61 | 134.48 |
| 2 | 101.96 | 100.98 | 128.37 | 134.64 |
| 3 | 113.43 | 99.05 | 136.20 | 123.82 |
| 4 | 112.61 | 105.81 | 137.34 | 123.46 |

TRELLIS_COMB falls from 16,812 to 14,463 per camera, TRELLIS_FF from 8,413 to 7,825, and TRELLIS_RAMW rises from 501 to 533. The two cameras together save 4,698 logic cells.

The dispatcher is not on the worst path of either clock in any of these runs. The worst `clk_core` path of every run, before and after, is the core's hit merge. It runs from the merge's `turn` register (`detector_core.sv` line 168) through the carry chain of `(turn + step) % NUM_ENGINES` to an engine's hit-valid flag. It then returns as that engine's hit-ready into its hit-queue pointers (`tree_engine.sv` line 424). After the change the dispatcher is placed on the other side of the core (median column 75 against 30), and the merge lands further from engine 0. On seed 3 the path goes out and back across 23 columns:

```
Info:    routing  2.07  5.63 Net g_engine[0].u_engine.hit_queue.0.0_DO_LUT4_Z_1_D[3] (83,17) -> (60,8)
Info:    routing  1.90  7.71 Net g_engine[0].u_engine.hit_queue.0.0_DO[4] (60,8) -> (82,16)
Info: 2.38 ns logic, 7.72 ns routing
ERROR: Max frequency for clock 'clk_core': 99.05 MHz (FAIL at 167.00 MHz)
```

The figures move by about 10 MHz with placement alone. The core with the dispatcher of `0a6845c`, which differs from the final one only in a RAM write enable, gave 114.71 and 114.09 MHz on `clk_core` on seeds 1 and 2, and 117.67 and 131.49 MHz on `clk_sys`. A copy of the final core in which the merge's hit-ready and hit-valid were registered, which breaks its function and serves only to expose the next path, reached 128.52 MHz on seed 1. Its worst path was then in a band loader, not in the dispatcher. The worst `clk_sys` paths are in the group fetch and, on seed 1 of `0a6845c`, in the write side of the frame-message FIFO.

## Checks

All checks below were run on the final RTL. The unit testbench (`make -C tests/unit/core test`) passes its 12 tests. The log of each of its 11 cases gives the cycle of every hit, end of frame, slot release and memory command, and each log is identical to the baseline's. The top-level testbench at 160x120 (`FRAME_WIDTH=160 FRAME_HEIGHT=120 tests/top/run --parallel 2 --build-dir build/tb`) passes its 10 scenarios, as before, in 14 minutes. Apart from paths and run times, each scenario's `sim.log` is identical to the baseline's.

Two further checks were run from copies outside the repository. In the first, the old dispatcher ran in lockstep beside the new one, in a copy of `detector_core` that compares every output of the two in every cycle and stops at the first difference. The unit tests at 160x120 and 320x240 and the six whole frames of `performance` and `performance-shared` at 640x480 ran with no difference. The whole frames gave the cycle counts of `doc/core.rst` exactly. This check stopped at cycle 313 of `frames` when one engine's hold was masked in the new copy. In the second, the dispatcher was elaborated with `proc`, so that every register starts unknown, and run in Icarus with engine models through three frames: one cut by its deadline, one aborted and one dropped without a slot. That run covers 19 strip starts and a split, and it fails if any output is unknown after reset. It found the threshold described above, and it failed when the reset of `settle` was removed.

The whole suite (`make test`) passes its 23 checks in 14 minutes, including the top-level testbench at 320x240 and the synthesis at 640x480.

## Not met or not checked

Neither clock of the core meets its target. On all four seeds the core's `clk_core` is 1 to 14 MHz below the baseline, and its `clk_sys` is below on three. In every run the limit is the hit merge or the group fetch, whose placement moved with the dispatcher's. Removing the merge's modulo and its combinational round trip into the engines is the next step for `clk_core`, and it lies outside the dispatcher. Only seeds 1 to 4 of the core were placed, and this nextpnr does not report hold time. The complete design was not placed with the smaller dispatcher. The lockstep and four-state checks are not part of the repository, because the first needs the old dispatcher and the second would have to live with the unit tests. The claim that the chosen entry cannot change before a start rests on the reasoning above and on the lockstep runs, not on a proof. The top-level four-state run (`make -C tests/gate four-state`) was not run. At 320x240 the `throughput` unit test fails before and after alike, with identical logs, because 512 trees on every window of that frame need more than the 30 ms deadline. It is run only at 160x120.
