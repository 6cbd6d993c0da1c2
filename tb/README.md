# Top-level testbench

The testbench drives `detector_top` through its pins only. Two camera models send RGB565 frames on their own drifting pixel clocks, two SDRAM models hold the pyramid and check every timing rule of the part, an SPI host loads the model and reads the record sets, and a checker watches the monitor timing. A Python runner generates the inputs of each scenario, runs the simulation, and compares every record set that the host read with the record set of the bit-exact model (`python3 -m model.run`), byte for byte.

## Running it

You run every scenario on 160x120 frames with:

    tests/top/run

The script first builds and runs the self-tests of the models, then the scenarios at `FRAME_WIDTH` by `FRAME_HEIGHT` (160x120 unless the environment says otherwise). It prints one `PASS` or `FAIL` line per scenario with the reasons, and ends with `N passed, M failed`. It exits non-zero if any scenario fails or cannot run. The test command of the repository runs it at 160x120, where every scenario but `monitor` runs, and at 320x240, where `smoke`, `monitor` and `drift` run. Larger frames take four times as long, and the monitor picture needs two monitor frames (33 ms) of simulated time.

The targets of `tb/Makefile` are:

| Target | What it runs |
|---|---|
| `make -C tb selftest` | the four model self-tests, each with planted faults |
| `make -C tb top` | every scenario but `monitor` at 160x120 |
| `make -C tb top-320` | `smoke`, `monitor` and `drift` at 320x240 |
| `make -C tb full` | smoke, monitor, drift and band-read at 640x480 with the nominal camera blanking and the 2,048-tree `uniform-figures` case, outside CI |
| `make -C tests/gate primitives` | the block RAM and multiplier models of the netlist against RTL |
| `make -C tests/gate four-state` | the four-state run in Icarus, and the same run with a planted unknown |
| `make -C tests/gate gate-smoke` | the smoke scenario on the synthesized 160x120 netlist, in `build/tb/gate_160x120/` |

You can run single scenarios with `python3 tests/top/run_top.py --tests smoke,hold`. Each scenario leaves its inputs, `sim.log` and `events.txt` in `build/tb/<W>x<H>/<scenario>/`.

## Scenarios

