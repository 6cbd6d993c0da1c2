# Two-camera pedestrian detector

This repository holds the production FPGA image of a two-camera pedestrian detector on a Lattice LFE5U-85F (CABGA554, speed grade 8). Each camera's frames are turned into ten feature channels and an eleven-level pyramid, every 24x48-pixel window is evaluated by a soft cascade of depth-2 trees, and the merged detections are read by the vehicle controller over SPI. A 640x480 monitor shows either camera with its boxes. The design is written in SystemVerilog and built with Yosys (`read_slang`, `synth_ecp5`), nextpnr-ecp5 and ecppack.

| Document | Content |
|---|---|
| `doc/spec.rst` | data formats, arithmetic, unit interfaces, clocks and resets |
| `doc/interface.rst` | what the host sees at the pins and registers |
| `doc/pins.rst` | pin and bank plan (generated) |
| `doc/clocks.rst` | clock, crossing and reset plan |
| `doc/io_budget.rst` | timing budgets of the SDRAM, camera, monitor and SPI interfaces |
| `doc/floorplan.rst` | block RAM floorplan of the detector cores |
| `doc/timing_analysis.rst` | path report of a routed run: every failing endpoint, grouped by unit, with the worst path of each group |
| `doc/design_review.rst` | design review findings and the tests that cover them |
| `doc/throughput.rst` | throughput model of the engines and the SDRAM |
| `doc/extract.rst`, `doc/pyramid.rst`, `doc/core.rst`, `doc/records.rst`, `doc/sdram.rst` | guides to the units: structure, timing, resources and tests |

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is:

```
make test
```

It checks the pin plan and the crossing inventory, lints the whole design from `detector_top`, runs the Python tests of the model and the flow scripts, runs every unit testbench, runs the top-level testbench on 160x120 and 320x240 frames side by side, synthesizes the production geometry (640x480), checks the constraints against the netlist, plants the faults of `tests/mutants.tsv`, and places, routes and packs the production geometry on seed 6 (`PNR_SEED` changes it) before it checks the timing of every clock, hold, and the routed delay of every clock crossing.

The test command uses the cores that `TEST_JOBS` gives, every core of the machine by default. Two are kept for synthesis, placement and routing, which form its longest path. A quarter of the rest runs the unit testbenches and the other checks, and the remainder runs the top-level testbench, whose scenarios of both geometries share one pool, longest first, each geometry's starting as soon as its simulator is built. The simulator builds in about two minutes, because Verilator turns the scenarios into one coroutine of about 100,000 lines, which is compiled at `-O0` while the RTL is compiled at `-O1`. With `TEST_JOBS=10` on a machine shared with other runs (load 20 to 31), the test command took 50.6 minutes (`6277a31`): synthesis 912 s, then placement and routing 2,117 s, with the top-level testbench ending 566 s before them. On an idle 15-core machine that path is about 30 minutes, beyond the 20 it aims at. Each check's wall and processor time is logged in `build/top/tests/times.tsv`. A routing run in the test command stops after 45 minutes (`ROUTE_LIMIT`). A check that fails on the current design stays in the suite as a listed miss, with its reason: a top-level scenario in `tests/top/known_misses.tsv`, reported as `MISS` by the testbench, and a check of the test command in `tests/known_misses.tsv`, reported as `MISS` by the runner. A check there is listed with the causes it fails on (for example `clk_sys frequency`), and it fails the run on any other cause in its log, on a listed cause that no longer fails, or when it passes, until its line is changed. Hold and the clocks related through fabric logic are checks of their own, never covered by the listed timing miss. A check whose script is missing or cannot be started, a `tests/` folder without a run script, and a skipped Python test fail the run. The command ends with a line `N passed, M failed, K listed misses` and exits non-zero if any check fails or cannot run. Logs go to `build/top/tests/`.

A unit testbench joins the test command through an executable `run`, `run.sh` or `run_tests.sh` in its folder under `tests/` or `tests/unit/`, or else a Makefile there with a `test` target. It must print its progress and exit non-zero on failure.

You can run the stages alone:

