# Area 1: utilization of each unit

Place and route 4 filled 84% of the logic cells and 90% of the EBRs, against an estimate of about 48,000 LUTs and 172 EBRs. This run finds where the cells go. `detector_top` at commit `59162e2` was synthesized at 640x480 with its hierarchy kept, and each unit instance was compared with the architecture's resource table.

You can repeat it with:

```
runs/area-1/run.sh 59162e2 build/area/base
runs/area-1/tabulate.py build/area/base/stat.json --depth 4
```

`run.sh` exports the commit, reads it with `read_slang --keep-hierarchy` and maps it with `synth_ecp5 -noflatten` (`hierarchy.tcl`), then writes `stat -json`. `tabulate.py` adds the cells of each instance and its submodules. Synthesis took about 9 minutes.

## Method

A kept hierarchy stops constants and unused outputs from crossing module boundaries, so it maps to more LUTs than the flat flow. The two runs of the same commit compare as follows:

| Synthesis of `59162e2` | LUT4 | CCU2C | FF | EBR | DPRAM | MULT18 |
|---|---|---|---|---|---|---|
| flat, as `flow/synth.tcl` | 40,973 | 7,158 | 52,910 | 188 | 1,686 | 102 |
| hierarchy kept | 45,911 | 7,255 | 53,642 | 182 | 1,908 | 102 |

The flat run maps some memories differently, to six more EBRs and 222 fewer distributed RAMs. The unit figures below are therefore about 10% high in LUTs, but they rank the units correctly.

The LUT equivalent counts a LUT4 as one, a CCU2C carry cell as two and a 16x4 distributed RAM (`TRELLIS_DPR16X4`) as four, since each of these fills that many LUT sites. For the flat run it comes to 62,033, while nextpnr placed 70,527 logic cells in run 4. The difference is mostly feed-through LUTs that the packer adds, so a placed count is about 14% above the LUT equivalent.

## Units against the budget

Figures are per instance. The budget is the architecture's line for the unit divided by its count.

| Unit | Copies | LUT4 | CCU2C | FF | EBR | DPRAM | MULT18 | LUT equivalent | Budget LUT / EBR / MULT |
|---|---|---|---|---|---|---|---|---|---|
| Camera capture | 2 | 268 | 49 | 202 | 0 | 10 | 0 | 406 | 600 / 1 / 0 |
| Channel extraction | 2 | 3,283 | 893 | 3,868 | 16 | 153 | 8 | 5,681 | 4,500 / 16 / 8 |
| Pyramid resampler | 2 | 1,882 | 674 | 7,045 | 5 | 66 | 40 | 3,494 | 4,000 / 6 / 40 |
| Tree engine with its band loader | 6 | 2,163 | 377 | 2,058 | 11 | 177 | 0 | 3,625 | 3,000 / 10 / 0 |
| Strip dispatcher | 2 | 3,163 | 166 | 1,435 | 0 | 0 | 0 | 3,495 | none |
| Tree model store | 2 | 27 | 0 | 238 | 24 | 0 | 0 | 27 | 500 / 24 / 0 |
| SDRAM arbiter and controller | 2 | 1,171 | 20 | 470 | 0 | 0 | 0 | 1,211 | 2,250 / 4 / 0 |
| Suppression and records | 2 | 2,024 | 387 | 1,600 | 6 | 72 | 3 | 3,086 | 1,500 / 3 / 2 |
| Monitor | 1 | 1,420 | 143 | 830 | 4 | 64 | 0 | 1,962 | 2,000 / 4 / 0 |
| Host port | 1 | 1,524 | 56 | 3,360 | 0 | 20 | 0 | 1,716 | 1,200 / 0 / 0 |
| Frame control | 2 | 1,636 | 39 | 2,122 | 0 | 0 | 0 | 1,714 | none |
| Pyramid writer | 2 | 1,055 | 67 | 1,009 | 5 | 34 | 0 | 1,325 | none |
| RGB writer | 2 | 147 | 68 | 131 | 0 | 16 | 0 | 347 | none |
| Other: core top levels and FIFOs, stream forks, resets, pads | | 728 | 68 | 864 | 0 | 60 | 0 | 1,104 | none |
| Whole design | | 45,911 | 7,255 | 53,642 | 182 | 1,908 | 102 | 68,053 | 47,900 / 172 / 100 |

The rows of the two cameras, and of the six engines, differ by at most 35 LUT4, and the table gives the larger.

## What dominates

