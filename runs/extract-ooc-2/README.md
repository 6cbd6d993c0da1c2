# Channel extraction out of context 2: decision prepared a cycle ahead, squares registered

This run follows `clk_sys` failures of camera 0's extraction in place and route 23 (`654bb87`) into the unit. Each step was timed out of context with `tests/unit/extract/ooc_extract.sh build/extract/ooc SEED` (133 MHz, seeds 1 to 4), and two steps were placed and routed in the complete design on seed 3 (`make pnr SEED=3 ROUTE_THREADS=2`).

## Cause

The complete design at `2f41710`, whose RTL is that of run 23, was placed and routed again on seeds 1 to 4 and gave the figures of run 23 exactly. On seed 3, `flow/path_report.py --group-paths 1` lists 68 failing `clk_sys` endpoints inside camera 0's extraction, in three families:

| Family | Endpoints | Worst slack | Path |
|---|---|---|---|
| Issue decision | 37 | -1.376 ns | level flags through can-issue, choice, credit and issue into the enables of the level counters, 10 levels |
| Gradient squares | 23 | -1.263 ns | phase copy, channel multiplexer and multiplier into the squares, then into the best-channel registers |
| Phase fanout | 8 | -1.194 ns | the phase counter into the gradient slices' and bin operands' copies, 10.4 ns of routing over 2 levels |

```
-1.376  10  2.19  9.18  extract.level_active[1]_TRELLIS_FF_Q.Q -> extract.level_active[0]_TRELLIS_FF_Q.CE
-1.263   2  3.77  7.50  extract.gradient.square_at_TRELLIS_FF_Q_1.Q -> extract.gradient.square_y_TRELLIS_FF_Q_3.M
-1.194   2  0.76 10.44  extract.phase_TRELLIS_FF_Q_1.Q -> extract.gradient.g_unit[2].slice_phase_TRELLIS_FF_Q_1.M
```

The decision had gained the abort's frame comparison and the frame counts, but its depth came mostly from forming the choice and the credit in the cycle of the decision. The gradient paths are long because the extraction's multipliers are spread over the device (the squaring multipliers at X62/Y34 and X78/Y10, the channel registers near X36, the CORDIC slices near X90), since the resamplers take most multiplier sites. Seed 2 adds 37 endpoints from the decision into the pixel fork (`pixel_ready`), and seed 1 shows 20 in the extraction.