| Target | What it does |
|---|---|
| `make lint` | Verilator `--lint-only -Wall` on the design from `detector_top` |
| `make pins` | regenerates `constraints/detector.lpf` and `doc/pins.rst` from `flow/pins.py` |
| `make pins-check` | checks that the committed pin files match the generator and the device database |
| `make synth` | synthesizes `detector_top` at 640x480 into `build/top/detector.json` |
| `make place SEED=n` | places on grade 8 into `build/top/seed<n>/placed.json`, with the core's block RAMs fixed by `flow/floorplan.py` |
| `make route SEED=n` | routes the placed seed with router2 on four threads, with congestion heatmaps in `heatmap/`, and checks the SDRAM I/O registers |
| `make pnr SEED=n` | routes, then checks the timing of every clock |
| `make pnr-seeds` | runs the committed seed 6 and seeds 1 to 4, two at a time (`SEEDS` and `PNR_JOBS` change them), and reports every one |
| `make timing-report SEED=n` | checks the report of an earlier run again |
| `make crossing-report SEED=n` | checks the routed delay of every listed clock crossing against its bound |
| `make pack SEED=n` | packs the routed design into `build/top/seed<n>/detector.bit`; a release needs `make pnr` to pass as well |
| `make model` | runs the Murphi models (needs `rumur`, not part of CI) |
| `make coverage` | runs the top-level scenarios with line coverage and reports it per RTL file (not part of CI) |
| `make full-length` | runs the 640x480 full-length cases, five frames per camera, and the monitor, drift and band-read scenarios at 640x480 (hours; not part of CI) |
| `make evidence` | runs the four-state run, the netlist smoke test and coverage, and writes `build/evidence/summary.txt` (not part of CI) |
| `make release` | runs every full-size release run from a clean checkout in three groups side by side: synthesis, the four seeds with timing and hold, the crossing report and the bitstream; the netlist smoke test, the four-state run and coverage; and the full-length runs, eight at a time, with a summary in `build/release/summary.txt` |

Every stage is keyed by the sha256 of its input files and options, stored in a `.sha256` stamp next to its outputs, so a stage reruns when the content of its inputs changes and never because of file dates. The design files are the ones git tracks under `rtl/`.

The scripts kept under `runs/` (out-of-context runs, floorplan and region trials, sweeps and the frame control miter) made their own run records and are part of neither the flow, the test command nor CI. Each runs at the commit that its record names, and those of `runs/periph-ooc-1`, `runs/sdram-ooc-1` and `runs/throughput-1`, which name none, at the commits that added them (`cea9039`, `aa09dca`, `bf62c34`). Later RTL may no longer build with them.

The faults in `tests/mutants.tsv` are drawn by `python3 flow/mutate.py --draw N --pool rtl|constraints` and checked by `python3 flow/mutate.py --check`, which plants each one in a copy of the tree and runs lint and the unit's testbench, or the constraint check. Rows are only appended, and a row leaves only when its mutant no longer builds or its line is gone.

## Status

Each figure names the run or command that made it and the commit it was made at.

**Release 1.0 is commit `e5cd607`** (grade 8). Its release runs (`make release` on a clean clone, `runs/release-1`) pass except the seeds: `clk_sys` reaches 82.97 MHz against 100 and `clk_core` 98.44 MHz against 125 on the committed seed 3, which four different attempts have not closed, so those two targets are not met in this release (known issues). Every other clock, hold as far as nextpnr checks it, the crossings, the netlist smoke test, the four-state run, line coverage (97.1%), the bitstream and the eight full-length runs pass.

Since release 1.0 the RTL has changed for timing (`runs/top-pnr-19` to `runs/top-pnr-24`) and for these faults: an abort that the extraction ignored when its frame had not yet arrived or had only its last rows left, a record set hidden by the publication after it, a window counted both as a hit and as unfinished at the end of its frame, a test command that passed hold violations and missing scripts, a set with records lost to a burst of drop headers or taken by a read past the end of the other camera's window, and a frame written into a slot it did not own after short frames, while the core kept dropped slots until an older frame ended, and frame messages lost, reordered or sent twice when many frames without a line followed a frame in evaluation. On the committed seed 6 of `runs/top-pnr-27` (`95749f7`) `clk_sys` reaches 94.48 MHz and `clk_core` 116.13 MHz. Seed 2 reaches 101.03 MHz on `clk_sys` and seed 4 125.93 MHz on `clk_core`, but no seed meets both, so neither target is met. The full-length runs, the netlist smoke test, the four-state run and coverage have not been run on this RTL, so the release evidence below is that of `e5cd607`. The test command itself has not been run on a clean clone of `95749f7`. Its parts that the RTL changes touch were run alone: the top-level testbench on both geometries, lint, and the testbenches of `tests/frame_control`, `tests/unit/capture`, `tests/unit/records` and `tests/monitor`, all passing, and `tests/unit/core` on the dispatcher of `d272dd7`, which is unchanged since.

