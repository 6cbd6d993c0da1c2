# Two-camera pedestrian detector

This repository holds the production FPGA image of a two-camera pedestrian detector on a Lattice LFE5U-85F (CABGA554, speed grade 8). The design is written in SystemVerilog and built with Yosys (read_slang and synth_ecp5), nextpnr-ecp5 and ecppack. The specification is `doc/spec.rst`, the host interface is `doc/interface.rst`, and the pin and bank plan is `doc/pins.rst`.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is:

```
make test
```

It lints the design, checks the pin plan and the constraints, runs the Python tests of the model and the flow scripts, runs every unit testbench that has a `tests/<unit>/run` script, runs the top-level testbench on 160x120 and 320x240 frames, synthesizes the production geometry (640x480), places and routes it on seed 1, checks every clock, packs the bitstream and plants the faults listed in `tests/mutants.tsv`. It ends with a line `N passed, M failed` and exits non-zero if any check fails or cannot run.

You can run the stages alone:

| Target | What it does |
|---|---|
| `make lint` | Verilator `--lint-only -Wall` on the whole design from `detector_top` |
| `make pins` | regenerates `constraints/detector.lpf` and `doc/pins.rst` from `flow/pins.py` |
| `make pins-check` | checks that the committed pin files match the generator |
| `make synth` | synthesizes `detector_top` at 640x480 into `build/top/detector.json` |
| `make pnr SEED=n` | places and routes on grade 8 and checks timing (`build/top/seed<n>/`) |
| `make pnr-seeds` | runs seeds 1 to 4, two at a time, and reports all four |
| `make timing-report SEED=n` | checks the report of an earlier run again |
| `make pack` | packs the routed design of seed 1 into `build/top/seed1/detector.bit` |
| `make model` | runs the Murphi models (needs `rumur`, not part of CI) |

Every stage is keyed by the sha256 of its input files and options, stored in a `.sha256` stamp next to its outputs, so a stage reruns when the content of its inputs changes and never because of file dates.

A unit testbench joins the test command by providing an executable `tests/<unit>/run` that prints its progress and exits non-zero on failure.

## Known issues

- Only the clocks, resets, pad cells and pin plan are integrated in `detector_top`. The camera capture, extraction, resampler, pyramid writer, SDRAM controllers and arbiter, detector core, suppression, host port, frame control and monitor are not instantiated yet, so their outputs are tied to idle levels.
- The top-level testbench (`tests/top/run`) is not written yet, so the test command reports it as absent.
