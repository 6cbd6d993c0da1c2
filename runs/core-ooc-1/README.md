# Core out of context 1: tree engine and detector core at 167 MHz

These runs place and route the tree engine (`tree_engine`, with its band loader, ten band memories and a model-store port) and the whole camera core (`detector_core`, three engines, the model store and the dispatcher) alone on the LFE5U-85F, CABGA554, grade 8. Each run is one command:

```
rtl/core/ooc/run.sh tree_engine <seed> [heap|static]
rtl/core/ooc/run.sh detector_core <seed> [heap|static]
```

The script synthesizes with `read_slang` and `synth_ecp5`, then runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` with `rtl/core/ooc/clocks.py`, which asks for 167 MHz on `clk_core` and 133 MHz on `clk_sys`, a third above the 125 MHz and 100 MHz clocks. The RTL changed between most runs, so a seed number names a run and not a repeat.

## Cause and fix

The first engine run reached 116 MHz. Its path left a band memory without output register (4.26 ns clock to output), went through the 10-to-1 channel select and into the corner register. The band outputs are now registered first, and the node test moved: a node passes when the sign of `(d - c) + (a - b - thr)` is clear, which is exact in 18 bits because the rectangle sum and the threshold both lie below 2^17. The loader's accumulator RAM got the same output register.

Every later run moved the critical path by a few levels, and each fix took a compare, an adder or a lookup off a path that ended in a wide clock enable. The issue decision reads registered flags for the next row, the next descriptor and the next window row. The score stage works out both leaves' sums and reject tests a beat early and picks one with the child test. The loader counts its cell column and its first-column and inside flags in registers, steps through a level's planes by adding the plane size, and judges FIFO room from levels a cycle old with one entry spare. Read returns use a FIFO of the core's own (`rtl/core/return_fifo.sv`) without a full check, because the loader's credit of 56 words never lets its 64 entries fill, and the model store acknowledges a read from a register.

The whole core showed faults that the engine alone could not. The dispatcher decided a start or a split and handed it to the engine in one cycle, through a search over every running strip (24 ns at first). Its searches are now registered in three stages, its action is chosen a cycle before it is done, and the owner of a strip computes a split itself from its own issue row, which also makes the split exact against the owner's progress. Synthesis merged the start logic of the three engines, because all three read the same assignment bus, and the merged cones were routed across the die, so each engine now registers the bus before use.

## Results

| Run | Top | Change before the run | `clk_core` MHz | `clk_sys` MHz |
|---|---|---|---|---|
| seed 1 | engine | first version | 115.97 | 147.62 |
| seed 1 | engine | band outputs registered | 130.82 | 167.59 |
| seed 3 | engine | return words staged twice | 147.17 | 175.59 |
| seed 13 | engine | last window column in three steps | 157.18 | 360.10 |
| seed 15 | engine | model-store acknowledge registered | 165.73 | 336.59 |
| seed 18 | engine | assignment registered in the engine | 166.64 | 322.27 |
| seed 24 | engine | hit test registered (commit `88b71b9`) | **168.86** | 326.80 |
| seed 25 | engine | plane offsets stepped | 164.69 | 363.37 |
| seed 26 | engine | strip width in registered steps | 165.32 | 360.10 |
| seed 24 | engine | same RTL as seed 26 (commit `8b3ee7b`) | 160.38 | 337.15 |
| seed 24 | engine | head band write from a register (commit `3d5ab5d`) | **170.85** | 340.95 |
| seed 25 | engine | same RTL | **170.01** | 335.46 |
| seed 1 | core | dispatcher searches registered | 128.90 | 143.60 |
| seed 4 | core | model-store acknowledge registered | 133.35 | 153.78 |
| seed 8 | core | engine redirect registered | 135.52 | 137.55 |
| seed 10 | core | plane offsets stepped | 127.93 | 154.27 |
| seed 1, static placer | core | strip width in registered steps | 127.28 | 148.88 |
| seed 11 | core | head band write from a register (commit `3d5ab5d`) | 135.08 | 168.38 |
| seed 3 | dispatcher | action chosen a cycle ahead | 147.84 | -- |

Lines from the logs of the last engine run (seed 25) and the last core run (seed 11), both at commit `3d5ab5d`:

```
Info: Max frequency for clock  'clk_sys': 335.46 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_core': 170.01 MHz (PASS at 167.00 MHz)

Info: Max frequency for clock  'clk_sys': 168.38 MHz (PASS at 133.01 MHz)
ERROR: Max frequency for clock 'clk_core': 135.08 MHz (FAIL at 167.00 MHz)
```

The last fix mattered most for the engine. The loader's write queue drove the band memories' write enables and the write accept straight from its distributed RAM, and the accept went back into the queue's pop in the same cycle. The head write now sits in a register, which took the engine from 160 MHz to 170 MHz on two seeds.

## Utilization

| Resource | Engine (seed 24) | Core (seed 11) | Device |
|---|---|---|---|
| LUT4, logic | 2,020 | 9,191 | 83,640 |
| LUT4, carry | 752 | 2,540 | |
| LUT4, distributed RAM | 560 | 1,800 | |
| Flip-flops | 2,017 | 7,846 | 83,640 |
| DP16KD | 12 | 60 | 208 |

An engine takes 12 block RAMs: ten band memories, the loader's accumulator and its return FIFO. The model store takes 24.

## Placement

![Engine, seed 24](engine_placement.png)

The engine: red is the engine's own logic, green the band loader, yellow and blue the descriptor cache and buffer. The band memories are the dots in the bottom row.

![Core, seed 11](core_placement.png)

The core: red, green and yellow are engines 0, 2 and 1, blue the dispatcher, purple the model store. The three engines are interleaved over the same area instead of each sitting over its own band memories, and the dispatcher, at 2,839 cells, is larger than planned. The pictures are drawn by `flow/placement_png.py <routed.json> <png> --depth 1 --scale 6` (engine) and `--scale 4` (core).

## Not met or not checked

The engine with its loader, band memories and model-store port meets 167 MHz on `clk_core` at commit `3d5ab5d` on seeds 24 and 25, and `clk_sys` meets 133 MHz in every run. `clk_core` does not reach 167 MHz out of context in the whole core (best 135.52 MHz, 135.08 MHz at the last commit). The static placer cut the estimated wire length by about a quarter but not the delay (127.28 MHz), because its worst path runs from the loader's write queue to band memories placed 20 columns away. The next step is a floorplan that keeps each engine over its band memories, which the architecture asks for, and a smaller frame table in the dispatcher. A first try, which constrained the cells of engine `e` to columns `2 + 41e` to `41 + 41e` through a `--pre-place` script, failed in the heap placer:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_402$CCU2_COMB0' of type 'TRELLIS_COMB' after 70152013 attempts, check constraints and utilisation.
```

The cell that failed is one that nextpnr creates while packing a carry chain, so it carries no engine name and was left outside every region while the rest of its chain was held inside one. That is the likely cause, not yet confirmed. The next try gives such cells the region of their chain. Only the last engine commit was run on two seeds, and hold was not reported by this nextpnr.
