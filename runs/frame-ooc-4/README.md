# Frame control out of context 4: event hold, 16-entry queue and the message formed after its push

This run times frame control alone with `runs/frame-ooc-1/ooc.sh SEED` on seeds 1 to 4 against 133 MHz (LFE5U-85F, grade 8), at three steps of the repair of lost frame messages, and checks the last step against the one before it with a miter.

## Cause

After about 19 frames without a line behind a frame in evaluation the core stopped taking frame messages, and frame control's four-entry queue overflowed on the next `VSYNC` edges. The repair holds capture's next event while the queue is not empty (`d272dd7`, eight entries), registers that ready in capture and gives the queue 16 entries (`b7330ba`), which map to the same distributed RAM. The last step (`2488e96`) takes the message fields out of the event decode: the push registers only the kind, slot, drop reason and whether the frame's number goes with it, and the queued message is formed a cycle later from the frame's registers. In place and route 24 the decode into the message register was the worst `clk_sys` path (-1.13 ns).

## Results

| Frame control, `clk` at 133 MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `d272dd7`, eight entries | 159.87 | 158.15 | 151.31 | 153.54 |
| `b7330ba`, 16 entries, ready registered in capture | 144.03 | 139.76 | 158.88 | 140.11 |
| `2488e96`, message formed after the push | 151.84 | 149.50 | 155.21 | 151.65 |
| `33f042d` (the same change on eight entries, not kept) | 167.03 | 163.61 | 150.31 | 152.04 |
| `16a0a83`, newest-image search registered, spare loaded while empty | 141.88 | 134.72 | 145.37 | 148.81 |

Every run meets 133 MHz. The step of `2488e96` uses 2,252 LUTs and 933 flip-flops against 2,404 and 1,012 before it. Its worst paths now end in the output stage, 1.5 to 1.7 ns of logic and 4.9 to 5.2 ns of routing:

```
seed 2: Info: 1.49 ns logic, 5.20 ns routing   (sink message_TRELLIS_FF_Q_*.M)
```

The figures of one step spread by up to 19 MHz over the seeds, and every worst path is mostly routing, so the steps cannot be ranked from these runs. The two changes of `16a0a83` came from the complete design (`runs/top-pnr-25`), where they remove frame control's two worst groups. Alone, its worst path (1.7 ns of logic, 5.7 ns of routing) runs from the pushed slot into the message register, and seed 2 meets 133 MHz by only 1.7 MHz. The queue's depth was set by the bound, not by these figures.

## Miter

`runs/frame-ooc-4/miter.sh b7330ba` builds frame control of `b7330ba` and of the working tree side by side in Verilator, drives both with random events, readies, slot frees and core resets, and compares every output in every cycle. On `2488e96` six seeds of a million cycles each (about 13,000 messages each, every kind among them) show no difference. With the long flag of the formed message tied to 0 it reports 6,138 mismatches on seed 1, so it sees a changed field. The random inputs do not keep to the protocol (events arrive while `event_ready` is low), so the overflow check is compiled out for it.

Not run: the complete design with these steps (that is `runs/top-pnr-25`).
