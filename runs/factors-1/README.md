# Factor memories, registered multipliers and frame control

The 80 power-law factors were held in flip-flops four times (the host port's staging and committed sets and each camera's per-frame copy in frame control) and crossed the chip as 1,280-bit buses. Each resampler lane then picked one factor in eight from the bus, which cost about 942 LUT4 and 148 PFUMX per camera (`runs/area-1`). Every critical path of the resampler also ran through a `MULT18X18D` between two fabric registers, and seed 3 missed 133 MHz:

```
Info:    routing  2.15  2.54 Net lane[1].power[4] (53,13) -> (53,34)
Info:      logic  3.07  5.61 Source lane[1].scaled_full_MULT18X18D_P9.P14
Info:    routing  2.11  7.72 Net lane[1].scaled_full[14] (53,34) -> (52,15)
ERROR: Max frequency for clock 'clk': 129.58 MHz (FAIL at 133.00 MHz)
```

The old resampler read the factors that frame control copied at the next frame start. When `VSYNC` followed the last pixel by a line, the last rows of a frame, which the extraction delivers up to 91 us after that pixel, took the next frame's factors if the host had committed new ones.

## Factors and multipliers

The host port keeps the staging set and two committed sets in distributed RAM, 40 words of two factors each. A commit copies the staging words into the committed set that is not current and makes it current in its first cycle, together with the tree count, thresholds and set number. It waits while a camera still copies the set it would overwrite. At each frame start, frame control keeps the number of the committed set with the rest of the configuration, and the host port copies that set to the camera's resampler, two factors per cycle.

The resampler holds two banks of eight 160-bit words, one word per level with the ten channels' factors, so every lane reads its factor by the job's level from the same word. A set is written into the bank that the current frame does not use, and the frame's first source cell switches to it. Each job carries its bank through the pipeline, so a frame's last rows keep its own set. The source input is held during the 40 write cycles, so a cell cannot switch to a half-written bank.

Every resampler multiplier now uses its `REG_INPUTA_CLK`, `REG_INPUTB_CLK` and `REG_OUTPUT_CLK` registers, which replace the fabric registers before and after it, so the latency is unchanged. `tb/primitives/ecp5_models.sv` gained a cycle-accurate `MULT18X18D` model for these settings, and `flow/ecp5_cells.sv` declares the cell for synthesis. nextpnr accepts the registered cell and times its pins against the clock (clock-to-output 0.58 ns from `P`). It does not time the multiply between the cell's own registers.

## Frame control

A top-level scenario for the frame boundary (`boundary`: a set with every factor 0 committed during a frame, and the next `VSYNC` one line after the last line) failed on the old design and on the new one alike. Frame 0 ended with all 911 windows unfinished, and the SDRAM received 40 words fewer than two frames, one row of level 9. Frame control started the pyramid writer for the next frame while the last resampled rows were still on their way, and the writer counted them as the next frame's. Frame control now starts the writer only after every row of every level of a complete frame has been reported, or after that frame was dropped. With this, the scenario passes bit-exact.

Frame control also missed 133 MHz, and 100 MHz too, on a path through the four-way search for the newest published image, in which each step subtracted 6-bit sequence numbers. It now keeps the order in which slots and buffers were taken or freed as bits, a taken entry becoming younger than all others, and the searches read those bits. Its queue of four frame messages moved from shifted flip-flop entries to distributed RAM with a head pointer.

## Results

Each unit alone, `synth_ecp5` at 640x480:

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 | PFUMX |
|---|---|---|---|---|---|---|---|
| `pyramid_resampler` before | 1,850 | 674 | 66 | 5,765 | 5 | 40 | 301 |
| `pyramid_resampler` after | 916 | 687 | 106 | 4,438 | 5 | 40 | 128 |
| `host_port` before | 1,435 | 56 | 20 | 3,360 | 0 | 0 | 252 |
| `host_port` after | 1,213 | 70 | 64 | 709 | 0 | 0 | 252 |
| `frame_control` before | 2,212 | 51 | 0 | 2,251 | 0 | 0 | 749 |
| `frame_control` after | 1,288 | 27 | 29 | 507 | 0 | 0 | 250 |

The resampler and frame control are used twice. The committed sets first mapped to an EBR, because their read feeds a register, so they carry `ram_style = "distributed"`.

The complete design, synthesized flat at 640x480 with `make synth`:

