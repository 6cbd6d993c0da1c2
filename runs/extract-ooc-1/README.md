# Channel extraction out of context at 133 MHz

`channel_extract` (640x480) was synthesized with Yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed out of context with nextpnr-ecp5 0.11 at 133 MHz, a third above `clk_sys`. The command was `tests/unit/extract/ooc_extract.sh build/extract/ooc20 SEED`, which runs:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 --seed SEED \
    --json build/extract/ooc20/channel_extract.json --report build/extract/ooc20/report.json
```

The final netlist is that of commit `e8cbf71`. The first netlist reached 68 MHz and used 16 multipliers. The sections below give the final figures, then the path from the first netlist.

## Result

| Seed | Fmax (MHz) | Result |
|---|---|---|
| 1 | 143.43 | met |
| 2 | 142.76 | met |
| 3 | 144.05 | met |
| 4 | 141.34 | met |

```
Info: 	              DP16KD:      16/    208     7%
Info: 	          MULT18X18D:       8/    156     5%
Info: 	          TRELLIS_FF:    3859/  83640     4%
Info: 	        TRELLIS_COMB:    6443/  83640     7%
Info: 	        TRELLIS_RAMW:     153/  10455     1%
Info: Max frequency for clock 'clk': 143.43 MHz (PASS at 133.00 MHz)
```

| Resource | Used | Budget per camera |
|---|---|---|
| LUT4 (TRELLIS_COMB, with distributed RAM) | 6,443 | about 4,500 |
| Flip-flops | 3,859 | |
| EBR | 16 | 16 |
| MULT18X18D | 8 | 8 |

The EBR and multiplier budgets are met. The LUT budget is not: the unit needs about 43% more. Most of it is the arithmetic that one operation needs in four cycles (the gradient unit with three CORDIC and square-root slices, about 1,300 LUTs, the LUV unit, about 800, and the ten-channel smoothing and aggregation). A beat of four cycles is the longest that keeps up with the pixel rate of the three levels. A beat of eight cycles gives 12.5 million operations per second against about 17 million needed at 13 Mpixel/s, so the arithmetic cannot be shared further in time.

The critical path of seed 1 runs from the gradient unit's phase copy through the channel multiplexer and a multiplier into the squares (6.98 ns, 3.78 ns logic and 3.20 ns routing).

## Path to closure

Each row is one run at seed 1. The cause is the critical path that run reported, and the fix is what the next run contains.

| Run | Fmax (MHz) | COMB | MULT | Critical path | Fix |
|---|---|---|---|---|---|
| 1 | 68.16 | 6,720 | 16 | row slot times width through a multiplier into the LUV read address | slot offsets as multiplexers, constant products as shifts, RAM addresses registered |
| 2 | 89.90 | 6,771 | 8 | bin operand selection and subtraction in front of a multiplier | every multiplier operand registered |
| 3 | 91.00 | 6,841 | 8 | scheduler row compare, choice and cell credit in one cycle | per-level descriptors of the next operation registered during the beat |
| 4 | 99.37 | 6,791 | 8 | phase counter fanout into the LUV multiplier operand | one-hot phase copies in each unit |
| 5 | 102.06 | 6,754 | 8 | square-root step with carries through the root | OR instead of addition, since the root has no bit at the trial bit |
| 6 | 111.73 | 6,594 | 8 | gradient fold in front of the first CORDIC step | fold before the channel is kept |
| 7 | 113.88 | 6,685 | 8 | merged phase registers and a shift-amount multiplexer in front of the u' shifter | phase copies kept apart, shift amount registered |
| 8 | 109.18 | 6,710 | 8 | level context read from distributed RAM into the smoothing adders | context reads registered early in the beat |
| 9 | 129.62 | 6,728 | 8 | gradient store address with column decrement and compare | clamped columns carried in each operation |
| 10 | 112.38 | 6,680 | 8 | row base, slot offset and column as two adders | row bases as constant tables |
| 11 | 131.77 | 6,490 | 8 | square-root bit selected by an integer compare | next bit registered |
| 12 | 123.99 | 6,494 | 8 | queue head through the decision into the halver's input registers | halver fed from stage 0, next column and row precomputed |
| 13 | 128.85 | 6,607 | 8 | queue head through the decision into the level counters | sources sampled one cycle before the decision |
| 14 | 127.70 | 6,576 | 8 | row compares in the LUV read address | row-edge flags carried in each operation |
| 15 | 137.48 | 6,578 | 8 | u' shifter and subtraction (seeds 2, 3 and 4 gave 136.04, 133.67 and 131.48) | shift split over two cycles |
| 16 | 137.19 | 6,451 | 8 | phase into the LUV read address (seeds 2, 3 and 4 gave 135.63, 139.86 and 137.87) | ports held idle in reset, halver outputs reset |
| 17 | 134.39 | 6,452 | 8 | phase copy into the bin sums (seed 2 gave 139.59, seed 3 failed at 132.26 on the LUV normalization) | normalization over two cycles, own start flag for the bin sums |
| 18 | 139.02 | 6,456 | 8 | phase into the LUV read address (seeds 2, 3 and 4 gave 137.74, 140.94 and 141.70) | level 0 operation cancelled when its pixel is withdrawn |
| 19 | 141.56 | 6,451 | 8 | seed 2 failed at 131.58 on the phase into the LUV read address | read slots chosen in stage 3, local phase copy |
| 20 | 143.43 | 6,443 | 8 | gradient phase copy and channel multiplexer into the squaring multiplier | none, final |

The fix after run 13 also changed the pixel handshake: the unit samples `pixel_valid` one cycle before it asserts `pixel_ready`, so a source must hold `pixel_valid` until its pixel is taken. The testbench's random source broke that rule and was corrected. A capture FIFO in reset also withdraws its pixel, so run 19 onwards cancels a level 0 operation when `pixel_valid` is low in the cycle of the decision, and the testbench checks a withdrawing source (`+withdraw=1`).

## Not checked

nextpnr-ecp5 0.11 reports no hold analysis for this run, so hold is unchecked. The run has no I/O constraints, so the paths from the input ports (`pixel_valid`, `pixel_first`, `abort`, `cell_ready`) are not timed here and must be closed in the full design.
