# Place and route 2: capture and host port in, SDRAM controllers still out

This run places and routes `detector_top` after camera capture and the host port joined it, so the camera chains now carry real logic from the pins to the memory ports. It was run on a clean checkout of commit `37f4b56` with the router change of commit `c6c2faa`, at 640x480 on grade 8 with seed 1:

```
make pnr SEED=1
```

The SDRAM controllers and arbiter were still missing, so every memory port saw an idle arbiter. Synthesis took 10 minutes, placement 448 s and routing 244 s.

## Router

The first attempt used nextpnr's default router1. After 26 minutes it still had 123,700 arcs to route and the count had stopped falling:

```
Info:     158000 |    26433     131033 |  470   530 |    123704|      58.67    1074.79|
Info:     163000 |    29082     133384 |  471   529 |    123608|      57.56    1589.25|
```

It was stopped, and the flow now routes with `--router router2`, which finished the same placement problem in 244 s.

## Utilization

| Resource | Run 1 | Run 2 | Available |
|---|---|---|---|
| LUT4 | 32,221 | 47,443 | 83,640 |
| FF | 14,715 | 24,760 | 83,640 |
| EBR (DP16KD) | 78 | 130 | 208 |
| MULT18X18D | 6 | 6 | 156 |
| Distributed RAM (TRELLIS_RAMW) | | 1,028 | 10,455 |
| I/O pins | 179 | 179 | 259 bonded |

## Clocks

| Clock | Run 1 (MHz) | Run 2 (MHz) | Constraint (MHz) | Result |
|---|---|---|---|---|
| `clk_sys` | 121.88 | 60.64 | 100 | missed |
| `clk_core` | 36.08 | 62.07 | 125 | missed |
| `clk_pix` | 244.56 | 84.67 | 25 | met |
| `cam0_pclk` | 1406.47 | 114.14 | 26 | met |
| `cam1_pclk` | 1412.43 | 107.35 | 26 | met |

`flow/check_io.py` confirms the 114 SDRAM pins in their I/O registers. The log again contains no hold report.

## Worst paths and fixes

`clk_sys` fails on a 16.5 ns path (3.4 ns logic, 13.1 ns routing) from the read pointer of camera 0's capture FIFO, through the pixel fork in `camera_chain`, into the extraction's issue logic and back into the RGB writer's word FIFO. The fork gave each consumer `valid && ready_of_the_other`, so the ready logic of both units formed one combinational path. Commit `9e88d64` forks pixels and cells through a register (`stream_fork`) that accepts a beat only when empty, which cuts every path between the two consumers and the source. The fork moves at most one beat every two cycles, against one pixel every eight cycles from a camera.

`clk_core` fails on a 16.1 ns path (1.3 ns logic, 14.8 ns routing) whose first net is the core reset, 11.4 ns of routing from the reset synchronizer of `reset_control` to the `take` logic of the detector core, which reads the reset as data. Commit `9e88d64` gives each camera chain its own synchronized copy of the core reset, and the sequencer waits eight more cycles before it opens the core's ports so that both copies have released. The dispatcher-engine loop of run 1 no longer appears as the worst path, after the core's own changes since run 1.

## Crossings

The cross-domain report gives these worst routed delays:

| From | To | Delay (ns) | Faster period (ns) |
|---|---|---|---|
| `clk_pix` | `clk_core` | 9.39 | 8.0 |
| `clk_core` | `clk_sys` | 3.88 | 10.0 |
| `clk_sys` | `clk_core` | 2.11 | 8.0 |
| `clk_sys` | `clk_pix` | 2.11 | 10.0 |
| `clk_core` | `clk_pix` | 1.75 | 8.0 |
| `cam1_pclk` | `clk_sys` | 0.95 | 10.0 |

The `clk_pix` to `clk_core` path runs from the monitor's box request fields straight into the bank match of `box_store`. The fields are steady from before the request rises, so the value was safe, but the delay broke the bound of `doc/clocks.rst`. Commit `b67b149` copies the fields into core flops before the match.

## Placement

![Placement of run 2](placement.png)

The largest groups are the detector cores (red camera 1, green camera 0), then suppression (yellow camera 0, blue camera 1), the resamplers (purple and cyan) and capture of camera 0 (magenta). Drawn with `flow/placement_png.py <routed.json> runs/top-pnr-2/placement.png --depth 3`.

## Not checked

Seeds 2 to 4 were not run, hold was not reported, and no bitstream was packed, because timing failed.