| `detector_top` | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 | LUT equivalent |
|---|---|---|---|---|---|---|---|
| before (`a227fe7`) | 43,224 | 7,369 | 1,768 | 51,972 | 190 | 102 | 65,034 |
| factors and queue (`447c361`) | 39,823 | 7,391 | 1,950 | 43,178 | 190 | 102 | 62,405 |
| with the frame control changes (`4c9880b`) | 40,119 | 7,518 | 1,950 | 43,141 | 190 | 102 | 62,955 |

The LUT equivalent counts a carry cell as two and a distributed RAM as four, as in `runs/area-1`. The last step added 550 LUT equivalents although frame control alone shrank in it, and the cause was not traced.

Out of context on the LFE5U-85F, grade 8, against 133 MHz:

| `pyramid_resampler` (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Logic cells |
|---|---|---|---|---|---|---|---|---|---|
| before | 146.89 | 148.43 | 129.58 | 147.36 | 149.08 | 147.58 | 137.44 | 155.23 | 4,116 |
| after | 150.35 | 149.14 | 148.06 | 164.07 | 154.66 | 152.53 | 152.16 | 160.38 | 3,464 |

| Unit (MHz) | Seed 1 before | Seed 2 before | Seed 1 after | Seed 2 after | Logic cells before, after |
|---|---|---|---|---|---|
| `host_port` | 139.88 | 143.41 | 179.02 | 168.83 | 1,725, 1,807 |
| `frame_control` | 93.19 | 87.63 | 133.24 | 134.30 | 2,384, 1,558 |

The worst resampler path is now the issue control of stage C, mostly routing:

```
Info:   clk-to-q  0.40  0.40 Source pending_count_TRELLIS_FF_Q.Q
Info:    routing  3.60  6.75 Net issue_any_LUT4_D_1_Z (63,15) -> (53,15)
Info: Max frequency for clock 'clk': 148.06 MHz (PASS at 133.00 MHz)
```

Frame control was not measured out of context before this run. With the heap placer and router2 it had reached only 73.6 MHz. It passes 133 MHz by a fraction of a megahertz, so it has little margin.

## Commands

```
tests/unit/pyramid/ooc pyramid_resampler SEED        # seeds 1 to 8
runs/factors-1/ooc.sh SEED                           # host_port and frame_control, seeds 1 and 2
make synth
```

The "before" figures come from an export of `a227fe7`. The unit tables come from `read_slang --top UNIT <files>; synth_ecp5 -top UNIT; stat`, with the files of `runs/factors-1/ooc.sh` and `tests/unit/pyramid/ooc.tcl`.

## Checks

`make test` passes all 23 checks in 14.8 minutes, the planted faults included (9 caught, 2 listed as equivalent). `make lint` is clean. The unit testbenches pass (`tests/unit/pyramid/run`, 9 cases, `tests/unit/host/run.sh`, 124 checks, `tests/frame_control/run`), and the top-level testbench at 160x120 passes the ten earlier scenarios and `boundary`.

Each new check was seen to fail once:

- The resampler testbench writes each frame's set as soon as the previous frame's last cell has been taken, while that frame's last jobs are still in the pipeline. A resampler with one bank, which behaves like the old design, fails it at frame 0, level 1, cell (66, 50).
- The host testbench asks for a camera copy just before a commit that targets the same set. With the commit's wait removed, the check of the copied set failed.
- The frame control testbench starts a frame before the last rows of the previous one are reported. Without the new wait, the writer started early and the last rows went to the wrong slot.
- The `boundary` scenario failed on the old design as described above.

The queue and order-bit changes were compared with the previous frame control cycle by cycle, under random events, frees and back-pressure that kept up to four messages queued, for 8 million cycles without a difference. The same comparison caught a planted fault in each.

## Not checked and open

- The `boundary` scenario does not show the factor fix at the top level. With a one-bank resampler inside the otherwise new design it still passes, so at 160x120 no window reads a cell that was resampled after the next frame's start. The row that the old writer lost was of level 9, which holds no window at that size. The factor fix is shown by the resampler testbench alone.
- `tests/gate/ecp5_gate_models.sv` stops on any multiplier register, so the netlist smoke run will fail until it takes the `MULT18X18D` model of `tb/primitives/ecp5_models.sv`. The netlist run was not made.
- The copies rely on the SPI timing. A commit reads the staging set for up to 130 cycles after the `COMMIT` byte, and the reset fill takes 80 cycles, while the host needs at least 320 cycles at 10 MHz to write another staging byte.
- From the code, a frame dropped within 91 us of the previous frame's last pixel still aborts the resampler and the writer, so the previous frame's last rows are lost. This needs a camera to be unplugged in that window, and it was not simulated.
- No place and route of the complete design was run.
