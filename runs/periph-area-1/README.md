# Periph area 1: smaller channel extraction and pyramid writers

The channel extraction, the pyramid writer and the RGB writer of one camera were made smaller without changing a cell, a word or a cycle count that the testbenches check. The start is commit `a227fe7`. The figures are per camera at 640x480.

## Results

Synthesis with Yosys 0.69 (`read_slang`, `synth_ecp5`, flat). A LUT equivalent counts a LUT4 as one, a CCU2C as two and a 16x4 distributed RAM as four.

| Unit | Commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 | LUT equivalent |
|---|---|---|---|---|---|---|---|---|
| `channel_extract` | `a227fe7` | 3,073 | 857 | 153 | 3,859 | 16 | 8 | 5,399 |
| `channel_extract` | final | 3,024 | 826 | 25 | 3,564 | 16 | 8 | 4,776 |
| `pyramid_writer` | `a227fe7` | 1,017 | 67 | 34 | 1,009 | 5 | 0 | 1,287 |
| `pyramid_writer` | final | 685 | 67 | 39 | 714 | 5 | 0 | 975 |
| `rgb_writer` | `a227fe7` | 141 | 68 | 16 | 131 | 0 | 0 | 341 |
| `rgb_writer` | final | 155 | 53 | 16 | 131 | 0 | 0 | 325 |

Together that is 951 LUT equivalents and 590 flip-flops less per camera, 1,902 and 1,180 for the device. No EBR or multiplier was added.

Place and route out of context with nextpnr-ecp5 0.11 at 133 MHz. Logic cells are `TRELLIS_COMB`.

| Unit | Commit | Logic cells | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `channel_extract` | `a227fe7` | 6,269 | 146.48 | 143.02 | 137.01 | 152.72 |
| `channel_extract` | final | 5,382 | 147.43 | 148.02 | 148.21 | 149.70 |
| `pyramid_writer` | `a227fe7` | 1,421 | 148.10 | 138.10 | 160.77 | 159.03 |
| `pyramid_writer` | final | 1,119 | 151.45 | 142.49 | 145.90 | 151.10 |
| `rgb_writer` | `a227fe7` | 419 | 152.56 | 165.26 | 153.78 | 145.12 |
| `rgb_writer` | final | 395 | 175.78 | 183.86 | 173.22 | 180.21 |

```
Info: 	        TRELLIS_COMB:    5382/  83640     6%
Info: 	        TRELLIS_RAMW:      25/  10455     0%
Info: Max frequency for clock 'clk': 147.43 MHz (PASS at 133.00 MHz)
```

You can repeat the runs with:

```
yosys -p "read_slang --top channel_extract rtl/extract/channel_extract.sv rtl/extract/luv_convert.sv \
    rtl/extract/extract_gradient.sv rtl/extract/extract_halve.sv rtl/extract/extract_memory.sv \
    rtl/extract/extract_fifo.sv; synth_ecp5 -top channel_extract; stat"
tests/unit/extract/ooc_extract.sh build/extract/ooc SEED
tests/unit/pyramid/ooc pyramid_writer SEED
tests/unit/pyramid/ooc rgb_writer SEED
```

The whole design at 640x480 was synthesized with `make synth` (`flow/synth.tcl`) at the start and with these changes:

| `detector_top` | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 | LUT equivalent |
|---|---|---|---|---|---|---|---|
| `a227fe7` | 43,224 | 7,369 | 1,768 | 51,972 | 190 | 102 | 65,034 |
| final | 42,462 | 7,277 | 1,522 | 50,792 | 190 | 102 | 63,104 |

## Causes and fixes

The extraction kept the state that links one column to the next (the 3x3 LUV window, two columns of vertical sums and the left half of a cell, 466 bits) once per level in 118 distributed RAMs, because operations of levels 0, 4 and 8 could follow each other in any order. A level now owns the pipeline for a whole row step, so the state is one set of registers. The halved and quartered pixels can then no longer wait in four-entry queues. They are stored in the 17 unused bits of the halver's block RAM, beside the pair sum that produced them, and a row of level 4 or 8 starts once its last pixel is stored. This removed 128 distributed RAMs (512 LUT equivalents).

Yosys added logic to every block RAM of the extraction and of the writer's gather buffers so that a read meeting a write of its own word returns the old data. No used read ever meets such a write, so the memories carry `no_rw_check`. That saved about 330 LUT4 and 290 flip-flops over the two units. The unit testbenches define `COLLISION_POISON`, under which such a read returns the inverted word, so a schedule that uses one fails there. A small testbench showed the mechanism with and without the define (`colliding read returned a5` against `5a`).

The LUV scaling formed `L8 (u' - u'n) 1233` with five 39-bit adders behind the multiplier. `L8 * 137` now enters the multiplier, and the product is multiplied by nine with one adder, so two adders remain. The pyramid writer's gather positions (11 levels of 19 bits in flip-flops behind an 11-way multiplexer) moved into one distributed RAM with a valid bit per level. The RGB writer counts runs of eight words instead of words.

The smaller extraction placed differently, and seed 3 first fell to 133.55 MHz on the issue decision (`beat_end` through the credit into `issue`, 5.32 ns of routing). The decision got its own copy of the beat end and the in-flight count takes an issued cell one cycle late. The gradient unit's phase copies were split per slice and for the squaring multiplexer, and the half-store fetch address is chosen a cycle early. All four seeds now end on the squaring multiplier behind its channel multiplexer (3.77 ns logic, about 3 ns routing), which the start also had on seeds 1 and 4.

## Costs

Row steps that do not interleave make the extraction slower to drain. Camera-paced at 13 Mpixel/s with 16 PCLK between lines (`channel_extract_tb +camera=1`, 640x480):

| Figure | `a227fe7` | Final |
|---|---|---|
| Last pixel to last cell | 9,099 cycles | 11,011 cycles |
| Capture FIFO peak, output always ready | 2 pixels | 245 pixels |
| Peak, 4,000-cycle hold from pixel 154,240 | 480 pixels | 479 pixels |
| Peak, 8,000-cycle hold from pixel 154,240 | 992 pixels | 991 pixels |
| Peak, 8,000-cycle hold from pixel 153,600 | 374 pixels | 1,264 pixels |

A hold that starts as the rows of levels 4 and 8 run adds to their backlog, so the 1,024-pixel capture FIFO now absorbs a hold of about 6,000 cycles where it absorbed about 8,000.

## Gather buffers

The pyramid writer's gather buffers stay at five block RAMs. They hold 56,320 bits, which four would hold by size, but each cell writes ten bytes and a block RAM takes one write per cycle, so a cell every two cycles needs five. Four would need three cycles per cell, and three channels of 176 words do not fit the 512 words of the 36-bit mode.

## Not checked

The complete design was not placed with these units. Hold timing is not reported by nextpnr-ecp5 0.11 for these runs, and the out-of-context runs time no input or output port. The camera-paced figures come from the unit testbench's camera model, not from the top-level testbench, which runs 160x120 frames. Per seed, the extraction is below its start on seed 4 and the pyramid writer on seeds 3 and 4, though the worst seed of each is higher than before.
