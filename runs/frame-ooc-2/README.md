# Frame control out of context 2: registered message output

This run times frame control alone with `runs/frame-ooc-1/ooc.sh SEED`, which synthesizes `frame_control` and places and routes it out of context on the LFE5U-85F at speed grade 8 with a 133 MHz clock. The design is commit `24c0916` with the assertion fix of the next commit, which changes no logic.

## Cause

In runs 21 and 22 of the complete design, one of the worst `clk_sys` paths starts at frame control's message queue in distributed RAM. It runs through the choice of `message_valid` (queue count, announcements of lost frames, pending rows, slot ownership, detection enable and core reset) and the multiplexer between announcement, queue head and `ROWS`, then across the die into the core's registered message port, whose stage takes `write_valid && write_ready` in the same cycle.

```
clk_sys  -1.446 ns  cameras[0].chain.control.queue (distributed RAM) -> 2 LUTs -> core.u_message_fifo.g_registered_write.take
```

## Fix

Messages are chosen as before and loaded into an output register with a spare entry behind it, so `message_valid` and `message` are flops and the core's port adds its own single gate. The load waits only on the spare, never on the core's ready. The valid register takes the sequencer's busy flag, a cycle ahead of the chain's registered copy, so it is low exactly while frame control sees the core in reset and high in the first cycle after it. A core reset empties the register with the queue. An announcement of a lost frame is loaded only into an empty register and stepped when the core takes it, so one dropped by a second reset is announced again. `ROWS` carries the count of the cycle in which it is loaded. The queue pops a cycle earlier than before, so its four-entry bound still holds.

## Results

| `frame_control`, `clk` at 133 MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| before, `runs/frame-ooc-1` final source | 146.07 | 166.36 | 157.70 | 156.03 |
| registered message output | 150.63 | 146.63 | 158.93 | 156.86 |

Every seed meets 133 MHz, the worst by 10.2%. Seed 2 falls by 19.7 MHz. Its worst path, like seed 4's, now ends at the clock enable of the spare entry (115 flops), which the load drives:

```
seed 2:
Info:      setup  0.00  6.82 Source spare_message_TRELLIS_FF_Q_105.CE
Info: 1.31 ns logic, 5.51 ns routing
seed 3:
Info:      setup  0.00  6.29 Source message_TRELLIS_FF_Q_49.M
Info: 1.50 ns logic, 4.79 ns routing
```

Synthesis gives 1,980 LUT4, 1,006 flip-flops and 29 distributed RAM cells, against 2,282 LUT4 and 773 flip-flops in `runs/frame-ooc-1`. That run's commit also lacks later changes to frame control, so the change in LUTs is not due to the stage alone. The extra flip-flops are mostly the two message registers.

The four frame control testbenches pass (`tests/frame_control/run`), among them the new `stage_tb`. The core's unit tests pass (13 and 13 with random initial values, loader 3 and 3), and so do the 19 scenarios of the top-level testbench at 160x120 (`tests/top/run_top.py --geometry 160x120 --parallel 4`, on `24c0916`), `first_cycle` included.

## Not checked

The ports are unconstrained out of context, so the path from the message registers into the core and the busy flag's new path from the sequencer into the valid register were not timed. The complete design was not placed and routed. The core was not timed again out of context, because its RTL did not change (`runs/core-ooc-7`). The 320x240 scenarios were not run.