The detector cores are the largest block: six engines and two dispatchers come to 28,700 LUT equivalents, 42% of the design. Each engine is 21% above its budget, and 1,238 of its LUT equivalents are the band loader, which the budget counts in the same line. The dispatchers were not in the budget at all. Each keeps four frame entries with the readable-row count of all eleven levels, the frame's tree count, thresholds and deadline, and compares and selects among them, which costs about 3,500 LUT equivalents per camera.

Frame control, the pyramid and RGB writers and the dispatcher are also missing from the budget, and together they add about 13,800 LUT equivalents. That is most of the gap between the 47,900 of the budget and the 62,033 of the flat run.

Flip-flops are not budgeted, but they fill slices. The largest holder is the resampler, with 7,045 per camera. Of these, 1,280 are its copy of the 80 power-law factors, taken at `frame_start`. About 3,500 are the ten lanes' pipeline registers, which give every multiplier a register of its own on both sides, because the lanes closed 133 MHz only that way. The rest are the corner registers of three stages (960) and the left neighbours of each source level (480). The same 80 factors are held again by frame control (1,280 per camera, a copy taken at the frame start) and twice by the host port (1,280 of staging registers and 1,280 of committed ones). The design therefore holds 7,680 flip-flops of factors, where the resampler uses one factor per lane at a time.

The channel extraction is 26% above its LUT budget. The gradient unit (1,231 LUT equivalents) has three CORDIC and square-root slices, the LUV unit (796) has five 39-bit adders for the final scaling of u* and v*, and the top level (3,043) holds the ten-channel smoothing and cell sums, the six orientation-bin sums, the per-level scheduler and 118 distributed RAMs for the level contexts.

Suppression is twice its LUT budget. Its two hit heaps take 790 LUT equivalents each, and the non-maximum suppression and record logic the rest. The host port is 43% above its LUT budget, and 2,560 of its 3,360 flip-flops are factor registers.

The EBR count is above the budget of 172, at 182 in this run and 188 in the flat one. Each engine uses 11 EBRs (ten bands and one in its loader) where 10 were planned, each records unit uses 6 where 3 were planned, and the pyramid writers' gather buffers (5 each) were not planned. The SDRAM controllers, the capture units and the resamplers use 12 fewer than their lines allow. The multipliers (102) are two above the budget, because each records unit uses three instead of two.

## Reductions

The resampler no longer keeps its own copy of the factors. Frame control already copies the committed set at each frame start and holds it until the next one, so each lane now selects its factor from frame control's copy. The resampler took its copy one cycle after frame control took its own, so the two designs differ only for a job that reads its factor in that one cycle. The unit testbench holds `power_law` for the whole frame, as frame control does, and passes bit for bit (`tests/unit/pyramid/run --full --only resampler`, 5 cases).

Out of context (`tests/unit/pyramid/ooc pyramid_resampler SEED`), per camera:

| Resampler | TRELLIS_COMB | TRELLIS_FF | Seeds 1 to 4 (MHz) | Seeds 5 to 8 (MHz) |
|---|---|---|---|---|
| before (`59162e2`) | 4,142 | 7,045 | 143.55, 151.17, 135.70, 145.22 | 138.87, 141.58, 145.92, 147.71 |
| without the copy | 4,116 | 5,765 | 146.89, 148.43, 129.58, 147.36 | 149.08, 147.58, 137.44, 155.23 |

This removes 2,560 flip-flops from the design. The selection of one factor in eight per lane remains, because the factors still arrive as a 1,280-bit bus. Seed 3 now misses 133 MHz. Its path runs from a factor register through its multiplier to the landing register, with the multiplier placed 21 rows away from both registers:

```
Info:    routing  2.15  2.54 Net lane[1].power[4] (53,13) -> (53,34)
Info:      logic  3.07  5.61 Source lane[1].scaled_full_MULT18X18D_P9.P14
Info:    routing  2.11  7.72 Net lane[1].scaled_full[14] (53,34) -> (52,15)
ERROR: Max frequency for clock 'clk': 129.58 MHz (FAIL at 133.00 MHz)
```

The other seven seeds pass, and their median rises from 144.6 to 147.5 MHz. Every critical path of these runs goes through a multiplier between two fabric registers, so the multipliers' own registers are the fix for the miss.

Both designs share a hazard at the frame boundary. `VSYNC`, and with it the next frame start, may come one line (about 54 us) after the last pixel, while the extraction delivers the last cell rows up to 91 us after it. The resampled cells of those rows then take the next frame's factors whenever the host has committed new ones in between.

## Not checked

The utilization figures are from synthesis only, and the LUT equivalent is an estimate of the logic cells that nextpnr would use. Only the changed units were placed, out of context. The complete design was not placed with the reductions.
