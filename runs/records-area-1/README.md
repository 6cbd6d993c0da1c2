# Records area 1: a smaller suppression and records unit

Each camera's records unit mapped to 3,119 LUT equivalents, 6 EBRs and 3 multipliers, against the architecture's 1,500, 3 and 2 (`runs/area-1`). This run finds where its cells went and records the reductions, which change no record. The design before is commit `a227fe7` and the design after is `3f938c8`.

## Cause

Synthesized alone with its hierarchy kept, each of the two heaps took 525 to 602 LUT4, 135 carry cells and 378 flip-flops. Every key compare was split into two 23-bit halves with an equality term, and there were five of them: four registered compares in the sift steps and a full 46-bit admission compare against a register copy of the root. The write data of the block RAM came from a four-way multiplexer of 46-bit registers (value, left, right, root).

The rest of the unit held the 64 kept records in a 64 x 72 distributed RAM. At 64 entries this RAM is four banks of 16, and every output bit passes LUTs into a four-way multiplexer. Synthesized alone, such a RAM maps to 292 LUT4 besides its 72 RAM cells (288 LUT equivalents), about 580 LUT equivalents in all. The box scaling, the candidate's area and the intersection each had a multiplier. The two heaps used two EBRs each, although each held only 256 x 46 bits. Of the 1,600 flip-flops, 1,063 had an asynchronous reset, most of them on data.

## Fix

- The two heaps share one true dual-port block RAM, port A for list 0 and port B for list 1. A heap never reads and writes in the same cycle, so one port serves it. The 512 free entries above the heaps hold the kept records of the frame being suppressed, as x0, y0, width, height and area (53 bits). The distributed RAM is gone, and the EBRs drop from 6 to 5.
- Each heap compares the key just read with the value being placed and with the kept child, two full 46-bit compares, registered. The root is read from the block RAM at address 0 while the heap is idle, in place of a register copy and its own compare. The right child stays in the read register until the move, so the write data comes from three sources.
- The candidate's box passes the overlap pipeline once alone before the compares, and the pipeline's multiplier gives its area. That leaves two multipliers.
- Record words are written into the next free slot while the box is built, straight from the scaling multiplier and the list output, so the candidate's fields need no registers and no separate write step.
- Box coordinates are 10 bits, which covers every frame that the hit stream's 8-bit column and 7-bit row allow (960 x 520).
- Data registers lost their resets. Control state, valid bits and the host side outputs keep theirs, 207 flip-flops in all.

The first placement with the kept records in the list RAM missed `clk_core` on seed 3. The intersection multiplier's factor registers had gained a second load, the capture of the candidate's width, and the placer put them 14 columns from the multiplier:

```
Info:    routing  1.73  2.13 Net overlap_width[8] (49,6) -> (63,10)
Info:      logic  3.07  5.19 Source overlap_width_MULT18X18D_A8.P2
ERROR: Max frequency for clock 'clk_core': 161.76 MHz (FAIL at 167.00 MHz)
```

The width and height are now taken from the span before the clamp, and the multiplier has a factor register and a product register of its own on each side. All four seeds then pass. A further attempt copied the block RAM output into registers with a single load each, so that the placer could keep them beside the EBR. It placed them 17 rows away all the same, missed seed 3 at 166.89 MHz and added 115 flip-flops, so it was dropped.

## Results

Synthesis of the unit alone, flat as in the flow, and place and route out of context at 167 MHz on `clk_core` and 133 MHz on `clk_sys`. The LUT equivalent counts a LUT4 as one, a carry cell as two and a distributed RAM as four.

| Design | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 | LUT equivalent | Logic cells placed |
|---|---|---|---|---|---|---|---|---|
| before, `a227fe7` | 2,057 | 387 | 72 | 1,600 | 6 | 3 | 3,119 | 3,481 |
| shared list RAM, `b76e365` | 1,587 | 279 | 56 | 1,235 | 5 | 2 | 2,369 | 2,651 |
| after, `3f938c8` | 1,537 | 289 | 0 | 1,341 | 5 | 2 | 2,115 | 2,293 |

| Design | `clk_core` seeds 1 to 4 (MHz) | `clk_sys` seeds 1 to 4 (MHz) |
|---|---|---|
| before, `a227fe7` | 172.80, 167.84, 168.95, 168.21 | 185.84, 177.71, 184.50, 169.49 |
| shared list RAM, `b76e365` | 168.69, 172.18, not run, not run | 183.05, 175.01, not run, not run |
| kept records in the list RAM, first placement | 168.32, 170.13, 161.76 (missed), 167.28 | 175.07, 173.76, 185.84, 173.73 |
| after, `3f938c8` | 172.62, 168.86, 170.47, 169.18 | 172.83, 168.89, 181.16, 166.61 |

With the hierarchy kept, the parts compare as follows (per instance):

| Part | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after |
|---|---|---|---|---|---|---|
| heap of list 0 | 525 | 347 | 135 | 92 | 378 | 275 |
| heap of list 1 | 602 | 345 | 135 | 92 | 378 | 275 |
| rest of the unit | 988 | 840 | 117 | 105 | 836 | 783 |

The complete design, synthesized flat at 640x480 with `flow/synth.tcl` (before from an export of `a227fe7`, after by `make test` on this branch), changes by the two units' difference:

| Complete design | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 | LUT equivalent |
|---|---|---|---|---|---|---|---|
| before, `a227fe7` | 43,224 | 7,369 | 1,768 | 51,972 | 190 | 102 | 65,034 |
| after | 42,189 | 7,173 | 1,624 | 51,454 | 188 | 100 | 63,031 |

The worst publication latency in the unit testbench, from the end of a frame to its publication, went from 230.5 us to 238.8 us on the same cases. Its worst case keeps 64 records first and compares each of the 192 later hits with all of them, after a sort of 256 hits. The specification allows 0.3 ms.

The critical paths after the change are the EBR clock-to-output into a heap's read register (seeds 1 to 3) and the suppression compare after the multiplier (seed 4):

```
Info:   clk-to-q  4.26  4.26 Source list_memory.0.1.DOB13
Info:    routing  1.53  5.79 Net list_read_data[84] (46,22) -> (46,9)
Info: Max frequency for clock 'clk_core': 172.62 MHz (PASS at 167.00 MHz)
```

## Commands

You can repeat the figures of the current design from a checkout:

```
yosys -p "read_slang --top records rtl/common/cdc_sync.sv rtl/records/hit_heap.sv rtl/records/records.sv; synth_ecp5 -top records; stat"
tests/unit/records/ooc.sh 1
tests/unit/records/run.sh
```

`ooc.sh SEED` writes under `build/records/ooc/` and fails if a clock misses its target or a figure is missing. For the hierarchy, add `--keep-hierarchy` to `read_slang` and `-noflatten` to `synth_ecp5`. The design before needs `--allow-use-before-declare`, because it used names before declaring them. It was exported with `git show a227fe7:<file>` and run through the same commands.

## Not checked

The complete design was synthesized but not placed or routed with this unit, so its effect on the placed logic cells of the device is an estimate. Placed alone, the two units take 2,376 fewer logic cells than before. The top-level testbench ran at 160x120 and 320x240 (`make test`, 23 checks passed), where no scenario overflows the hit list or the record set. Those cases, and a core reset during suppression, are covered by the unit testbench alone. The EBR-to-register path remains at the mercy of placement, because the block RAM's own output register is not used by the inferred memory.
