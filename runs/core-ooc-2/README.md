# Core out of context 2: detector core with the group fetch

These runs place and route the camera core (`detector_core`) after the band loaders were put behind one group fetch (`rtl/core/group_fetch.sv`) and the slot release was made to wait for the stopped loaders' reads. Each run is `rtl/core/ooc/run.sh detector_core <seed>`, with the targets of `runs/core-ooc-1` (167 MHz on `clk_core`, 133 MHz on `clk_sys`). The core before the change (commit `aea16e8`) was run again on the same seeds, so the rows below compare like with like.

## Cause and fix

The first version of the group fetch chose a head, spanned the joined strips and wrote the fetch queue in one cycle, straight from the loaders' command FIFOs. Its path ran from a FIFO's distributed RAM through the word-start compares and the span subtraction into the queue, and `clk_sys` fell to 72 to 75 MHz:

```
ERROR: Max frequency for clock  'clk_sys': 71.91 MHz (FAIL at 133.01 MHz)
ERROR: Max frequency for clock  'clk_sys': 75.04 MHz (FAIL at 133.01 MHz)
```

The group fetch now holds each loader's head request in registers, compares every pair of heads into a registered snapshot, and chooses, spans, builds and splits a fetch in separate cycles. A fetch takes five cycles to issue, which the 8 to 20 words it moves cover. `clk_sys` rose to 119 to 121 MHz, still short of 133 MHz. Its worst paths now run over 40 columns or more, from the group fetch's registers to the loaders' FIFOs placed beside their engines (seed 2), and inside the frame-message FIFO, whose storage was placed 40 columns from its pointers (seed 1).

`clk_core` fell by 8 to 18 MHz against the old core on the same seeds. On both seeds the worst path starts in the dispatcher's action choice, passes five levels of logic and crosses 40 to 50 columns of routing (6.7 and 7.2 ns of routing in 8.4 and 8.8 ns). The dispatcher gained the first-fetch hold and the release wait, and the group fetch sits between the engines, which spreads the placement. The cause within the dispatcher is not isolated yet.

## Results

| Run | Core | `clk_core` MHz | `clk_sys` MHz |
|---|---|---|---|
| seed 1 | before the change (`aea16e8`) | 127.94 | 158.18 |
| seed 2 | before the change (`aea16e8`) | 131.23 | 161.63 |
| seed 1 | group fetch, one-cycle choice | 105.40 | 71.91 |
| seed 2 | group fetch, one-cycle choice | 101.22 | 75.04 |
| seed 1 | group fetch, registered heads and stages | 119.65 | 120.66 |
| seed 2 | group fetch, registered heads and stages | 113.46 | 119.27 |

## Utilization

| Resource | Before (`aea16e8`) | Group fetch | Device |
|---|---|---|---|
| TRELLIS_COMB | 15,353 | 16,719 | 83,640 |
| TRELLIS_FF | 7,846 | 8,413 | 83,640 |
| TRELLIS_RAMW | 450 | 501 | 10,455 |
| DP16KD | 60 | 60 | 208 |

The block RAM count is unchanged. Each loader keeps its accumulator and return FIFO, and the group fetch's queue of 32 fetches is in distributed RAM.

## Not met or not checked

Neither clock meets its target. `clk_sys` was met by the core before the change and is not met now, and `clk_core` is further from 167 MHz than the 135 MHz of `runs/core-ooc-1`. Only two seeds were run for each version, and hold was not reported by this nextpnr.
