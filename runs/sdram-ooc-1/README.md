# SDRAM channel out of context

The SDRAM channel (`sdram_channel`: the port arbiter and one controller) was synthesized with `read_slang` and `synth_ecp5` and placed and routed alone on the LFE5U-85F (CABGA554, speed 8) with `nextpnr-ecp5 --out-of-context`, with `clk_sys` constrained at 133 MHz, a third above its use. You run it from a checkout with `SEED=1 runs/sdram-ooc-1/run.sh`, and it writes only under `build/sdram/ooc/`. The script fails unless the clock passes.

## First routing

The first version reached 106.19 MHz on seed 1. Its critical path ran from the bank row table through the row compare of the current command, the command choice, the indexed bank of the chosen command and the compare inside the timer update (`raise`), into the timers.

```
ERROR: Max frequency for clock 'clk': 106.19 MHz (FAIL at 133.01 MHz)
```

## Fixes

These changes were made in order, each run through the unit tests (8 passed).

| Change | Seed 1 |
|---|---|
| first version | 106.19 MHz |
| row-hit flags kept with each command and updated from the command just issued, a staging register between the arbiter and the look-ahead command, timers loaded with constants and a registered ready flag per timer | 123.17 MHz |
| the write data check taken out of the command choice (a WRITE no longer waits for `write_valid`, and `write_underrun` flags a missing word) | 135.57 MHz, seeds 2 and 3 fail (122.65, 131.60) |
| a write recovery timer per bank beside the tRAS timer, so a WRITE loads a constant instead of raising the tRAS count | 139.14 MHz |

The staging register adds one cycle between a grant and the look-ahead. The efficiency under the traffic mix went from 83.6% to 84.1% of peak over the same changes.

## Results

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| `clk`, MHz (target 133) | 139.14 | 136.24 | 137.80 | 138.01 |

```
Info: Max frequency for clock 'clk': 136.24 MHz (PASS at 133.01 MHz)
Info:   clk-to-q  0.40  0.40 Source controller.precharge_ready_TRELLIS_FF_Q_3.Q
Info:      setup  0.29  7.34 Source controller.access_wait[3]_TRELLIS_FF_Q_3.LSR
```

The remaining critical path runs from the timer ready flags through the command choice into the timers of the chosen bank. One channel uses 927 logic cells (869 LUT4, 20 CCU2C) and 470 flip-flops and no block RAM, so the two channels take about 1,900 of the 4,500 LUTs budgeted for the SDRAM controllers and arbiter.

## Not checked

Out of context the ports have no placement, so the paths from the requesters into the arbiter and from the controller to the I/O registers are unchecked here. The I/O timing to the part is budgeted in `doc/sdram.rst` and depends on the I/O-cell registers that the top level instantiates.