| Scenario | What it does and checks |
|---|---|
| `smoke` | one frame per camera, records bit-exact |
| `monitor` | one frame of camera 0, then one whole monitor frame compared pixel for pixel with the frame and its boxes |
| `drift` | three frames per camera at once, with both pixel clocks drifting |
| `malformed` | a frame of H-1 lines, one of H+1 lines and one with a line of 2W-2 bytes, each followed by a normal frame, with `DROP0` and `LONG0` checked and the `LONG` flag expected in the next header |
| `unplug` | camera 1 loses its clock mid-frame while camera 0 carries on, and resumes after the replug with `LOST1` set and its frame numbers continuing (`FRAME_COUNT1` reads 2) |
| `commit` | a second configuration is committed in the middle of a frame, which must still show the first set number |
| `model_refused` | model writes with `DETECT_EN` set and during an evaluation must set `MODEL_ERR` and `HOST_ERR`, and later frames must match the old model |
| `descriptor_range` | nine descriptors with one field out of range each, and a partial descriptor, must change nothing |
| `resets` | `RESET_CAM0`, `RESET_CAM1`, `RESET_CORE` and `RESET_PIX` in mid-traffic, with accesses to the domain until the sequence ends and one at once after it, then bit-exact frames |
| `hold` | a header read holds a set while the next frame is published, and the rest of the held set must not change |
| `bandread` | one frame per camera, reporting fetched pyramid words over written pyramid words for each SDRAM |
| `boundary` | a set with every factor 0 is committed during a frame, and the next frame starts one line after its last line, so the last rows of the first frame are resampled and written after the second has started, and both frames must be bit-exact with their own sets |
| `blanking` | three frames of camera 0 with the nominal blanking, then three with the shortest, a 384-tree model that no frame finishes and `DEADLINE` at 65,535, so the period ends every evaluation; every set must be read within its frame's period of its last line, and match the model apart from the unfinished count |
| `detect_enable` | a frame completed with `DETECT_EN` clear must end aborted with every window unfinished and no record, after which `MODEL_IDLE` must be set; a frame during which `DETECT_EN` is set must be evaluated whole, and one during which it is cleared must end aborted |
| `drop_tail` | a frame whose VSYNC comes one line after the previous frame's last line is dropped 32 PCLK later, while the previous frame's last rows are still resampled and written; the previous frame's pyramid in slot 0 must equal the model's cell for cell, and the next frame must be bit-exact |
| `reset_before_pixels` | with 16 PCLK between lines and VSYNC one line after the last HREF, a core reset begins 0.5 us after a VSYNC, while the previous frame's last rows are still written, and later one begins 100 us after a VSYNC, once they are written, both after the frame's `FRAME_START` and before its first pixel, as the testbench confirms at camera 0's chain; the frames that a reset hits must be published as aborted in frame order, and the frame after each reset must fill its own slot exactly and be bit-exact, while every pyramid write must land in a plane row of its slot, no other slot may be written once the newest frame writes its own, and no band read may come before its row is written |
| `drop_last_line` | with the blanking of `reset_before_pixels`, three frames whose 120th line carries 2W + 1 or 2W + 40 bytes, with VSYNC one or two lines later, must be published as `DROP_LINE` with no record, and the normal frame after each must fill its own slot exactly and be bit-exact, with the pyramid port watched as in `reset_before_pixels` |
| `first_cycle` | an access in the first cycle after each reset ends: camera 0's next frame starts at the first PCLK edge out of `RESET_CAM0`, a `FRAME_COUNT1` read is decided in the first `clk_sys` cycle after camera 1's clock-loss reset, camera 0's frame message is taken in the first cycle after `RESET_CORE`, and `RESET_PIX` ends in the cycle where the monitor asks for its next frame, whose image must show the newest frame with its boxes |
| `display_switch` | camera 0, which `DISPLAY` shows, loses its clock, `DISPLAY` is switched to camera 1, and the monitor's next frame must show camera 1's newest frame with its boxes, pixel for pixel |
| `publish_then_drop` | frame 0's set (12 trees, about 20 hits) is published during frame 1's capture, and camera 0 loses its clock at that interrupt for 200 us, so frame 1's `DROP_LOST` header follows about 2 us later; the host answers 50 us after the interrupt by the interface's read procedure, repeated while `READY0` is set, and must read frame 0's set bit-exact and then frame 1's header; a core reset then comes with frame 2 in evaluation (128 trees) and frame 3 in capture, checked through frame control's slot states, and both aborted headers must be read the same way, oldest first |
| `deadline_edge` | six frames with 24 never-rejecting trees, a threshold of -2^26 and `DEADLINE` at 200 us; the core's window completions and frame ends are followed through its hierarchy, every header must keep hits plus unfinished windows within 1,505, and the records must match the model over the windows that the engines reported before the frame's stop reached them; the scenario fails if no window completed in that cycle or the two after it, before the engines stop, because the alignment is not placed but found in the frames' own schedule |
| `drop_burst_records` | camera 0 runs at 24 MHz with 336 PCLK a line; 800 never-rejecting trees, every finished window a hit and `DEADLINE` at 3,000 us keep frame 0 in evaluation until 3 ms after its last line, and an 8-tree set is committed for the frames after it; frame 1's VSYNC comes 3.8 ms after frame 0's, so no deadline cut comes forward, and frames 1 to 7 carry no line, their VSYNC edges one line (14 us) apart; a normal frame follows once frame 0 has ended; `IRQ_ENABLE` holds `READY0` alone and the host answers 20 to 80 us after each interrupt by the read procedure; frame 0's set must be the first one read and match the model over the windows that the engines reported, and the last frame must be bit-exact; the plusarg `+lineless=N` sends N frames without a line instead of seven |
| `drop_burst_light` | the same with 20 never-rejecting trees, which evaluate frame 0 for about 500 us after its last line, frame 1's VSYNC one line after that line, seven frames without a line two lines apart, and the host answering every interrupt at once; frame 0's set must be the first one read and be bit-exact |
| `read_past_window` | camera 1 alone is enabled and publishes frame 0 (12 trees, about 20 hits) during frame 1's capture; at that interrupt the host reads 0x17F0 to 0x17FF, which must read as zero, camera 1 then loses its clock for 200 us, and the host answers 50 us after the interrupt by the read procedure, which must return frame 0's set bit-exact and then frame 1's `DROP_LOST` header |
| `short_frames_slot` | frame 0 and the 8-tree set as in `drop_burst_records`, then six frames without a line one line apart from 3.8 ms after frame 0's VSYNC, and a normal frame 7 whose VSYNC comes about 1.9 ms after frame 0's last line, while frame 0 still holds its slot; frame 7 must be bit-exact and its slot must hold its pyramid cell for cell, or it must be dropped with its header alone, and no pyramid write may land outside the writer's grants (below) |
| `short_frames_light` | the same with the frames of `drop_burst_light`, the normal frame 8 following the seventh frame without a line by two lines |
| `drop_flood` | frame 0 and the 8-tree set as in `drop_burst_records`, then 50 frames without a line from 3.8 ms after frame 0's VSYNC, their VSYNC edges one line apart and each high for half a line, so that the drops outnumber what the core's header queue and table hold while frame 0 is evaluated; two normal frames follow with 280 us from last HREF to first HREF, and the host answers every interrupt by the read procedure as in `drop_burst_records`; frame 0's set must be the first one read and match the model over the windows that the engines reported, every header read must come later in frame order than the one before, the first normal frame must be bit-exact with its own slot matching the model cell for cell, or be dropped with `DROP_SHORT` and its header alone, and the second must be bit-exact with its slot matching; every frame started must reach the core as below; the plusarg `+lineless=N` sends N frames without a line instead of 50 |

