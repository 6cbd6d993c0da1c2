# Two-camera pedestrian detector

This repository holds the production FPGA image of a two-camera pedestrian detector on a Lattice LFE5U-85F (CABGA554, speed grade 8). Each camera's frames are turned into ten feature channels and an eleven-level pyramid, every 24x48-pixel window is evaluated by a soft cascade of depth-2 trees, and the merged detections are read by the vehicle controller over SPI. A 640x480 monitor shows either camera with its boxes. The design is written in SystemVerilog and built with Yosys (`read_slang`, `synth_ecp5`), nextpnr-ecp5 and ecppack.

| Document | Content |
|---|---|
| `doc/spec.rst` | data formats, arithmetic, unit interfaces, clocks and resets |
| `doc/interface.rst` | what the host sees at the pins and registers |
| `doc/pins.rst` | pin and bank plan (generated) |
| `doc/clocks.rst` | clock, crossing and reset plan |
| `doc/design_review.rst` | design review findings and the tests that cover them |

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is:

```
make test
```

It checks the pin plan and the crossing inventory, lints the whole design from `detector_top`, runs the Python tests of the model and the flow scripts, runs every unit testbench, runs the top-level testbench on 160x120 and then 320x240 frames, synthesizes the production geometry (640x480), checks the constraints against the netlist and plants the faults of `tests/mutants.tsv`.

The test command does not place, route or pack. Synthesis of the production geometry takes about 10 minutes and a full place and route about 15 more (see `runs/top-pnr-2`), which cannot fit the 20-minute aim of the test command, and a bitstream cannot be packed without a routed design. Run `make pnr-seeds` and `make pack` for a release instead; they check every clock, the SDRAM I/O registers and pack the bitstream of seed 1. The checks run four at a time (`TEST_JOBS` changes that). The command ends with a line `N passed, M failed` and exits non-zero if any check fails or cannot run. Logs go to `build/top/tests/`.

A unit testbench joins the test command through an executable `run`, `run.sh` or `run_tests.sh` in its folder under `tests/` or `tests/unit/`, or else a Makefile there with a `test` target. It must print its progress and exit non-zero on failure.

You can run the stages alone:

| Target | What it does |
|---|---|
| `make lint` | Verilator `--lint-only -Wall` on the design from `detector_top` |
| `make pins` | regenerates `constraints/detector.lpf` and `doc/pins.rst` from `flow/pins.py` |
| `make pins-check` | checks that the committed pin files match the generator and the device database |
| `make synth` | synthesizes `detector_top` at 640x480 into `build/top/detector.json` |
| `make pnr SEED=n` | places and routes on grade 8 into `build/top/seed<n>/`, then checks timing and I/O registers |
| `make pnr-seeds` | runs seeds 1 to 4, two at a time, and reports all four |
| `make timing-report SEED=n` | checks the report of an earlier run again |
| `make pack` | packs the routed design of seed 1 into `build/top/seed1/detector.bit` |
| `make model` | runs the Murphi models (needs `rumur`, not part of CI) |

Every stage is keyed by the sha256 of its input files and options, stored in a `.sha256` stamp next to its outputs, so a stage reruns when the content of its inputs changes and never because of file dates. The design files are the ones git tracks under `rtl/`.

The faults in `tests/mutants.tsv` are drawn by `python3 flow/mutate.py --draw N --pool rtl|constraints` and checked by `python3 flow/mutate.py --check`, which plants each one in a copy of the tree and runs lint and the unit's testbench, or the constraint check. Rows are only appended, and a row leaves only when its mutant no longer builds or its line is gone.

## Status

The figures come from the place-and-route records in `runs/`. Each record names the commit it was run from.

| Item | Target | Figure | Source |
|---|---|---|---|
| Pins | 179 ports placed, checked against the database | met | `make pins-check` |
| SDRAM I/O registers | every SDRAM pin in its I/O cell | met, 114 of 114 | `flow/check_io.py`, runs 1 to 3 |
| `clk_sys` | 100 MHz | 78.1 MHz, missed | `runs/top-pnr-3`, commit `9e88d64`, no SDRAM channels |
| `clk_core` | 125 MHz | 70.1 MHz, missed | `runs/top-pnr-3`, commit `9e88d64`, no SDRAM channels |
| `clk_pix` | 25 MHz | 80.0 MHz | `runs/top-pnr-3` |
| Camera clocks | 26 MHz | 113.1 and 126.4 MHz | `runs/top-pnr-3` |
| Logic cells | about 48,000 LUTs estimated | 70,527 of 83,640 placed, complete design | `runs/top-pnr-4`, commit `530bf6d` |
| EBR | 172 estimated | 188 of 208, complete design | `runs/top-pnr-4` |
| Multipliers | 100 estimated | 102 of 156, complete design | `runs/top-pnr-4` |
| Planted faults | every row caught or shown equivalent | see `tests/mutants.tsv` | `flow/mutate.py --check` |
| Test command on a clean checkout | under 20 minutes | 16 min 46 s, 19 passed, 2 failed | `.ci/run` at commit `a3d8be0` |
| Seeds 2 to 4, hold, bitstream | release items | not run | |

## Known issues

- The complete design fills 84% of the logic cells and 90% of the block RAMs, well above the estimate, and its first routing (`runs/top-pnr-4`) had not converged when it was recorded. No routed timing exists for the complete design.
- The clustered-work case of the design review (S1) is not closed. The core has the group fetch and the pyramid has odd plane strides, but the throughput model still leaves windows unfinished at a 125 MHz core clock: 43 and 52 in the clustered and latest cases with three engines at 80% SDRAM efficiency, and 5 and 12 with four engines at a camera clock 2% fast (`doc/throughput.rst`). The rest of the fix is an SDRAM controller that reaches 80% on this traffic and a 150 MHz core clock, which the core does not reach out of context (`runs/core-ooc-2`).
- The top-level testbench runs frames end to end through both SDRAM channels at 160x120 (band-read factor about 1.2), but every scenario fails: the record sets differ from the bit-exact model, for example 8 records against 2 for camera 0's first frame in the smoke scenario. The cause is not found yet.
- `clk_sys` (78.1 MHz) and `clk_core` (70.1 MHz) miss their targets in place and route 3, which predates the SDRAM channels. Its record `runs/top-pnr-3` gives the paths and the fixes of commit `729f59d`, which no full place and route has confirmed yet. The core reset reaches data inputs inside the detector core and suppression, which only those units can change.
- nextpnr's router1 stopped converging on the full design, so the flow routes with router2.
- The test command does not pack a bitstream, because place and route does not fit its time aim. With timing failing, `make pack` cannot produce one either.
- The resampler and the records unit use names before declaring them. Synthesis accepts this through `--allow-use-before-declare`.
- Frame control sends a drop without a slot as slot 3. The detector core ignores a message for slot 3, so such a frame publishes no header and the publication count of frame control falls one frame behind until the next reset.
- After a core reset alone, the frames that were in evaluation are forgotten rather than published with the `ABORTED` flag, because the records unit is reset with the core.
- `DETECT_EN` is read by the host port only. Frames are evaluated whether it is set or not.
- Capture registers the camera inputs again in fabric flops behind the I/O-cell registers of `rtl/top/camera_pads.sv`, which adds one PCLK of latency to every camera input.