### Function

| Item | Target | Figure | Source |
|---|---|---|---|
| Top-level testbench, 160x120 | every scenario bit-exact against the model | 29 of 29 pass on `95749f7`, among them `drop_flood`, which failed before the repair of the frame messages, with the frame-message watch in every scenario | `python3 tests/top/run_top.py` |
| Top-level testbench, 320x240 | smoke, monitor and drift | 3 of 3 pass on `95749f7` | `python3 tests/top/run_top.py` |
| Top-level testbench, 640x480 | full frames of both cameras | every frame of the five full-length cases bit-exact | `runs/release-1` (`e5cd607`), `runs/top-sim-4` (`d982b51`) |
| Full-length runs, 640x480 | five cases, five frames per camera, no unfinished window, records within one frame period | 8 of 8 runs pass: 50 of 50 frames bit-exact, none unfinished, records at most 29.42 ms after the last line against 33.32 ms | `make release` on `e5cd607`, `runs/release-1` |
| Unit testbenches | all pass | 12 of 12 folders and the testbench models pass | `.ci/run` on a clean clone of `61864a0` |
| Four-state run of the elaborated RTL | no unknown control output after reset, planted unknown caught | passes, 62,320 samples of 30 outputs (the SDRAM clocks and data masks among them), none unknown; the planted unknown on `spi_irq_n` is caught | `make release` on `e5cd607`, `runs/release-1` |
| Netlist smoke test | the synthesized netlist bit-exact | 160x120 netlist bit-exact | `make release` on `e5cd607`, `runs/release-1` |
| Bit-exact model | full 640x480 frame, 2,048 trees | 13.1 s per frame | `python3 -m pytest tests/model` |
| Murphi models | finish without error within 5 minutes each | 6 runs pass, 11 to 102 s | `make model`, `runs/model-4` |
| Band-read factor | at most 1.5 | 1.461 at most over the five full-length cases, 1.459 in `drift` | `runs/release-1` |
| Engine cycles, 640x480 frame, memory at peak | within the deadline | uniform 2,641,995, skewed 2,805,067, concentrated strip 3,091,854 cycles, none unfinished | `make -C tests/unit/core performance` with the registered read index, `runs/core-ooc-8` |
| Clustered work (review S1) | no unfinished window at 32 trees or fewer | met: `clustered` (31.80 trees per window) and `latest` (32.00) finish every window of 5 frames per camera, records 28.73 and 29.42 ms after the last line at worst | `runs/release-1`, `runs/top-sim-4` |
| SDRAM efficiency under the production traffic | 90% after a frame's last line | 92.0% with group rows, 88.2% with strip rows in the unit testbench | `tests/unit/sdram/run efficiency efficiency_strips`, `runs/sdram-3` |
| Line coverage of the RTL by the top-level testbench | 90% | 97.1% of the release RTL (4,562 of 4,696 lines), 19 scenarios at 160x120 and 3 at 320x240, all passing; not run on the later RTL | `make coverage` on a clean clone of `e5cd607`, `runs/release-1` |
| Planted faults | every row caught or shown equivalent | every row caught or shown equivalent (check passes) | `python3 flow/mutate.py --check`, `.ci/run` on a clean clone of `61864a0` |
| Test command on a clean checkout | under 20 minutes, every check passing or listed | 5,009 s (83.5 min) of tests after the installs with `TEST_JOBS=8`, on a machine shared with other simulations; 29 passed, 0 failed, 1 listed miss (the timing of the complete design). The top-level testbench at 160x120 was its longest path (5,009 s), against synthesis (836 s) and placement and routing (1,801 s) | `CI=true .ci/run` on a clean clone of `61864a0` |

### Implementation

The figures are those of the committed seed 6 of `runs/top-pnr-27` (the current RTL, `95749f7`), with the range over its ten seeds where it differs. Release 1.0's are in `runs/top-pnr-17` and `runs/release-1`.