The cameras send frames with 64 PCLK between lines, one line of VSYNC, and 280 us from the last HREF of a frame to the first HREF of the next, just above the specification's minimum of 261 us even with a clock 2% fast, so that short frames simulate quickly. Every scenario also fails on any SDRAM timing violation, any monitor timing error, a capture FIFO overflow, an SDRAM that was never initialized, a monitor that never drew a line, a time-out, or a simulation that stops before its end. The SPI host runs at 10 MHz and samples MISO 5 ns before each rising edge of SCLK, with SCLK high for 40% of the period in half of the scenarios and 60% in the others.

Every scenario on the RTL also follows each camera's pyramid writer against its starts. A pyramid write must land in the slot of the writer's last start, before that frame is aborted and before every plane row of it has been written, and the first write after a start must lie in row 0 of level 0. A frame that writes cells before it has a slot breaks the first two rules. The scenarios that send frames without a line mark those frames' headers as ones that may be missing, because a publication that finds six sets unread may lose a set without records.

Every scenario on the RTL also follows each camera's frame messages at the port of its detector core against the capture's frame starts. Every frame started must reach the core once and in frame order, by its `FRAME_START` or by a `FRAME_DROP` without a slot. A `FRAME_START` must find its slot free and no other frame in capture, `FRAME_COMPLETE` and a `FRAME_DROP` with a slot must end the frame in capture on that slot, an `ABORT` must not hit a draining slot, and `SLOT_FREE` must not come for a free slot or a slot in capture. A core reset makes the slots unknown until their next `FRAME_START`, lets a frame whose message the reset emptied from frame control's queue go unannounced, and takes each `FRAME_START` followed at once by an `ABORT` of its slot as the announcement of a lost frame. The same watch fails as soon as frame control pushes a message into its full queue, half a cycle before frame control's own check stops the run. `drop_flood` also fails if any frame started is still unannounced at its end. The runner reports every `%Fatal` and `%Error` line of the simulator's log.

## Models

| File | Model |
|---|---|
| `models/camera_model.sv` | camera with a PCLK drifting sinusoidally by up to 2% around 24 MHz, frames from `$readmemh` files, any line count, one short line, and `unplug` and `replug` |
| `models/sdram_model.sv` | 4 banks x 4,096 rows x 512 columns x 32 bits, CAS latency 2, bursts of 1, 2, 4, 8 and full page, auto precharge, byte masks and fetched-word counts |
| `models/spi_host.sv` | SPI mode 0 host with a set SCLK period and duty cycle |
| `models/monitor_checker.sv` | 800x521 timing with the specification's porches and syncs, black outside the image, and the capture of one frame |
| `primitives/ecp5_models.sv` | `EHXPLLL`, `ODDRX1F`, the I/O registers, `BB` and `MULT18X18D` with its input and output registers on `CLK0` |

