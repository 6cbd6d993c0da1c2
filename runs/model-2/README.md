# Memory protocol models pass

`make model` ran the two models at four sizes. Every run finished and found no error.

```
PASS frame_buffers: 14423440 states, 62104147 rules fired in 104s. (wall 104 s)
PASS frame_loaders: 1880580 states, 7436433 rules fired in 14s. (wall 14 s)
PASS sdram_cl2: 5901387 states, 14567091 rules fired in 85s. (wall 85 s)
PASS sdram_cl3: 6650311 states, 16618447 rules fired in 95s. (wall 95 s)
```

| Run | Model | Size | States | Rules fired | Time |
|---|---|---|---|---|---|
| frame_buffers | frame_slots.m | 2 slots, 3 buffers, 4 frames, 1 loader, 1 row | 14,423,440 | 62,104,147 | 104 s |
| frame_loaders | frame_slots.m | 2 slots, 3 buffers, 3 frames, 2 loaders, 1 row | 1,880,580 | 7,436,433 | 14 s |
| sdram_cl2 | sdram_pipeline.m | 2 banks, 2 rows, 2 columns, CAS latency 2 | 5,901,387 | 14,567,091 | 85 s |
| sdram_cl3 | sdram_pipeline.m | the same with CAS latency 3 | 6,650,311 | 16,618,447 | 95 s |

The end of each verifier's own output reads the same way, for example `frame_buffers`:

```
Status:

	No error found.

State Space Explored:

	14423440 states, 62104147 rules fired in 104s.
```

A second run of `make model` after the last edits (comment labels only) gave the same state counts in 93 s, 12 s, 75 s and 84 s.

The verifiers were built with `rumur --deadlock-detection stuck --threads 2` and `cc -O2 -mcx16`, and run on two threads.

Larger sizes did not finish within 300 s and were cut: 3 slots with 4 buffers and 4 frames, 4 or 5 frames with 2 loaders, and 2 rows per frame with 2 loaders (28,372,892 states in 246 s, too close to the limit). An early version of the SDRAM model that kept an age per command and a liveness property did not finish either. Its ages were replaced by one stall counter, which bounds the cycles without a READ or WRITE while a command waits, and its liveness property by the stuck-state check, because the frame model's state graph has no cycle other than its final state.

The first SDRAM model let a WRITE follow a READ after `CAS_LATENCY + 1` cycles. The I/O timing budget in `doc/sdram.rst` showed that the part can still drive DQ in that cycle, so the rule and the model were changed to `CAS_LATENCY + 2` before the runs above. Under the old rule the model passed with 5,414,187 states.
