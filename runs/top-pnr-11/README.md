# Place and route 11: one half of the device per camera

Runs 8 to 10 placed the two cameras interleaved over the whole device, and every worst path had most of its delay in routing. This run asks whether keeping each camera in its own half helps. The netlist is that of run 10 (merge commit `56e1523`). `floorplan.py`, given to nextpnr with `--pre-place`, constrains every cell under `cameras[0].chain` to the rows 1 to 47 and every cell under `cameras[1].chain` to the rows 48 to 94. The capture units, host port, monitor and resets stay free. Seeds 1 and 3 were placed with the static placer and routed with router2 on two threads:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/detector.lpf --router router2 \
    --json build/s11/detector.json --write placed.json --placer static --seed 3 --no-route \
    --pre-place runs/top-pnr-11/floorplan.py
```

![Placement, seed 3 with the floorplan](placement.png)

Camera 0 is green and camera 1 red.

## Results

| Seed 3 | `clk_sys` (MHz) | `clk_core` (MHz) | `clk_pix` (MHz) | Routing |
|---|---|---|---|---|
| Free placement (run 10) | 72.78 | 83.32 | 65.85 | 95 iterations, 260 s |
| Halves | 69.47 | 82.64 | 68.44 | 155 iterations, 485 s |

The placement estimates rose (seed 3 from 57.28 to 66.96 MHz on `clk_sys`, seed 1 from 57.05 to 63.78 MHz), but the routed figures did not. Seed 1 with the floorplan had 1,117 overused wires at iteration 45, after 641 at iteration 30, and was stopped.

## Cause

The floorplan shows paths that no floorplan can shorten, because they join the two cameras or run to logic that several units share:

- `clk_sys`, 14.39 ns: from `reset_busy[2]` of the reset sequencer (placed at (117,45), and named after its load `cameras[0].chain.control.core_in_reset`) to camera 1's frame-control message queue at (16,64), 1.38 ns of logic and 13.01 ns of routing. The one register tells both cameras' frame control that the core is in reset, so it sits between them.
- `clk_core`, 12.10 ns: from camera 0's dispatcher at (19,26) through a LUT at (111,26) to a loader register of engine 0 at (60,20), 1.12 ns of logic and 10.99 ns of routing.

## Fix

Give each camera its own registered copy of every signal it takes from the shared reset sequencer and host port, at its edge, so that the long wire ends in a register; then floorplan again. The dispatcher's fan-out to the loaders needs the same check. The floorplan stays out of the flow until it gains.

## Not checked

Only seeds 1 and 3 were run. No hold report.