| Item | Target | Figure | Source |
|---|---|---|---|
| Pins | 179 ports placed and checked against the database | met | `make pins-check` |
| SDRAM I/O registers | every SDRAM pin in its I/O cell | 114 of 114 | `flow/check_io.py`, `runs/top-pnr-27` |
| Logic cells | about 48,000 LUTs estimated | 64,343 of 83,640 placed (76%), 44,640 flip-flops | `runs/top-pnr-27` |
| EBR | 172 estimated | 188 of 208 (90%) | `runs/top-pnr-27` |
| Multipliers | 100 estimated | 100 of 156 | `runs/top-pnr-27` |
| Complete design routed | routes | 10 of 10 seeds | `runs/top-pnr-27` |
| `clk_sys` | 100 MHz | 94.48 MHz (81.77 to 101.03), missed | `runs/top-pnr-27` |
| `clk_core` | 125 MHz | 116.13 MHz (88.50 to 125.93), missed | `runs/top-pnr-27` |
| `clk_pix` | 25 MHz | 80.39 MHz (79.01 to 83.19) | `runs/top-pnr-27` |
| Camera clocks | 26 MHz | 101.35 and 105.56 MHz (91.87 at least) | `runs/top-pnr-27` |
| Hold | met | no violation reported on any seed; global clock skew and pins not checked by nextpnr (known issues) | `flow/timing_report.py`, `runs/top-pnr-27` |
| Clock crossings | every crossing within its bound in the routed delays | 24 of 24 on every seed | `make crossing-report`, `runs/top-pnr-27` |
| External interfaces | a timing budget each | SDRAM, cameras, monitor and SPI budgeted, with assumed figures marked | `doc/io_budget.rst` |
| Bitstream | packs | seed 6 packs | `make pack SEED=6`, `runs/top-pnr-27` |

### Units out of context

Each unit is closed alone at a third above its clock: 133 MHz for `clk_sys` units and 167 MHz for `clk_core` units.

