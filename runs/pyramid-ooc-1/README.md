# Pyramid units out of context at 133 MHz

The resampler, the pyramid writer and the RGB writer were placed and routed alone on the LFE5U-85F, CABGA554, speed grade 8, at the production geometry (640x480), against 133 MHz, a third above `clk_sys`. Each run is

```
tests/unit/pyramid/ooc <unit> <seed>
```

which synthesizes the unit with `synth_ecp5` and runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 --placer heap --router router2 --seed <seed>`. The first versions missed by far, and the record below is the sequence of causes and fixes that closed them.

## Resampler

The first resampler reached 76.8 MHz. Its level match compared the held cell with the position counters of eight levels, chose a level to issue, stepped that level's counters and, when the cell was done, moved the next cell into place, all in one cycle and with about 1,300 flip-flops on the final enable:

```
Info: Max frequency for clock 'clk': 76.77 MHz (FAIL at 133.00 MHz)
Info: 1.68 ns logic, 10.64 ns routing
```

The match and the issue were split into two stages, the match was given two cycles (a cell then costs two cycles, or one per resampled cell if it has three), the counters' comparisons were moved a cycle ahead, and the stage moves were decided a cycle ahead so that each is a register driving its load. Copies of the wide enables and of the multiplier fractions were then needed, and yosys merged them back until the `keep` attribute was put on their `always_ff` blocks rather than on the signals.

That left seed 2 failing on a path from a fabric register through a multiplier (3.46 ns in the MULT18X18D) to a register that the placer had put beside the adder it feeds, 23 columns away:

```
Info:   clk-to-q  0.40  0.40 Source lane[1].bottom_difference_TRELLIS_FF_Q_8.Q
Info:      logic  3.07  4.58 Source lane[1].fraction_x_MULT18X18D_B7_1.P1
Info:    routing  2.99  7.57 Net lane[1].fraction_x_MULT18X18D_B7_1_P9[1] (13,10) -> (36,11)
ERROR: Max frequency for clock 'clk': 132.05 MHz (FAIL at 133.00 MHz)
```

Every product now lands in a register with no other load, and each factor passes a second register before its multiplier, so the placer keeps both beside the multiplier. The lanes became three stages longer (1,100 more flip-flops). The paths that then came up on seed 3 were the selection of the level to issue and of the cell's group members, which now come from a three-entry queue in issue order and from registers loaded a cycle before the advance. The worst path of the final seed 3 is that member selection, 7.37 ns, mostly routing from `b_y`.

## Pyramid writer

The first writer reached 93.2 MHz. The handshake of each input looked up the busy flag of the cell's level, and the accept then enabled that level's position registers in the same cycle. A stage was added that holds the cell and looks its level up a cycle before it moves on, which is safe because a level's state changes only when one of its cells moves. The block RAM outputs were registered (4.1 ns clock-to-output), the room tests of the queues and the end of an abort were registered, the block address is formed from registered fields, the entry stage's free flag is a register, and the row-end test compares with each level's constant.

## Results

Seed 1, as each group of fixes landed:

| Change | Resampler (MHz) | Writer (MHz) |
|---|---|---|
| first version (`3152f81`, `4d3b8e8`) | 76.77 | 93.16 |
| match apart from issue, level looked up ahead (`77e4080`) | 97.26 | 112.47 |
| two-cycle match, registered block RAM output (`56191eb`) | 111.47 | 131.93 |
| next positions apart from the advance, room flags ahead (`30c5e51`) | 104.43 | 111.91 |
| restart flag and end of abort registered, stage moves ahead (`572f9a7`) | 127.86 | 140.55 |
| kept copies, positions compared ahead (`b41d446`) | 116.33 | |
| corner enables and factor select per lane (`976b175`) | 144.07 | |
| landing registers after the multipliers (`2c66c16`) | 143.68 | |
| matched levels counted after the register (`e888652`) | 132.36 | |
| queue in issue order, factor landing register (`be2b4ad`) | 149.79 | |
| group members registered ahead (`05e57aa`) | 143.55 | |
| block address from registers (`7ab1e81`) | | 129.89 |
| registered entry-free flag (`15ef1e2`) | | 130.82 |
| row end against constants (`c0fb3af`) | | 134.14 |

Final netlists, four seeds:

| Unit | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `pyramid_resampler` | `05e57aa` | 143.55 | 151.17 | 135.70 | 145.22 |
| `pyramid_writer` | `c0fb3af` | 134.14 | 143.58 | 150.69 | 150.01 |
| `rgb_writer` | `4131385` | 152.56 | 165.26 | 153.78 | 145.12 |

Utilization from the seed-1 logs:

| Unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| `pyramid_resampler` | 4,142 | 7,045 | 66 | 5 | 40 |
| `pyramid_writer` | 1,422 | 1,009 | 34 | 5 | 0 |
| `rgb_writer` | 419 | 131 | 16 | 0 | 0 |

## Not met or not checked

Before the landing registers, the resampler missed on seed 2 (132.05 MHz), and in between on seed 3 (129.72, 124.53 and 122.13 MHz) and once on seed 1 (132.36 MHz). The four seeds of the final netlists all pass, but the margins are thin: 2.0% for the resampler on seed 3 and 0.9% for the writer on seed 1. The multipliers' own input and output registers would give more, but yosys does not pack fabric registers into MULT18X18D, so that would need the primitive instantiated. Paths through the ports were not examined, and no hold report was produced. The writer's utilization is not part of the resampler line of the resource budget, and the resampler alone uses 4,142 logic cells against the 4,000 LUTs budgeted per camera.
