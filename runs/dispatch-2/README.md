# Dispatch 2: dropped frames leave the frame table

The strip dispatcher (`rtl/core/strip_dispatcher.sv`) now keeps the headers of ended drops in a queue of 16 behind its four-entry frame table. These runs compare it with the dispatcher before the change (`2f41710`). The change is `501f591`, with the registered flags of `58598be`. The figures below are from `58598be` unless a row says otherwise.

You can repeat them with these commands, on each commit:

```
make -C tests/unit/core
rtl/core/ooc/run.sh detector_core SEED static
rtl/core/ooc/run.sh detector_core 1 static floorplan
rtl/core/ooc/run.sh strip_dispatcher SEED static
flow/path_report.py build/core/ooc/TOP-static-SEED/routed.json build/core/ooc/TOP-static-SEED/report.json --top 40000
```

## Cause and fix

Frames end in frame order, and the frame table held four entries. With one frame in evaluation and three ended drops waiting behind it, a `FRAME_START` found the table full, so the dispatcher took no further message. The `FRAME_DROP` of the next frames then waited in the message FIFO, and their slots came free only when the first frame ended. The new `drop_burst` test shows it on the old dispatcher:

```
FAIL drop_burst: slots of dropped frames released later than 625 cycles after the drop: 44 after 138233 cycles, 45 after 136514 cycles
```

An ended drop that is the youngest entry, with an older entry in the table, now moves its header (frame and set numbers, threshold, `ABORTED`, reason, `LONG`) into the queue and gives back its entry and hit list. The older entry counts the drops that follow it. Emission publishes an entry, then the drops that follow it, then frees the entry. New frames wait while the youngest entry is a drop that has not yet left the table, which lasts until its ending. The second entry is not evaluated while drops follow the first, because it takes their list. A full queue leaves further drops in the table as before.

The first version made the action choice decode the held message and choose among seven actions. Placed in the core, the dispatcher's worst paths came out 0.3 to 0.6 ns longer on seeds 1 and 2. These were the unchanged ending search and deadline cut, and the new choice of a collapse. The held message's new-entry decode is now registered as the message is taken, and the publish choice is one flag (both in `501f591`). The zero test of each window count and each entry's drop flags are flip-flops as well (`58598be`).

## Results

`make -C tests/unit/core` passes with lint, 15 of 15 core tests twice (zero and random start values) and 3 of 3 loader tests twice. On `2f41710` with the new test, 14 of 15 pass and `drop_burst` fails as above. With the new dispatcher every dropped slot comes free 26 cycles after its drop, and the headers of frames 41 to 50 follow frame 40 in order with their own fields:

```
end 150273 0 40 40 0 0 1 0 0 0
end 150281 1 41 41 -100 0 0 0 1 0
end 150297 1 43 202 0 0 0 0 3 0
end 150353 1 50 209 0 0 0 0 1 1
end 209697 1 51 51 -2000 0 1 0 0 0
```

The test fails with `frame 51: 2 hits, expected 754` in a copy whose second entry is evaluated while drops follow the first. With 20 drops behind one frame, 19 slots came free after 26 cycles and the 20th after 112,311 cycles, when the frame ended. This is the bound in the specification. The end records of the other tests carry the same fields as before, apart from the hit list of frame 22 in `drop_without_slot` (0 before, 1 now), because the drop before it no longer keeps a list. Four top-level scenarios (`smoke`, `drop_tail`, `drop_last_line`, `publish_then_drop`) pass on `501f591`.

Detector core out of context, static placer, `clk_core` / `clk_sys` in MHz (targets 167 and 133):

| Seed | Before (`2f41710`) | After |
|---|---|---|
| 1 | 153.96 / 174.46 | 144.80 / 164.58 |
| 2 | 152.84 / 168.52 | 150.15 / 154.44 |
| 3 | 153.37 / 178.22 | 151.58 / 177.59 |
| 1, floorplan | 144.70 / 167.36 | 146.24 / 169.92 |

The core's worst `clk_core` paths lie in the loaders and engines in every run, before and after. The first version, before the new-entry register, gave 149.66 and 153.44 on seeds 1 and 2, and `501f591` gave 137.67 and 131.65, on engine paths that neither changed. The core moves this much between steps that change a few registers (`runs/core-ooc-5`).

The dispatcher's worst `clk_core` path in the same runs (slack at 167 MHz):

| Seed | Before | After |
|---|---|---|
| 1 | +0.269 ns, `entry_remaining` to `ending_cut` (6 levels, 1.48 ns logic, 4.24 ns routing) | -0.306 ns, `message_target` to `entry_expiry` (6, 2.10, 4.19) |
| 2 | +0.190 ns, `assign_entry` to `start_group_left` (6, 1.63, 4.17) | -0.199 ns, between two registers that synthesis named after `start_last` (6, 1.49, 4.70) |
| 3 | -0.527 ns, `entry_remaining` to `ending_cut` (7, 1.60, 4.91) | -0.238 ns, from a `start_last` register into a flag of the ending search (6, 1.49, 4.74) |
| 1, floorplan | -0.002 ns, `message_target` to `entry_expiry` (5, 1.82, 4.17) | -0.058 ns, from a `start_last` register to the enable of `ending_entry` (7, 1.61, 4.43) |

The worst of the four runs improved from 6.52 to 6.29 ns, but three of the four are longer, by 0.06 to 0.58 ns. The logic depth of these paths did not grow, and their routing did. The header queue's own paths (the collapse choice from `youngest`, the header reads) reach -0.207 ns at worst (seed 1). Placed alone, the dispatcher reaches:

| Seed | Before | After |
|---|---|---|
| 1 | 171.67 | 182.05 |
| 2 | 177.21 | 171.61 |
| 3 | 168.49 | 178.54 |

Its worst paths alone are the ending search and the deadline cut before, and the strip lookup, the deadline cut and the split search after.

Dispatcher alone after synthesis: 1,191 LUT4, 120 CCU2C, 28 DPR16X4 and 971 flip-flops before, and 1,414, 132, 63 and 1,169 after. That is 1,543 and 1,930 LUT equivalents (a CCU2C counted as two and a DPR16X4 as four), 387 more per camera. The queue takes 18 DPR16X4, and the second reads of the frame numbers and threshold at the youngest entry take 17.

Not run: the complete design's place and route, the other top-level scenarios, the netlist smoke test and coverage. The records unit may still take a hit of a newer frame into a list before it takes the end of frame of that list, when it is busy with the other list (`insert_valid` in `rtl/records/records.sv` does not look at a held end). This holds for the old and the new dispatcher alike, and no test covers it.
