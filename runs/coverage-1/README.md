# Line coverage of the top-level testbench

The top-level testbench covers 95.8% of the RTL's lines (3,988 of 4,163), against the release target of 90%. The figure merges the ten default scenarios at 160x120 with `smoke`, `monitor` and `drift` at 320x240, all thirteen of which passed with coverage built in. The RTL and the testbench were those of commit ca0388a.

## How you run it

You build, run and report with:

    make coverage

The target builds `detector_tb` with the options of `tests/top/run_top.py` plus `--coverage-line`, in `build/coverage/top_160x120/` and `build/coverage/top_320x240/`. Every scenario leaves its `coverage.dat` in its own folder under `build/coverage/`. `flow/coverage_report.py` then merges them with `verilator_coverage --write` and `--write-info`, writes the annotated sources to `build/coverage/annotated/`, and prints the covered lines of every file under `rtl/` and in total. The testbench, its models and the primitive models are left out. If you already have the data, `make coverage-report` repeats only the last step.

The report fails when a coverage file is missing, lacks the Verilator header or holds a line it cannot parse, when `verilator_coverage` is missing or fails, and when a file under `rtl/` with an `always` or `initial` block has no data at all. It exits with 1 when the total is below the target (`--target`, 90 by default). The check was seen to fail once on each of these inputs:

| Input | Result |
|---|---|
| a scenario folder without `coverage.dat` | `coverage: FAIL, build/coverage/160x120/nothere/coverage.dat: missing` |
| `coverage.dat` cut off after 300,000 bytes | `coverage: FAIL, ...truncated.dat:1893: unparsed line` |
| a file without the `# SystemC::Coverage-3` header | `coverage: FAIL, ...bad2.dat: no '# SystemC::Coverage-3' header` |
| smoke data with every point of `monitor.sv` removed | `coverage: FAIL, no coverage data for rtl/monitor/monitor.sv` |
| smoke data alone with `--target 95` | `coverage: below target`, exit status 1 |

The 160x120 build took 138 s and its ten scenarios about 10 minutes more, two at a time (`smoke` 46 s, `resets` 302 s). At 320x240 the build took 135 s and `monitor` 510 s.

## Least-covered files

| File | Lines | Missed | Covered |
|---|---|---|---|
| `rtl/pyramid/pyramid_writer.sv` | 191 | 24 | 87.4% |
| `rtl/extract/pyramid_resampler.sv` | 233 | 29 | 87.6% |
| `rtl/top/reset_control.sv` | 39 | 3 | 92.3% |
| `rtl/records/records.sv` | 319 | 23 | 92.8% |
| `rtl/records/hit_heap.sv` | 169 | 11 | 93.5% |
| `rtl/frame/frame_control.sv` | 279 | 18 | 93.5% |
| `rtl/extract/channel_extract.sv` | 329 | 18 | 94.5% |
| `rtl/core/tree_engine.sv` | 376 | 18 | 95.2% |
| `rtl/core/strip_dispatcher.sv` | 339 | 15 | 95.6% |
| `rtl/monitor/monitor.sv` | 193 | 8 | 95.9% |

Six files hold no procedural code and therefore no line points (`core_pkg.sv`, `sdram_channel.sv`, `camera_chain.sv`, `camera_pads.sv`, `clock_generator.sv`, `sdram_pads.sv`). Verilator counts lines of procedural blocks only, so continuous assignments are not part of any figure here. The 160x120 scenarios alone reach 94.7%. The 320x240 `monitor` scenario adds the box outlines in `monitor.sv` (76.2% to 95.9%) and the box look-up in `box_store.sv` and `monitor_reader.sv`.

## What is not covered

Of the 175 missed lines, 80 are never counted by the simulator even though the design uses them. 44 are constant functions that size tables at elaboration (`cell_width`, `plane_stride` and `level_base` in `pyramid_writer.sv`, the ratio tables in `pyramid_resampler.sv`). 36 are the arms of `case` statements of constants, which Verilator turns into look-up tables, so that the arms show 0 while the function line counts every call (`luv_row` and `pair_row` in `channel_extract.sv`, `box_scale` in `records.sv`, `slot_base` and `row_offset`). A further 9 are `default` arms of complete state machines and decoders, which cannot be reached.

The other 86 lines are behaviour that no scenario exercises. They are listed below with the test that would cover them.

| Lines | Behaviour | Test that would cover it |
|---|---|---|
| `tree_engine.sv` (15) | moving on to the next window after an early reject, which no window in any scenario meets | a model whose reject thresholds fire, compared with the bit-exact model |
| `tree_engine.sv` (3) | fetching the current tree when it is not buffered | a model large enough to outrun the tree prefetch, such as the 2,048-tree `uniform-figures` case |
| `frame_control.sv` (18) | a slot lost or taken back while a frame waits for one, and the abort of the oldest slot | frames sent faster than the core finishes them, with many trees and short blanking |
| `strip_dispatcher.sv` (14) | a frame dropped when no slot was free, and a split of the second frame's strips | the same overload, with both cameras sending |
| `hit_heap.sv` (10) | more than 256 hits in a frame, and a sift-down outside sorting | a low detection threshold on a frame full of figures |
| `records.sv` (10) | more than 64 kept records, a hit pushed and popped in the same cycle, and a header read while a set is being published | the same low threshold, and a `hold` variant that reads headers at every frame end |
| `monitor.sv` (6) | a box whose right edge is outside the image, and the monitor FIFO running dry | the monitor scenario with a box at the right border, and SDRAM traffic heavy enough to delay the monitor reads |
| `host_port.sv` (5) | reads of `DISPLAY`, `THRESHOLD` and `DEADLINE`, a refused read that loads the read buffer, and a read in the record window past the end of a set | a register read-back scenario over the whole map |
| `reset_control.sv` (3) | a second reset request while a domain is released | `resets` with two requests back to back |
| `pyramid_resampler.sv` (1) | saturation of the rounded result at 255 | a white frame |
| `sdram_controller.sv` (1) | a `PRECHARGE` issued while a queued command's row hit is worked out | heavy traffic on both ports across a refresh |

The reject path and the overload paths are the largest gaps, because a functional error in either would not show in any current scenario.

## Limits of the figure

The figure is Verilator's line coverage only. Branch points are merged but not reported, and toggle, expression and FSM coverage were not measured. Code removed by a parameter at elaboration has no points, so a `generate` branch that only other frame sizes select is invisible at 160x120 and 320x240. The 640x480 scenarios of `make -C tb full` were not run with coverage.