The group named "capture into frame control" (10 endpoints, -1.120 ns) starts at the event registers in `camera_chain` (`control_frame_drop`, `rtl/top/camera_chain.sv:149`, which nextpnr names after capture's net) and runs through 9 levels of frame control's event handling into its registered queue message (`queue_message`). The events are already registered beside frame control (X20/Y38, with the logic they feed between X18 and X23, Y27 and Y38), so the depth lies in `frame_control`, not at capture's output.

## Fix

- Decision (`880e41e`, `bb87a6e`). Every input of the decision except the sampled pixel changes only at a decision, an abort or a reset, so the choice, the whole operation, the credit, the chosen level's flags and each level's open or close are registered in the cycle before the decision. Only the level 0 pixel check is left in the decision cycle, and `issue` has seven inputs. A decision that follows an abort or a reset by one cycle is skipped. The abort's comparison of the opened pixel's frame with the start count is made a cycle early, and a copy of the opened frame's live state replaces the select of `dead[frame_parity]`.
- Gradient (`724b076`). The selected channel's operands, its squares and its energy are registered, so a channel is compared three cycles after it is selected, and the CORDIC and root slices start in phase 2 instead of phase 0. The unit's outputs keep their timing.
- Phase. The gradient unit and the bin operand multiplexer take dedicated copies of the phase, equal to it in every cycle.

Capture and `camera_chain` are not changed. A further event register would delay frame control's view of the events without shortening its logic, and it would take the one cycle by which `pipeline_start` now reaches the extraction before the frame's first pixel can be taken (start in cycle c+3 against the first take in c+4, counted from the cycle in which capture takes the start event).

## Results

Out of context, `channel_extract` at 640x480, 133 MHz:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | Flip-flops |
|---|---|---|---|---|---|---|
| `2f41710` (before) | 143.91 | 150.81 | 137.46 | 147.17 | 5,405 | 3,596 |
| `880e41e` (decision) | 147.62 | 144.07 | 141.76 | 145.45 | 5,386 | 3,659 |
| `724b076` (squares, phase copies) | 163.61 | 156.30 | 157.95 | 153.78 | 5,392 | 3,717 |
| `bb87a6e` (decision flags) | 156.25 | 161.84 | 153.33 | 158.93 | 5,396 | 3,718 |

LUT4 is nextpnr's `TRELLIS_COMB` count. Multipliers (8) and EBR (16) are unchanged. The worst decision path of seed 1 falls from 7 levels and 1.19 ns of slack (`row_first[2]` into the enable of `level_active[0]`) to 4 levels and 2.50 ns (`input_waiting` into `level_row[1]`). The worst path of every seed is now inside the gradient unit, from a CORDIC slice's load flag into its next step or from the angle sum into `theta_held`.

Complete design, seed 3:

| Commit | `clk_sys` (MHz) | Failing `clk_sys` endpoints | In camera 0's extraction | `clk_core` (MHz) |
|---|---|---|---|---|
| `2f41710` (run 23) | 87.90 | 101 | 68 | 97.90 |
| `880e41e` | 97.00 | 10 | 0 | 95.83 |
| `bb87a6e` | 94.64 | 20 | 0 | 110.01 |

Neither run has a failing endpoint in an extraction or in the group from capture's events into frame control. Both report no hold violation, and all 24 listed crossings are within their bounds. What fails on `880e41e` is frame control alone, and on `bb87a6e` frame control and camera 0's pyramid writer into the cell fork:

```
880e41e:  8  -0.309  cameras[1].chain.control -> host
          2  -0.009  cameras[0].chain.control -> cameras[0].chain.control
bb87a6e:  9  -0.282  cameras[1].chain -> cameras[1].chain.control
          6  -0.534  cameras[1].chain.control -> cameras[1].chain.control
          3  -0.566  cameras[0].chain.pyramid -> cameras[0].chain.cell_fork
          2  -0.052  host -> host
```

The last commit is 2.4 MHz slower than `880e41e` on `clk_sys`, although no path of the extraction fails in either run, and `clk_core` moved from 97.90 to 95.83 and then 110.01 MHz with no change to the core's RTL. Both are placement spread of a single seed. The new worst `clk_sys` path runs from the pyramid writer's `s_go` through its ready (`s_load`, 3 levels) into the cell fork's state and its reset, which takes `pyramid_abort` (-0.566 ns, 8.0 ns of routing). Branch buffers in the cell fork, as the pixel fork has, would cut that path at the cost of 404 flip-flops per camera and a cycle on each cell. That was not built or run.

## Tests

`tests/unit/extract/run_tests.sh` gives 1,015,265 passed, 0 failed on `2f41710` and `880e41e`, and 1,040,378 passed, 0 failed on `945af08`, `724b076` and `bb87a6e`, which add one run. The frame testbench now makes each decision again from the unit's state in its own cycle and counts any difference as a failure. A copy of the unit whose prepared ready ignored an abort passed all 25,113 cells of the new run (`+abort_frame=0 +abort_pixel=19200 +abort_delay=1502 +seed=14`, an abort in the cycle before a decision during the border rows) but failed the decision check at cycle 106,654. The gradient testbench passes its 321,121 vectors with the new schedule. `tests/unit/capture/run.sh` passes 15 of 15 on `2f41710` and on `724b076`, and capture's RTL is unchanged.

## Frame control

The two frame control groups of camera 0 in run 23, and the frame control groups left in the two new runs, lie in `rtl/frame/frame_control.sv`, which this run does not change:

- Events into the queue message. `frame_drop` or `frame_complete` selects, through `writer_state`, `core_reset_begins`, `frame_start`, the slot search and `detect_enable`, among several `make_message` results that load `queue_message`. The fix would be to form the three end-of-frame messages (complete, drop, abort with detection disabled) every cycle from the capture state into registers, so that the event only chooses among them.
- Queue pointers. The output stage's `stage_load`, placed near the message register, feeds `queue_pop` and so the queue's head and count, far from it. The fix would be to give the queue its own copy of the load condition, formed from registered flags.

## Not checked

Four scenarios of the top-level testbench pass at 160x120 on `bb87a6e` (`tests/top/run_top.py --tests smoke,drop_tail,drop_last_line,reset_before_pixels`). The other scenarios, seeds 1, 2 and 4 of the complete design on the new RTL, the full-length runs and the 640x480 frame runs of the unit tests (`run_tests.sh full`) were not run. Hold is not analysed out of context.
