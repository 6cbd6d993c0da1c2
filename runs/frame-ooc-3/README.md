# Frame control and the writers out of context 3: cells and pixels without a start are discarded

This run times frame control, the pyramid writer and the RGB writer alone, before and after the change that keeps a frame's cells out of every slot that it does not own. Frame control was run with `runs/frame-ooc-1/ooc.sh SEED` and the writers with `tests/unit/pyramid/ooc TOP SEED`, on seeds 1 to 4 against 133 MHz, on the LFE5U-85F at speed grade 8. The "before" figures are from commit `2f41710`.

## Cause

A frame that waited for a draining slot had its cells pass to the pyramid writer while it waited. The writer wrote whatever arrived into the slot of its last start after an abort, went on past the planes of a complete frame, and a grant during the capture started it at row 0 with the rows arriving then. The RGB writer had a smaller case of the same kind: the last pixels of a dropped frame could wait in front of it during its abort and were then packed as the next frame's first pixels.

## Fix

The pyramid writer keeps a level's cells only from its cell (0, 0) after a frame start up to the next cell (0, 0), and reports every other cell on `cell_discarded`. Frame control registers the report and drops the newest frame with `DROP_SHORT`, ignoring a report in the cycle after an abort. The keep decision is looked up a cycle ahead, like the row end, so a cell's move only adds a registered term. The RGB writer counts its frame starts modulo 4 and takes only pixels whose `pixel_frame` matches. To keep it at least as fast, its ready takes a registered room flag with a place spare, its push a registered flag for a frame still short of words, and its abort end is registered.

## Results

| Unit, `clk` at 133 MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `frame_control` before | 150.63 | 146.63 | 158.93 | 156.86 |
| `frame_control` after | 150.67 | 158.38 | 165.18 | 157.33 |
| `pyramid_writer` before | 151.45 | 142.49 | 145.90 | 151.10 |
| `pyramid_writer` after | 158.93 | 152.46 | 160.10 | 160.54 |
| `rgb_writer` before | 175.78 | 183.86 | 173.22 | 180.21 |
| `rgb_writer` after | 191.90 | 195.24 | 182.95 | 207.30 |

Every seed of every unit is at least as fast as before. The worst paths of frame control are still the message queue in distributed RAM feeding the output stage:

```
seed 2:
Info:      setup  0.00  6.31 Source queue.0.1_DO_1_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z_C_TRELLIS_FF_Q.M
Info: 1.63 ns logic, 4.69 ns routing
```

The first version of the RGB writer only added the frame match to its accept, and fell to 165.98 MHz on seed 1 (from 175.78) on a path from `owed` through the combinational end of abort into the left pixel's clock enable. The registered room, push and abort end followed from that.

| Unit | TRELLIS_COMB before | after | TRELLIS_FF before | after |
|---|---|---|---|---|
| `frame_control` | 2,378 | 2,398 | 1,006 | 1,007 |
| `pyramid_writer` | 1,119 | 1,170 | 714 | 738 |
| `rgb_writer` | 395 | 389 | 131 | 136 |

## Tests

The four frame control testbenches pass (`tests/frame_control/run`), among them four new cases in `events_tb`, and so do the eleven pyramid unit cases (`tests/unit/pyramid/run`), among them `writer_160x120_unstarted` and `rgb_160x120_stray`. The new writer and RGB cases fail on commit `2f41710`, and so do the events cases of a first cell row before the grant and of a discard in the grant cycle. The case of a report as the next frame starts fails with the abort mask removed. All 23 scenarios of the top-level testbench pass at 160x120 (`tests/top/run --parallel 3`).

## Not checked

The ports are unconstrained out of context, so the new path from the writer's `cell_discarded` register to frame control's register, which crosses the chain, was not timed. The complete design was not placed and routed, so the `clk_sys` figure of the top level with this change is not known. The 320x240 scenarios and the `--full` pyramid cases were not run, and no top-level scenario sends short frames while a frame is evaluated.