| Unit | Target (MHz) | Seeds 1 to 4 (MHz) | Source |
|---|---|---|---|
| Channel extraction | 133 | 156.25, 161.84, 153.33, 158.93 | `runs/extract-ooc-2` |
| Pyramid resampler | 133 | 150.4, 149.1, 148.1, 164.1 (seeds 5 to 8: 154.7, 152.5, 152.2, 160.4) | `runs/factors-1` |
| Pyramid writer | 133 | 158.93, 152.46, 160.10, 160.54 | `runs/frame-ooc-3` |
| RGB writer | 133 | 191.90, 195.24, 182.95, 207.30 | `runs/frame-ooc-3` |
| Frame control, 16-entry queue, message formed after its push, newest-image search registered | 133 | 141.88, 134.72, 145.37, 148.81 | `runs/frame-ooc-4` |
| Host port | 133 | 179.0, 168.8 (seeds 1, 2) | `runs/factors-1` |
| SDRAM channel, registered write take and per-command flags | 133 | 163.6, 175.3 (seeds 1, 2) | `runs/sdram-4` |
| Monitor with a registered port beside each channel, `clk_sys` | 133 | 165.0, 168.2, 177.8 (seeds 1 to 3) | `runs/monitor-ooc-1` |
| Camera capture | 133 | 159.0, 156.4 (seeds 1, 2) | `runs/sysctl-1` |
| Box store, `clk_core` | 167 | 232.0, 219.1, 255.6, 233.4 | `runs/periph-ooc-3` |
| Suppression and records, `clk_core`, end-of-frame take decided a cycle ahead | 167 | 167.90, 173.49, 172.62, 171.73 | `tests/unit/records/ooc.sh` on `95749f7`, `runs/top-pnr-27` |
| Suppression and records, `clk_sys` side | 133 | 181.29, 184.26, 183.39, 179.99 | `runs/records-queue-1` |
| Strip dispatcher alone | 167 | 177.6, 173.0 (seeds 1, 2) | `runs/core-ooc-3` |
| Tree engine with loader and bands, band select in pairs | 167 | 182.4, 166.0 (seeds 1, 2, static placer); 187.2, 173.5 with its bands on the floorplan's sites | `runs/core-ooc-6` |
| Detector core, `clk_core` | 167 | 154.97, 144.76 (seeds 1, 2, static placer, block RAMs on the floorplan's sites) with the loaders' and issue pointers' flags; 144.80, 150.15, 151.58, 146.24 with the dispatcher's header queue, before those flags; missed | `runs/core-ooc-9`, `runs/dispatch-2` |
| Detector core, `clk_sys` side | 133 | 163.9, 164.1, 162.2, 165.2 (static placer: 179.7, 161.0, 167.4, 178.6) | `runs/core-ooc-7` |

## Known issues

- Timing is not met on the complete design. On the committed seed 6 `clk_sys` reaches 94.48 MHz against 100 and `clk_core` 116.13 MHz against 125 (`runs/top-pnr-27`). Over its ten seeds each clock meets its target once, `clk_sys` on seed 2 (101.03 MHz) and `clk_core` on seed 4 (125.93 MHz), never both on one seed, and the worst seed gives 81.77 and 88.50 MHz. Runs 25 and 26 of the frame-message repair gave no seed with both figures of run 24 (89.84 and 115.71 MHz) until frame control's newest-image search and spare register and the records unit's end-of-frame take were registered (`runs/top-pnr-25`, `runs/top-pnr-26`). Six attempts have each moved the figures without closing them: the area reduction that let the design route (`runs/top-pnr-12`, 72.50 and 90.69 MHz), each unit's own reset copy and registered controls at both ends of the core's interfaces, once synthesis was kept from merging the copies (`runs/sysctl-1`, `runs/core-ooc-3`; 77.23 and 89.37 MHz in `runs/top-pnr-15`), the floorplan of the core's block RAMs (`runs/top-pnr-14`, `runs/top-pnr-16`), the registered unit boundaries found by the path report (`runs/top-pnr-17`, release 1.0, 82.97 and 98.44 MHz), the registered paths across the die that runs 17 to 21 named, from the SDRAM write take to the model store's read index (`runs/top-pnr-19` to `runs/top-pnr-22`), and the extraction's decision made a cycle ahead with registered flags in place of the loaders' and issue pointers' compares (`runs/extract-ooc-2`, `runs/core-ooc-9`, `runs/top-pnr-24`). What limited each clock in the path reports of runs 25 and 26: on `clk_sys` frame control's output stage and message queue, then frame control into the monitor and the RGB writer; on `clk_core` the engines' loaders, whose write-queue logic takes the engine's issue registers over 3 to 5 ns nets, the records unit's hit buffer into its heaps, and routing within engines whose logic spreads over their camera's half of the die. The path report of run 27 was not made. Region constraints that keep an engine's logic around its block RAMs could not be legalized by either placer, and router2's timing-driven rip-up did not converge (`runs/top-pnr-19`). The seeds spread by up to 37 MHz on `clk_core`, so a figure of one seed is one sample. The test command lists the timing check as a miss (`tests/known_misses.tsv`).
- The suppression and records unit meets 167 MHz out of context on seeds 1 to 4 of `runs/records-queue-1` (170.04 MHz at worst), but its critical path is still a hit-list block RAM output straight into a register, 4.26 ns of clock-to-output, which missed on seed 4 of `runs/periph-ooc-3` by 12 ps. The block RAM's own output register in place of the heap's read register gave 154.6 and 163.8 MHz on seeds 1 and 2, because the logic after the read then starts at the block RAM, and keeping both registers would add a cycle to every hit-list read.
- The monitor alone misses 167 MHz on `clk_core` (149.1 to 156.2 MHz on seeds 1 to 3) in its box store, measured before the box store's registered takes, which alone reach 219.1 to 255.6 MHz. The monitor with both changes was not timed alone. Each camera's newest-frame signals still pass through the display select into the reader's registers in the same cycle (two or three levels), because frame control's buffer hold depends on that cycle (`runs/monitor-ooc-1`).
- The FIFO's registered write port holds a spare word for the cycle in which the FIFO has no room. The core's tests never fill the frame-message FIFO, so that path is covered only by the FIFO's own testbench (`tests/async_fifo`). The crossing table's row for the message FIFO still reads as a plain 16-entry FIFO, and the registered port is described in the text below it (`doc/clocks.rst`).
- The model store's read index is registered in six copies beside its memories. Out of context the path it removes was never the core's worst, even with the block RAMs on the floorplan's sites, so only the complete design's runs show its effect (`runs/core-ooc-8`, `runs/top-pnr-22`).
- The monitor's registered ports beside the channels and the model store's four-slot rotation with staggered engine beats change how units meet, and neither has had the independent review that `doc/design_review.rst` records for the plan's changes.
- The block RAM's output-register reset was not used as the engines' band select, because Yosys's description of the `DP16KD` marks that reset as blocking the port's write in the same cycle, and no Lattice document at hand settles whether it clears the register or the latch before it. Both simulation models refuse a reset of a port with its output register (`runs/core-ooc-6`).
- The detector core misses its out-of-context target of 167 MHz on `clk_core` (154.97 and 144.76 MHz on seeds 1 and 2 with the loaders' and issue pointers' flags, `runs/core-ooc-9`; the core with both those flags and the dispatcher's header queue was not timed alone). Its worst paths lie in the band loaders and the engines' issue logic, six or seven levels with 1.5 to 1.7 ns of logic and 4.8 to 5.4 ns of routing. Its `clk_sys` side meets 133 MHz on every seed since the frame-message FIFO's write port is registered. The tree engine alone meets 167 MHz.
- Clustered work (review S1) is met in the full-length runs of release 1.0 (`runs/release-1`) and of `d982b51` (`runs/top-sim-4`), with 3.9 ms to spare in the `latest` case. The fix keeps three engines at 125 MHz, with a deadline taken from the measured frame period (`runs/throughput-2`), two integration lanes per band loader (`runs/lanes-1`) and the controller at about 90% of peak on the traffic after a frame's last line (90.3% and 90.5% over the `latest` run). Full evaluation is promised for a frame period of at least 33.317 ms, the nominal timing with an assumed camera oscillator tolerance of 100 ppm; at a 2% faster clock or 26 MHz unfinished windows are flagged. The throughput model leaves 220 windows unfinished at the requirements' 70% efficiency, so the margin rests on the controller's measured figure.
- The full-length runs take about 2 hours at eight simulations side by side on a shared machine (`runs/release-1`). Their figures come from the RTL's hierarchy, so no netlist run gives them.
- The `overload` scenario reaches a slot preemption and a drop without a slot only with a camera whose frame period shortens abruptly, each period shorter than the one before by more than the deadline's reserve. Frames ended by their deadline behind an older frame are checked against the model's hits only, not bit for bit. Its margins (about 600 us before the preempted frame's deadline) depend on the 160x120 case, and it takes about 1,250 s.
- The test command misses its aim of 20 minutes. On `61864a0` its longest path was the top-level testbench at 160x120 (5,009 s on the cores that `TEST_JOBS=8` leaves it), which now holds two scenarios that load a model of 800 trees over SPI. Without them the longest path is synthesis (about 500 s of processor time) followed by placement (the static placer and about 540 to 1,040 s of simulated-annealing refinement on one core) and routing (about 420 s on two threads), about 30 minutes on an idle machine. The simulations take about 17 minutes beside it. nextpnr's `--parallel-refine` has no effect with the static placer (the refinement's figures were identical to run 16's), and the HeAP placer with four refinement threads took 1,123 s on the run 16 netlist under load, with 35% more wire than the static placer, so it was not taken.
- Router2 can loop on one overused wire for ever, and placed freely the netlist with the reset copies had not converged after an hour on seeds 1, 2 and 4 (`runs/top-pnr-14`). A routing run stops after two hours (`ROUTE_LIMIT`, 45 minutes in the test command).
- nextpnr 0.11.1 adds the clock-to-clock delay of related clocks to the hold slack with the wrong sign, so it misses a real hold violation between clocks that it traces to one net (`tests/flow/test_hold_planted.py`); the timing check fails any run with such a pair. nextpnr gives the global clock networks no delay, so their skew is not checked: the shortest same-clock path is 0.41 ns against a largest hold time of 0.32 ns, which covers only about 0.09 ns of skew. Hold at the pins is in the I/O budgets only (`doc/io_budget.rst`).
- The I/O budgets use assumed board, part and FPGA pin figures, each marked in `doc/io_budget.rst`, because no data-sheet table could be cited. The multiply inside each `MULT18X18D` between its own registers is not timed by nextpnr; the budget relies on 2.31 to 3.05 ns from the Trellis speed-8 timing database, not the data sheet.
- The netlist smoke test runs at 160x120 only (`runs/release-1`, about 50 minutes to build the netlist simulator); it has never run at 640x480. The gate-level block RAM model had registered the low half of a 36-bit word on port A's clock, which the netlist of the loader's return FIFO would have mis-simulated, until `489abf2`. The 36-bit mode with output registers rests on nextpnr's timing model and Lattice's `PDPW16KD` primitive, not on silicon.
- The specification's rule on a window that completes as its frame ends now names the cycle in which the frame's stop reaches the engine, two `clk_core` cycles after the dispatcher ends the frame. A window that an engine reports before then counts as done and keeps its hit, so hits and unfinished windows always add up to the frame's windows (`tests/unit/core` `end_cycle`, 160 frames). The `deadline_edge` scenario finds a window completing in those cycles in its own schedule rather than placing it, and fails if none does. Its run on `654bb87` compared the records over the windows before the dispatcher's ending cycle and failed on that comparison alone (frames 2 and 3 one hit over the model with hits and unfinished windows adding up to 1,505); over the windows that the core counts as done it passes on `8ea5978`.
- The extraction tells frames apart by their start count modulo 4 on each pixel. A pixel of an aborted frame still waiting in the pixel fork when the fourth later start reuses its number would not be dropped, which needs frames without pixels while the extraction's output is held. The pyramid writer takes the next frame's cells as the previous frame's rows if they arrive before those rows are reported written, which the 261 us blanking against the extraction's 110 us keeps from happening, with no check in the RTL.
- A frame whose evaluation has ended but whose record set suppression has not yet published is in neither list that a core reset announces again, so it publishes no header.
- Each camera's record window queues up to six unread sets, and a full queue loses its oldest unread set without records, so a burst of drop headers (as in `drop_burst_records`) loses headers of dropped frames that the host cannot read within microseconds; the frame numbers show the gap. That three record sets suffice for a host within the specification rests on reasoning (sets with records are published at least the deadline's reserve apart), not on a top-level test, and preemption under overload was not analysed against it. The records testbench's host always releases a set after reading it, so a set held across a burst of publications is not tested, and the queue's rules are checked by simulation assertions only. A read burst that runs into a window from a lower address reads it without a hold, so its bytes can come from two sets (documented in `doc/interface.rst`).
- Frame control takes the core reset sequencer's busy flag through one gate into its message valid register, an exception to the rule that control bits between units are registered at the receiver (`doc/clocks.rst`). The core's `message_ready` still crosses the die into the enable of frame control's 115-bit output register. Out of context frame control meets 133 MHz on seed 2 by only 1.7 MHz, its worst path running from the pushed slot into the message register (`runs/frame-ooc-4`).
- A `VSYNC` edge in the first two PCLK periods after a camera domain's release is ignored, although the interface says the first edge after the sequence starts a frame. A `LONG` event still in the capture FIFO when a camera reset flushes it is lost with its `LONGN` bit; only a flag that has reached `clk_sys` is kept. The SCLK-to-MISO range of the interface counts a metastable period twice, so its figures are safe but loose.
- nextpnr prints nothing about hold when it finds no violation, so its log cannot show that hold was analysed. `flow/check_io.py` checks the SDRAM output and output-enable registers but not the DQ input registers. `tests/gate` runs only in `make release` and `make evidence`, never in the test command.
- The review of the interface changes after release 1.0 (`doc/design_review.rst`, T1 to T7) was done by reading only; its fixes T1 and T2 are built and covered by the scenarios it names. A possible hazard in the engine's descriptor buffer (a return notice and a reload of the same entry in one cycle) was not shown to happen and has no assertion.
- The dispatcher moves an ended drop into a header queue of 16 entries, so that the core takes every frame message within microseconds while older frames are evaluated. A drop that finds the queue full loses its header, so the host reads at most the first 16 drops behind a frame in evaluation, and of those only the ones that the records' queue of six unread sets keeps. That such a drop was never evaluated, and so left no hit for a header to clear, rests on reasoning and a simulation assertion. The core still stops taking frame messages when a `FRAME_START` finds four frames in its table, which needs every slot taken and an ended frame behind an older one in evaluation, for up to about 270 us of suppression. Every drop queued behind a frame takes the other hit list, and the next frame is held from evaluation until those headers are published. The queue adds about 390 LUTs per camera (`runs/dispatch-2`).
- The pyramid writer writes a level only from its cell (0, 0) after a frame start until the next cell (0, 0), discards every other cell, and reports the discard, which frame control charges to the frame waiting for a slot or being captured. A stray report therefore drops a good frame, which is safe but costs a frame. A frame granted its slot after its first cell row passed is dropped with its slot, and the levels whose cell (0, 0) came after the grant are still written into that slot, which it owns. When a frame is dropped while the previous frame's last rows are still written, the abort of the cell fork and resampler is withheld as before, and a stray cell (0, 0) of the dropped frame arriving after the next frame's start would be written as that frame's first cell before the discard report drops it; this needs blanking shorter than the specification's 261 us minimum (`runs/frame-ooc-3`).
- Reading the records unit's code shows a possible race with no test: a hit can enter a list while that list's end of frame is held but not yet taken, because the insert ignores the held end, and a drop header's end would then clear the newer frame's hit. The dispatcher's hold of the frame after queued drops keeps it from happening through the dispatcher.
- The extraction takes a frame start one cycle before the frame's first pixel can be taken, so any added delay on frame events would break it. A decision that comes one cycle after an abort or a reset is skipped (`doc/extract.rst`, `runs/extract-ooc-2`).
- The scenarios `drop_burst_records`, `short_frames_slot` and `drop_flood` load a model of 800 trees over SPI and take about 18 to 23 minutes each, and they and `drop_burst_light`, `short_frames_light` allow the headers of the lineless frames to go unread. The writer check of the top-level testbench reads the camera chains' internal signals, so it runs on the RTL only, and a grant in the middle of a capture is caught by the slot and record comparisons, not by the write addresses.
- The deadline cut relies on frame control's timing guarantee, with no assertion. A spurious VSYNC after a frame completes shortens that frame's deadline, and with `CAMn_EN` cleared no frame starts, so no cut is sent. Frame control's message queue (16 entries) cannot overflow because capture passes a frame event only while the queue is empty and at least 12 cycles after the previous one. The bound of eight messages rests on counting the messages that each event can cause, checked by a simulation assertion and the unit testbench, not by a proof. While the queue is busy, events and the pixels behind them wait in the capture FIFO, so a core that stops taking messages for longer than the FIFO covers drops the frame in capture with `DROP_LINE`.
- Each records unit uses 5 EBRs against the 3 planned. The dispatchers, frame control and the writers had no line in the resource estimate.
- A frame already dropped or preempted whose header was not yet published when a core reset hits is lost without a header. A second core reset during the re-announcement of frames can lose a frame that waits for a slot.
- The capture FIFO covers a writer hold of about 6,000 `clk_sys` cycles when the hold starts as the rows of levels 4 and 8 run. A longer hold drops the frame (`DROP_LINE`).
- The block RAMs of the extraction and the writers are built without collision logic (`no_rw_check`), because no read whose data is used meets a write to the same word. The `COLLISION_POISON` check of the unit builds was seen to fail only on a standalone memory test.
- A commit reads the staging set for up to about 130 `clk_sys` cycles after the `COMMIT` byte, and the host port relies on the SPI timing for no staging write to land in that time.
- The core's hit merge passes at most one hit every two cycles, and an engine with four hits queued stops issuing until the merge takes one. What this costs in a frame where nearly every window is a hit was not measured.
- The `overload`, `first_cycle` and `drop_tail` scenarios read internal signals, so they run on the RTL only. Coverage counts lines only.
- No SPI access can be decided in the first `clk_sys` cycle after a requested reset, because the sequence ends within about a microsecond while a command needs 24 SCLK periods after the `CONTROL` write. The `first_cycle` scenario decides a host read in that cycle after a camera's clock-loss reset. The core's first message is taken in the first cycle of frame control's registered copy of the core's busy flag, one cycle after the sequencer drops it and at least five after the core's own reset ends.
- A `RESET_CAMn` that arrives in the few cycles after a clock loss's hold has ended, while the sequence still finishes, is absorbed without a reset, and the frame numbers continue.
- The Murphi models of the frame buffers run at two slots and three RGB buffers, and leave out resets, split on idle, the second camera and display select. The SDRAM pipeline model runs at one or two columns and bursts of up to four words (`runs/model-4`).
- The SDRAM's `refresh_under_load` test allows at most 845 cycles between refreshes, while the pipeline model's bound under other traffic is about 852, so the test could fail on legal behaviour.
- The resampler uses names before declaring them. Synthesis accepts this through `--allow-use-before-declare`.
- With a camera running, `MODEL_IDLE` is set only between frames, so a model is best loaded with the cameras disabled.
- Capture registers the camera inputs again in fabric flops behind the I/O-cell registers, which adds one PCLK of latency.
- The SDRAM pipeline model joins at the arbiter and leaves out the port registers and the write prefetch of the channel, which the unit testbench and its netlist boundary check cover (`runs/sdram-3`).
- The engine decides its issue a cycle ahead from ready-row compares one cycle older, which can delay an issue by a beat, and the loader's row requests leave at most every third cycle (`runs/core-ooc-5`). The 640x480 frames of the core testbench take the same cycles within 0.05%.
- No bitstream was run on a board.
