# Place and route 3: registered forks and chain reset copies

This run checks the fixes that run 2 asked for, on the same design without SDRAM channels. It was run with `make pnr SEED=1` on a clean checkout of commit `9e88d64`, which forks pixels and cells through `stream_fork` and gives each camera chain its own copy of the core reset. Placement took 406 s and routing (router2) 251 s, 21 minutes in all with synthesis.

## Clocks

| Clock | Run 2 (MHz) | Run 3 (MHz) | Constraint (MHz) | Result |
|---|---|---|---|---|
| `clk_sys` | 60.64 | 78.10 | 100 | missed |
| `clk_core` | 62.07 | 70.09 | 125 | missed |
| `clk_pix` | 84.67 | 80.03 | 25 | met |
| `cam0_pclk` | 114.14 | 113.05 | 26 | met |
| `cam1_pclk` | 107.35 | 126.36 | 26 | met |

Utilization barely moved: 46,620 LUT4, 24,924 FF, 130 EBR and 6 multipliers. `flow/check_io.py` again finds all 114 SDRAM pins in I/O registers. The log has no hold report.

## Worst paths and fixes

The fork removed the capture-to-extraction path of run 2. `clk_sys` now fails on a 12.8 ns path (3.5 ns logic, 9.4 ns routing) from the monitor reader's `camera` register into frame control of camera 1, where the monitor's hold takes part in choosing the RGB buffer of a new frame, and from there into the write enables of every buffer's sequence and frame number:

```
Info:    routing  1.53  1.93 Net display.reader.camera[2]
Info:    routing  0.64  7.53 Net cameras[1].chain.control.take_buffer
Info: 3.45 ns logic, 9.35 ns routing
```

Commit `729f59d` registers the hold in frame control. The buffer the reader takes stays held in the cycles before the registered hold arrives, because frame control also holds the newest image it shows the monitor and the one shown a cycle before.

`clk_core` fails on a 14.3 ns path (2.0 ns logic, 12.2 ns routing) whose first net is still the chain's core reset copy, 5.1 ns of routing from the copy into suppression's heap state and the dispatcher. The copy halved the reset routing of run 2 (11.4 ns), but one copy still feeds both the detector core and suppression. Commit `729f59d` gives suppression a copy of its own. The reset reaches data inputs in both units, where only an asynchronous reset pin or a registered local copy inside the unit removes it from the path.

## Crossings

| From | To | Delay (ns) | Faster period (ns) |
|---|---|---|---|
| `clk_pix` | `clk_core` | 9.55 | 8.0 |
| `clk_core` | `clk_sys` | 4.37 | 10.0 |
| `clk_core` | `clk_pix` | 1.88 | 8.0 |
| `clk_sys` | `clk_core` | 1.65 | 8.0 |

The `clk_pix` to `clk_core` path is the box request of the monitor, fixed by commit `b67b149`, which came after this run's commit.

## Placement

![Placement of run 3](placement.png)

Red and green are the detector cores of camera 0 and 1, yellow and blue their suppression units, purple and cyan the resamplers. Drawn with `flow/placement_png.py <routed.json> runs/top-pnr-3/placement.png --depth 3`.

## Not checked

Seeds 2 to 4 were not run, hold was not reported, and no bitstream was packed, because timing failed. The SDRAM channels were not in this netlist.