The SDRAM model checks tRCD, tRP, tRAS minimum and maximum, tRC, tRRD, tWR, tRFC, tMRD, the initialization sequence, the bank state of every command, bus contention at a WRITE, and the refresh rate. The refresh check allows at most 8 refreshes to be owed against one per 15.625 us since initialization, because a short run cannot observe the full 64 ms window. The input setup and hold times (1.5 ns and 0.8 ns) and the read data timing (tAC 6.0 ns, tOH 2.5 ns) are the assumed figures of a -6 part in `doc/sdram.rst`, since the specification does not give them. Between tOH and tAC the model drives inverted data, so a controller that samples there reads wrong words. The simulation has no wire delays, so the model delays its read data by the round trip from the FPGA's clock pin through the part and back, 3.0 ns in half of the scenarios and 6.1 ns in the others, the two ends of the SDRAM timing budget. Commands and write data need no such delay, because the budget gives them the same delay as the SDRAM clock.

The monitor checker samples a quarter of a pixel period after each rising edge of `mon_pclk`, so it does not check which edge a monitor would use.

## Netlist runs

Yosys's ECP5 cell library holds no behaviour for `DP16KD` and none at all for `MULT18X18D`, `EHXPLLL` and `ODDRX1F`. The netlist runs therefore take `cells_sim.v` from `yosys-config --datdir` at run time without its empty `DP16KD`, add `tests/gate/ecp5_gate_models.sv` for the block RAM and the multiplier, and take the PLL and output DDR models from `tb/primitives/ecp5_models.sv`. The `primitives` target checks the block RAM model at every width, with initial contents and writes, and the multiplier, against the same memories in RTL.

The four-state run elaborates the RTL in Yosys without mapping it (`proc`), so every register starts unknown, and simulates it in Icarus with the board inputs idle and two SPI reads. It fails if any camera reset or power-down, `spi_miso`, `spi_irq_n`, monitor sync, `mon_de`, `mon_pclk`, or SDRAM `cke`, `cs_n`, `ras_n`, `cas_n` or `we_n` is unknown or floating from 2 us after the reset is released to 300 us. The SDRAM data pins are pulled low, because a floating bus would make every captured read unknown.

## Limits

An SPI access needs 24 SCLK periods of command and address after the `CONTROL` write that requests a reset, while a requested sequence ends within about a microsecond, so no host access can be decided in the first `clk_sys` cycle after a requested reset. The `resets` scenario therefore starts its accesses as soon as the `CONTROL` write ends, repeats them until the reset bit reads 0, and accesses once more at once. The `first_cycle` scenario decides its host read in the first cycle after a camera's clock-loss reset instead, whose sequence lasts until the clock has been present for 100 us. The SPI host stops with SCLK low before the 24th rising edge and lets it rise one cycle before the port's reset flag falls, so that the port detects it, two synchronizer stages later, in the first cycle after the release. The first cycle after each requested reset is reached at the domain's other port: the camera pins, the frame messages of the core and the monitor's frame request. The delays from a domain's own reset release to the end of its sequence are measured on a first reset of each domain in the same run.

The `first_cycle`, `drop_tail`, `reset_before_pixels`, `drop_last_line`, `publish_then_drop`, `deadline_edge`, `drop_burst_records`, `drop_burst_light`, `short_frames_slot`, `short_frames_light` and `drop_flood` scenarios read internal signals of the RTL to place their accesses and to check where they land (the domain resets, the host port's decision cycle, the monitor raster, the frame messages, the outstanding rows and message queue of frame control, the detector core's window reports, the pyramid writer's starts and aborts, and the pixel, memory and message ports of camera 0's chain), so they fail on a netlist.

A frame during which `DETECT_EN` is cleared ends aborted with the records of the windows evaluated before the clear. The model does not predict them, so only its `ABORTED` flag is checked.

The expected records of a frame follow these readings of the specification. A camera's frame number restarts at 0 after `RESET_CAMn` and continues across a clock loss. A dropped frame's header carries the configuration set that the frame copied at its start. A frame whose capture had begun when the core was reset must end with `ABORTED`. Only the header and the `record count` records of a set are compared, because the bytes after them are not part of the set.
