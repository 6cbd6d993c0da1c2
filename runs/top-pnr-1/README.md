# Place and route 1: camera chains without capture, host port or SDRAM controller

This run is the first full-device place and route of `detector_top`, made as soon as both camera chains synthesized. It was run from commit `cd823fe` at 640x480 on grade 8 with seed 1:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/detector.lpf \
    --json build/top/detector.json --textcfg build/top/full1/detector.config \
    --write build/top/full1/routed.json --report build/top/full1/report.json \
    --placer static --seed 1
```

At that commit the camera capture, host port and SDRAM controllers were not instantiated, so the pixel streams, configuration and memory ports were tied to idle values. Synthesis therefore removed extraction, resampling and the writers, and kept the detector cores, the model stores, suppression, frame control and the monitor, whose state machines it cannot prove constant. The figures below describe that partial netlist and not the product. Placement took 383 s and routing 248 s.

## Utilization

| Resource | Used | Available |
|---|---|---|
| LUT4 | 32,221 | 83,640 |
| FF | 14,715 | 83,640 |
| EBR (DP16KD) | 78 | 208 |
| MULT18X18D | 6 | 156 |
| I/O pins | 179 | 365 sites, 259 bonded |
| IOLOGIC and SIOLOGIC | 115 | 365 |
| EHXPLLL | 1 | 4 |

## Clocks

| Clock | Fmax (MHz) | Constraint (MHz) | Result |
|---|---|---|---|
| `clk_sys` | 121.88 | 100 | met |
| `clk_core` | 36.08 | 125 | missed |
| `clk_pix` | 244.56 | 25 | met |
| `cam0_pclk` | 1406.47 | 26 | met |
| `cam1_pclk` | 1412.43 | 26 | met |

`flow/timing_report.py build/top/full1/report.json build/top/full1/nextpnr.log` fails on `clk_core`, as it must. The log contains no hold report at all, so whether this nextpnr checked hold was not established by this run. `flow/check_io.py build/top/full1/routed.json` confirms that all 114 SDRAM pins use I/O-cell registers and that both SDRAM clocks leave through output DDR cells.

## Worst paths

The `clk_core` path of 27.7 ns (10.3 ns logic, 17.4 ns routing) runs from the strip dispatcher's assignment register of camera 1 through `u_engine.fetch_taken` of engine 0 and back into the dispatcher, about 40 LUT levels with carry chains:

```
Info:    routing  0.68  22.87 Net cameras[1].chain.core.u_dispatcher.assign_entry[0] (68,13) -> (67,8)
Info:    routing  0.95  26.85 Net cameras[1].chain.core.u_dispatcher.engine_assignment_TRELLIS_FF_Q_12_DI_LUT4_Z_3_D[4] (70,9) -> (67,6)
Info: 10.32 ns logic, 17.39 ns routing
```

The dispatcher decides an assignment and the engine takes it in one cycle, and the choice of a split also compares window rows of every running strip in that cycle. Registering the assignment between dispatcher and engine, and choosing the split one cycle ahead, removes the loop. The core must then close out of context at 167 MHz before it joins the device again.

The `clk_sys` path of 8.2 ns (2.7 ns logic, 5.5 ns routing) is in frame control, where 32-bit frame sequence numbers are compared for the oldest slot and the newest image. It meets 100 MHz but not the 133 MHz out-of-context target. Narrowing the sequence numbers to a few bits with wrap-around comparison shortens it.

## Placement

![Placement of run 1](placement.png)

Each tile is coloured by the unit holding most of its cells: red is the detector core of camera 1, green that of camera 0, blue and yellow the suppression units of camera 1 and 0, orange the top level and pads. The picture is drawn by `flow/placement_png.py build/top/full1/routed.json runs/top-pnr-1/placement.png --depth 3`.

## Not checked

Seeds 2 to 4 were not run. The bitstream was not packed, because timing failed.
