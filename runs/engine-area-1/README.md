# Engine area 1: a smaller tree engine and band loader

Each of the six tree engines, with its band loader, filled 3,790 logic cells when placed alone, and the complete design does not route at 88% of the device. This run records how the engine and its loader were made smaller without changing any result, and what that did to their timing. The core before the change is commit `a227fe7` and the core after it is commit `bbab09f`. Commits `32a5292` and `b752eb6` are steps on the way.

## Cause and fix

The engine held its two cached and two prefetched descriptors in two separate 2 x 208-bit memories, which Yosys mapped to 104 distributed RAMs, and chose between them with a 208-bit multiplexer. The four descriptors now share one 4 x 208-bit memory read by one index, which needs 52 distributed RAMs and no multiplexer.

The ten band outputs were registered and then chosen by a 10-to-1 multiplexer of 36 bits, followed by the multiplexer that zeroes a corner in column 0. Each band's output registers are now cleared through their synchronous reset unless that band is being read and the corner is not in column 0, so an OR of the ten registers gives the corner. The registers stay, because the block RAM output without its own register takes 4.3 ns, and the reset uses the flip-flops' own LSR input.

The loader formed its row addresses with 23-bit adders, although every plane and slot starts on a 512-word block. It now keeps its channel bases in blocks (14 bits) and its row offset in 15 bits. The asynchronous reset reached 800 flip-flops of each engine, most of them pipeline tags, score sums, corner addresses, strip geometry and the integrator's counters, and now reaches 360. The return FIFO registers its own output, so it maps to its block RAM also when the hierarchy is kept.

The first place and route of the smaller engine showed the same critical path as the engine before it: the loader's credit check, an adder and a compare in series ahead of the request decision. The count is now compared with a limit, the 56-word credit less the row's words, which is set at the strip start, so the decision sees one compare and no adder. Three other changes were tried and dropped. Judging the credit a cycle ahead with the pop taken a cycle late moved requests enough to add 1,056 cycles to the uniform 640x480 frame. Registering an exact credit put the pop, an adder and a compare into one path of 8.5 ns (117.6 MHz on seed 1). Deciding each descriptor fetch from the previous cycle's choice raised the full-issue cost from 4.23 to 6.25 cycles per window-tree, because the engine then missed its model-store slots.

## Results

Synthesis of `tree_engine` alone (loader, ten bands, FIFOs), flat as in the production flow, and with the hierarchy kept as in `runs/area-1`. The LUT equivalent counts a carry cell as two and a distributed RAM as four.

| Engine | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 | LUT equivalent | FF with asynchronous reset |
|---|---|---|---|---|---|---|---|---|
| flat, before | 1,928 | 353 | 147 | 2,004 | 12 | 0 | 3,222 | 800 |
| flat, after | 1,563 | 346 | 93 | 2,012 | 12 | 0 | 2,627 | 360 |
| hierarchy kept, before | 2,119 | 354 | 183 | 2,048 | 11 | 0 | 3,559 | |
| hierarchy kept, after | 1,536 | 347 | 93 | 2,012 | 12 | 0 | 2,602 | |

The flat LUT4 count varies with ABC. Two netlists of `32a5292`'s steps with the same gate counts before mapping gave 1,526 and 1,641 LUT4, so the flat figures carry about 100 LUT4 of noise. The kept-hierarchy run maps the return FIFO to a block RAM now, as the flat run always did, so the production design spends no EBR more.

Placed out of context (`rtl/core/ooc/run.sh tree_engine SEED`):

| Engine | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|
| before | 3,790 | 2,004 | 147 | 12 |
| after | 3,091 | 2,012 | 93 | 12 |

The six engines therefore free about 4,200 logic cells of the device.

`clk_core` of the engine alone, target 167 MHz (`clk_sys` passes in every run, above 300 MHz):

| Engine | Seed 1 | Seed 2 | Seed 24 | Seed 25 |
|---|---|---|---|---|
| before | 161.39 | 145.65 | 160.49 | 165.43 |
| credit a cycle ahead, pop a cycle late (`32a5292`) | 151.86 | 164.42 | 164.99 | **169.87** |
| after | **170.56** | **169.89** | **168.52** | **171.76** |

```
before, seed 1:  ERROR: Max frequency for clock 'clk_core': 161.39 MHz (FAIL at 167.00 MHz)
after, seed 1:   Info: Max frequency for clock 'clk_core': 170.56 MHz (PASS at 167.00 MHz)
```

Before the change, the loader's credit path limited the engine on seeds 1 and 2 and the descriptor fetch choice on seeds 24 and 25. With the credit judged a cycle ahead, the worst paths moved from seed to seed (the descriptor fetch choice, the fan-out of the beat phase, the band write queue), with about 70% of each path in routing. With the limit, the worst paths of seeds 1 and 2 are the limit's own subtraction and the word count, both from one register to another.

## Detector core

Synthesis of `detector_core` (three engines, model store, group fetch and dispatcher), flat, and the placed figures of seed 1:

