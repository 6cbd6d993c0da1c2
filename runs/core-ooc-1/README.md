# Core out of context 1: tree engine and detector core at 167 MHz

These runs place and route the tree engine (`tree_engine`, with its band loader, ten band memories and a model-store port) and the whole camera core (`detector_core`, three engines, the model store and the dispatcher) alone on the LFE5U-85F, CABGA554, grade 8. Each run is one command:

```
rtl/core/ooc/run.sh tree_engine <seed>
rtl/core/ooc/run.sh detector_core <seed>
```

The script synthesizes with `read_slang` and `synth_ecp5`, then runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer heap --seed <seed>` with `rtl/core/ooc/clocks.py`, which asks for 167 MHz on `clk_core` and 133 MHz on `clk_sys`. The targets are a third above the 125 MHz and 100 MHz clocks.

## Cause and fix

The first engine run reached 116 MHz. Its path left a band memory without output register (4.26 ns clock to output), went through the 10-to-1 channel select and into the corner register. The band outputs are now registered first and the node test moved: the root test is the sign of `a - b - thr` (one cycle) plus `d - c` (the next), which is exact in 18 bits because the rectangle sum and the threshold both lie below 2^17. The loader's accumulator RAM got the same output register.

Every later run moved the critical path by a few levels, and each fix took a compare or a lookup off a path that ended in a wide clock enable: the issue decision now reads registered flags for the next row, the next descriptor and the next window row, the loader counts its cell column and first-column flag in registers, looks up plane offsets one cycle before it adds them, and judges FIFO room from levels a cycle old with one entry spare. The read returns use a FIFO of the core's own (`rtl/core/return_fifo.sv`) without a full check, because the loader's credit of 56 words never lets the 64 entries fill, so the write side has no gray decode in its path.

The whole core showed two faults that the engine alone could not. The dispatcher decided a start or a split and handed it to the engine in one cycle, through a search over every running strip (24 ns at first). Its searches are now registered in three stages, its action is chosen a cycle before it is done, and the owner of a strip computes a split itself from its own issue row, which also makes the split exact against the owner's progress. Second, synthesis merged the start logic of the three engines, because all three read the same assignment bus, and the merged cones were routed across the die. Each engine now registers the bus before use.

## Results

| Run | Top | Change before the run | `clk_core` MHz | `clk_sys` MHz |
|---|---|---|---|---|
| 1 | engine | first version | 115.97 | 147.62 |
| 3 | engine | band outputs registered | 130.82 | 167.59 |
| 5 | engine | issue row needs in registers | 141.60 | 167.87 |
| 7 | engine | return words staged twice | 147.17 | 175.59 |
| 9 | engine | root placed from stage registers | 148.72 | 157.95 |
| 15 | engine | last window column in three steps | 157.18 | 360.10 |
| 17 | engine | model-store acknowledge registered | 165.73 | 336.59 |
| 20 | engine | assignment registered in the engine | 166.64 | 322.27 |
| 2 | core | dispatcher searches registered | 128.90 | 143.60 |
| 5 | core | model-store acknowledge registered | 133.35 | 153.78 |
| 7 | core | assignment registered in the engine | 130.82 | 187.09 |
| d4 | dispatcher | action chosen a cycle ahead | 147.84 | -- |

Lines from the log of engine run 20 (seed 18):

```
Info: Max frequency for clock  'clk_sys': 322.27 MHz (PASS at 133.01 MHz)
ERROR: Max frequency for clock 'clk_core': 166.64 MHz (FAIL at 167.00 MHz)
Info:      setup  0.00  6.00 Source u_loader.integrate_channel_TRELLIS_FF_Q_CE_LUT4_D_Z_TRELLIS_FF_CE_Q_CCU2C_S1_CIN_CCU2C_COUT_B0_TRELLIS_FF
```

## Utilization

The core of one camera (run 7) uses 60 of 208 block RAMs (24 for the model store and 12 per engine: ten band memories, the loader's accumulator and its return FIFO), 15,563 of 83,640 LUT cells including carry and RAM cells, of which synthesis reports 9,330 logic LUT4s, and 7,645 flip-flops.

## Not met or not checked

`clk_core` does not yet reach 167 MHz out of context, in the engine or in the whole core. `clk_sys` meets 133 MHz in both. Only one seed was run per change, and the picture of the placement was not made for these runs. Hold was not reported by this nextpnr.
