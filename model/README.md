# Bit-exact model

The model computes, from one RGB565 frame, a tree model and a configuration set, exactly what the detector publishes: the ten channel cells of all eleven pyramid levels, the hits of the soft cascade and the record set after suppression. It follows the integer arithmetic of `doc/spec.rst` step by step, so every intermediate value that the RTL holds can be compared with it bit for bit. It is written in Python 3.11 with NumPy, and each stage works on whole arrays.

The LUV tables are read from `rtl/tables/`, the same files that the extraction ROMs load.

## Running a frame

You run one frame with:

    python3 -m model.run FRAME.rgb565 MODEL.trees CONFIG.json --width 640 --height 480 \
        --records records.bin --listing records.txt --dump stages/

The command prints the number of hits, the average number of trees evaluated per window and the record listing. It returns 1 with a message on any input that it cannot use (a missing file, a frame of the wrong size, a refused descriptor, a tree count beyond the model, a malformed configuration). A 640x480 frame with 2,048 trees evaluated on every window takes under 15 s.

| Option | Meaning |
|---|---|
| `--width`, `--height` | frame size in pixels, 640x480 by default |
| `--frame-number` | frame number written into the header, 0 by default |
| `--records` | writes the 1,040-byte record memory image |
| `--listing` | writes the readable record listing |
| `--dump` | writes every stage into a directory |
| `--pixels` | with `--dump`, also writes the pixel channels of levels 0, 4 and 8 |

## Input files

| File | Format |
|---|---|
| Frame (`.rgb565`) | little-endian 16-bit RGB565 pixels, row after row, `W*H` values, no header |
| Model (`.trees`) | 26 bytes per descriptor, least significant byte first (bits 7:0 first), tree `k` at offset `26k`, at most 2,048 trees |
| Configuration (`.json`) | object with the keys below |

| Key | Content |
|---|---|
| `tree_count` | trees evaluated per window, 0 to the number in the model |
| `detect_threshold` | signed 27-bit detection threshold |
| `deadline_us` | evaluation deadline in microseconds (the model evaluates every window and ignores it) |
| `power_law` | 8 lists of 10 factors, levels 1, 2, 3, 5, 6, 7, 9, 10 and channels 0 to 9, 4,096 for 1.0 |
| `config_number` | configuration set number written into the header, 0 to 255 |

A descriptor that breaks the refusal rule makes the whole model file unusable, because the store would keep whatever it held before at that index.

## Outputs

The record memory image is the record set as the host reads it at `RECORDS0`: the 16-byte header, the records, and zeros up to 1,040 bytes. The model always produces a complete frame, so `VALID` is set, the unfinished count is 0 and the drop reason is none.

A dump directory holds the following files.

| File | Content |
|---|---|
| `cells_LL.npy`, `cells_LL.bin` | cells of level `LL` as uint8 `[10, Hc, Wc]`, channel-planar and row-major in the raw file |
| `slot.bin` | the pyramid slot as little-endian 32-bit words at their word addresses, with zeros in the gaps that the writer never writes |
| `pixels_LL.npy` | pixel channels of a computed level as int16 `[10, H, W]` (with `--pixels`) |
| `hits.txt` | every hit in hit order, one `score level i j` per line |
| `trees_LL.npy` | trees evaluated per window of level `LL`, `[rows, columns]` |
| `records.bin`, `records.txt` | the record memory image and its listing |

## Library

The modules can be imported by testbench scripts. The main entry points are listed here.

| Function | Result |
|---|---|
| `channels.luv(img)` | `L8`, `U8`, `V8` as int32 `[H, W]` |
| `channels.pixel_channels(img)` | int32 `[10, H, W]` |
| `channels.extraction_stages(img)` | every intermediate per pixel (`X`, `Y`, `Z`, `D`, `e`, `m`, `UP`, `VP`, the selected `gx`, `gy`, `q`, `M`, `theta`) |
| `channels.smooth(F)`, `channels.aggregate(S)` | smoothed pixel channels, uint8 cells |
| `channels.halve(img)`, `channels.computed_cells(img)` | halved RGB565 image, cells of levels 0, 4 and 8 |
| `channels.orientation(gx, gy)`, `channels.cordic_phi(a, b)` | angle in 1/384 of 180 degrees, first-quadrant CORDIC angle |
| `pyramid.level_table(W, H)` | per level: cells, ratios and window counts |
| `pyramid.resample(cells, n, d, factors)` | one resampled level |
| `pyramid.pyramid(img, factors)` | list of 11 uint8 `[10, Hc, Wc]` arrays |
| `pyramid.slot_layout(W, H)`, `pyramid.strips(Wc)` | plane base addresses, strips of a level |
| `trees.pack(fields)`, `trees.unpack(desc)`, `trees.to_bytes(desc)`, `trees.check(desc)` | descriptor layout and refusal rule |
| `trees.evaluate(levels, descriptors, N, threshold)` | hits and trees evaluated per window |
| `trees.integral_band(plane, strip, r0)`, `trees.band_memory(...)` | the strip integral modulo 2^18 from start row `r0`, and one channel EBR of it |
| `records.frame_records(hits, ...)`, `records.memory_image(header, records)` | header and records, the 1,040-byte image |
| `records.dropped_header(frame_number, reason, ...)` | the header of a dropped frame, published alone |
| `detector.run_frame(img, descriptors, config)` | every stage of one frame |

## Tables

`model/gen_tables.py` writes `rtl/tables/lin.hex`, `lstar.hex` and `recip.hex`. Run it with `--check` to compare the committed files with the generator.

## Tests

You run the unit tests with:

    python3 -m pytest tests/model

They take about 30 s. Each arithmetic step is checked against worked examples and against a plain scalar version of the formulas, the stated figures of the pyramid and the slot are checked, and the generated cases of `tests/cases` are run to their intended tree counts.