| Core | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT equivalent | TRELLIS_COMB placed |
|---|---|---|---|---|---|---|---|
| before | 9,910 | 1,389 | 501 | 8,413 | 60 | 14,692 | 16,812 |
| after | 8,522 | 1,376 | 339 | 8,454 | 60 | 12,630 | 14,446 |

The two cameras' cores therefore free about 4,700 logic cells of the device, and the asynchronous core reset reaches 2,545 flip-flops of a core instead of 3,862. The flat synthesis of the whole design at 640x480 (`make synth`) gives 40,923 LUT4, 7,507 CCU2C and 1,444 distributed RAMs, 61,713 LUT equivalents, against 43,224, 7,369 and 1,768, or 65,034, before. Its EBR count stays at 190 and its multipliers at 102.

The core placed with the smaller engines (`32a5292`) gained on seed 2 and lost on seed 1. Both of its worst paths were there before. On `clk_core`, the hit merge chose an engine from every engine's queue and fed the choice back into each engine's queue pointer in the same cycle. It now grants an engine a cycle before it takes the hit, at one hit every two cycles. On `clk_sys`, the group fetch found the span of a fetch through two compares in series on the chosen heads. It now orders every pair of heads in the registered snapshot that already decides the joins. The group fetch grows by about 130 LUT equivalents with it.

| Core, MHz | Seed 1 `clk_core` | Seed 1 `clk_sys` | Seed 2 `clk_core` | Seed 2 `clk_sys` |
|---|---|---|---|---|
| before (`a227fe7`) | 111.77 | 135.61 | 101.96 | 128.37 |
| smaller engines (`32a5292`) | 106.28 | 115.15 | 118.02 | 132.61 |
| with the hit grant and the span order (`b752eb6`) | 127.08 | **141.86** | 118.85 | 130.86 |
| after, with the credit limit | 127.03 | **135.89** | 123.64 | 130.02 |

```
Info: Max frequency for clock  'clk_sys': 135.89 MHz (PASS at 133.01 MHz)
ERROR: Max frequency for clock 'clk_core': 127.03 MHz (FAIL at 167.00 MHz)
```

The worst `clk_core` path of `b752eb6` on seed 1 starts and ends in the dispatcher, through one of its carry chains, with 5.7 of its 7.9 ns in routing.

## Function and cycles

The changes keep every result. The unit tests of the core pass with the same hits, and the full-issue test still takes 4.233 engine cycles per window-tree. They now also run with every register and memory started at a random value (`run_tests.py --random-init 1`), which passes before and after the change. The engine with the reset of its hit count removed passes the normal run and fails the random one, timing out in `frames` and `throughput`. Every other test ends in the same cycle as before, although the hit merge now passes one hit every two cycles. The top-level testbench at 160x120 passes all ten scenarios before and after (15.5 and 12.6 minutes), and `make test` passes 23 of 23 checks at `bbab09f` in 11.1 minutes.

The 640x480 frames of `make -C tests/unit/core performance` end in the same cycle before and after the change, every hit exact:

| Frame | Trees per window | Cycles from complete to end | Of 3.75 M |
|---|---|---|---|
| uniform | 32.00 | 2,739,818 | 73.1% |
| skewed | 31.72 | 3,160,962 | 84.3% |
| concentrated | 32.00 | 3,632,378 | 96.9% |

## Commands

```
yosys -p "read_slang --top tree_engine rtl/core/core_pkg.sv rtl/common/cdc_sync.sv rtl/common/async_fifo.sv \
    rtl/core/band_ram.sv rtl/core/return_fifo.sv rtl/core/model_store.sv rtl/core/band_loader.sv \
    rtl/core/group_fetch.sv rtl/core/tree_engine.sv; synth_ecp5 -top tree_engine; stat"
rtl/core/ooc/run.sh tree_engine 1
rtl/core/ooc/run.sh detector_core 1
make -C tests/unit/core test
make -C tests/unit/core performance
FRAME_WIDTH=160 FRAME_HEIGHT=120 tests/top/run --parallel 2 --build-dir build/tb
```

For the kept hierarchy, add `--keep-hierarchy` to `read_slang` and `-noflatten` to `synth_ecp5`. The commit before the change was exported and run from its own folder, so both columns come from the same tools.

## Not met or not checked

The engine alone meets 167 MHz on all four seeds, with 1.5 to 4.8 MHz to spare. The core misses 167 MHz on `clk_core` on both seeds and 133 MHz on `clk_sys` on seed 2, before and after. Each configuration was placed on the seeds in the tables only, and this nextpnr reports no hold. The complete design was not placed with the smaller engines, so the saving in the device is estimated from the core's placed count. The random-start run covers the core's unit tests, not the top-level testbench, and the four-state run of `tests/gate` was not repeated.

The band memories' fabric output registers (360 flip-flops per engine) would fit in the block RAMs' own output registers, but Yosys maps `DP16KD` with `REGMODE` `NOREG` only, so that needs an instance of the primitive and its model in the testbench. The per-band address multiplexer of port A (about 100 LUT4 per engine) remains, because the loader writes one channel while the engine reads another.
