# Place and route 12: the netlist the test command routes

This run places and routes the netlist of merge commit `b0723d5`, which adds the loader's credit limit (the engine alone at 170 MHz, `runs/engine-area-1`) to run 10's design. It was synthesized with `make synth` (31,385 LUT4, 7,025 CCU2C, 1,300 TRELLIS_DPR16X4, 40,459 flip-flops, 188 DP16KD, 100 MULT18X18D), placed with `make place` on seeds 1 to 4 and routed with `make route` on three threads per seed. The test command now places, routes and packs seed 4.

![Placement, seed 4](placement.png)

Camera 1 is red and camera 0 green.

## Results

| Seed | Routing | `clk_sys` (MHz) | `clk_core` (MHz) | `clk_pix` (MHz) | Camera clocks (MHz) |
|---|---|---|---|---|---|
| 4 | routed in 92 iterations, 298 s | 72.50, missed | 90.69, missed | 65.40 | 103.03, 100.32 |
| 1 | 4,757 overused wires at iteration 21, stopped | | | | |
| 2 | 2,551 overused wires at iteration 56, stopped | | | | |
| 3 | 2,919 overused wires at iteration 15, stopped | | | | |

Seed 4 places 58,617 logic cells (70%), 40,199 flip-flops, 188 EBRs and 100 multipliers, and its 114 SDRAM pins are registered in their I/O cells. Its placement estimated 64.61 MHz for `clk_sys` and 74.07 MHz for `clk_core`. Against run 10's seed 3, `clk_core` rose from 83.32 to 90.69 MHz and `clk_sys` stayed at 72.5 to 72.8 MHz.

## Worst paths of seed 4

- `clk_sys`, 13.79 ns: from the reset register of camera 0's cell fork (`cell_fork.rst`) at (57,56) to the word count of the RGB writer's FIFO at (57,7), 2.15 ns of logic and 11.65 ns of routing. The register resets units placed 50 rows apart.
- `clk_core`, 11.03 ns: inside engine 2 of camera 0, between two registers of the fetch request logic (`want`), 2.58 ns of logic and 8.45 ns of routing over 13 hops within five columns and rows. The route detours around a crowded region.

## Cause and fix

As in runs 10 and 11, a reset or control register that serves units far apart sets `clk_sys`. Each unit needs its own copy of such a register, placed beside it. The engine's path is local congestion, which the engines' own floorplan should ease.

## Not checked

Seeds 1 to 3 did not route in the time given. No hold report, and the bitstream was not run on a board.
