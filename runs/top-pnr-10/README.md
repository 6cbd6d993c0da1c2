# Place and route 10: the netlist the test command routes

This run places and routes the netlist of merge commit `56e1523`: run 9's design with the engines' early hit grant, the group fetch's ordered heads and the reset split of `flow/split_resets.py`. It was synthesized with `make synth` at 640x480 and placed with `make place` on seeds 1 to 4 side by side (about 12 minutes each), then routed with `make route` on three threads per seed. The RTL and flow scripts that make this netlist are unchanged up to commit `41d7b1b`, whose test command places, routes and packs seed 3.

## Utilization

| Resource | Run 8 (`d55d531`) | This run (`56e1523`) | Device |
|---|---|---|---|
| LUT4 after synthesis | 32,812 | 31,002 | |
| CCU2C after synthesis | 7,035 | 6,861 | |
| TRELLIS_DPR16X4 after synthesis | 1,416 | 1,300 | |
| Logic cells (TRELLIS_COMB) | 60,768 (72%) | 57,770 (69%) | 83,640 |
| Flip-flops | 39,669 | 40,179 (48%) | 83,640 |
| EBR | 188 | 188 (90%) | 208 |
| Multipliers | 100 | 100 | 156 |
| Global buffers (DCCA) | 11 | 11 | 56 |

## Routing

Seed 3 routed in 95 router2 iterations (260 s) and router1 found it legal. The others were stopped when seed 3 had routed, still converging slowly or not at all:

| Seed | Iteration | Overused wires |
|---|---|---|
| 1 | 13 | 4,786 |
| 2 | 90 | 52, between 43 and 69 since iteration 70 |
| 3 | 95 | 0, routed |
| 4 | 22 | 2,905 |

![Placement, seed 3](placement.png)

Camera 1 is red and camera 0 green in this picture. The 114 SDRAM pins are registered in their I/O cells (`flow/check_io.py`).

## Timing of seed 3

| Clock | Target (MHz) | Routed (MHz) | Placement estimate (MHz) |
|---|---|---|---|
| `clk_sys` | 100 | 72.78, missed | 57.28 |
| `clk_core` | 125 | 83.32, missed | 66.07 |
| `clk_pix` | 25 | 65.85 | 65.61 |
| `cam0_pclk` | 26 | 98.72 | 129.72 |
| `cam1_pclk` | 26 | 102.09 | 118.30 |

The worst paths are:

- `clk_sys`, 13.74 ns: from camera 1's capture FIFO block RAM at (28,46) to the pixel fork's `full` register at (40,44), 4.62 ns of logic and 9.12 ns of routing in three hops. One LUT of the path was placed at (103,33), across the device, so the path crosses it twice. The fix is to register the FIFO's read data before the fork, so that the fork's decision starts from a flop placed beside it.
- `clk_core`, 12.00 ns: inside the monitor's box store, from the copied request (`asked_camera`) to the reply count, 2.04 ns of logic and 9.96 ns of routing in ten hops within 12 rows. The request match compares 32-bit frame numbers of three banks of both cameras, selected by the camera bit. The fix is to compare each camera's tags in its own register stage, a cycle before the reply.
- `clk_pix` passes with the monitor's line buffer read at 15.18 ns against 40 ns.

## Cause and fix

Every worst path of runs 8 to 10 has been in a different unit and most of its delay in routing, between 8.7 and 11.9 ns of a 12 to 15 ns path. The design routes at 69% of the logic cells, but the placer still spreads short paths across the device, so closing timing needs both RTL stages at the named paths and a floorplan that keeps each camera and its SDRAM together. The two cameras are still interleaved over the whole device.

## Not checked

Seeds 1, 2 and 4 did not route in the time given. No hold report, and the bitstream was not run on a board.
