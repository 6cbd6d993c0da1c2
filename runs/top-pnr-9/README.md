# Place and route 9: global resets kept off LUT inputs

This run placed the netlist of merge commit `effd91a`, which adds the smaller dispatcher, engines and records unit and the final frame control to run 8's design, on four seeds. It was synthesized with `make synth` at 640x480 (30,866 LUT4, 6,846 CCU2C, 1,300 TRELLIS_DPR16X4, 40,405 flip-flops, 188 DP16KD, 100 MULT18X18D) and placed with `make place`, then routed with `make route` on three threads per seed, all four side by side.

## Cause and fix

Seeds 1, 3 and 4 stopped at once in router2's first iteration, each on the same net of camera 0's dispatcher:

```
ERROR: Failed to route arc 1.0 of net 'cameras[0].chain.core.u_dispatcher.tail_TRELLIS_FF_Q_CE_LUT4_D_Z_TRELLIS_FF_CE_Q[0]', from X71/Y37/Q0_SLICE to X82/Y38/B2_SLICE.
```

On every seed the sink was the `B` input of the same LUT, whose `C` input is camera 0's core reset. That reset leaves its synchronizer through a global buffer (`reset_buffer`, a DCCA), and nextpnr's global router, which runs before router2, had taken the wires into that LUT for the reset. Seed 2 got past the first iteration but its overuse stopped falling near 11,000 wires and then rose (12,217 at iteration 14), and it was stopped.

A reset's loads other than flip-flop reset and clock pins are now moved back to the buffer's input after synthesis (`flow/split_resets.py`, called by `flow/synth.tcl`). In this netlist that moved 8 LUT loads of each camera's core reset, 7 of each records reset and 2 of the system reset, and left 1,343, 160 and 2,218 flip-flop loads on the global networks. Seeds 1 and 3 of the same netlist with the split were placed again and routed with router2 on four threads.

## Results

| Run | Logic cells | Routing | `clk_sys` (MHz) | `clk_core` (MHz) | `clk_pix` | Camera clocks |
|---|---|---|---|---|---|---|
| Seeds 1, 3, 4 without the split | 57,588 (68%) | arc failure in the first iteration | | | | |
| Seed 2 without the split | 57,588 | overuse rising after iteration 12, stopped | | | | |
| Seed 3 with the split | 57,588 | routed in 73 iterations, 313 s | 69.21, missed | 86.57, missed | 65.66 | 100.24, 100.49 |
| Seed 1 with the split | 57,588 | still routing at the time of this record, 2,230 overused wires at iteration 30 | | | | |

Seed 3's placement estimated 54.18 MHz for `clk_sys` and 76.51 MHz for `clk_core`. The camera clocks are now timed at their 26 MHz (`flow/route_clocks.py`).

![Placement, seed 3 with the split](placement.png)

Camera 1 is red and camera 0 green in this picture.

## Worst paths of seed 3

- `clk_sys`, 14.45 ns: from a load enable of camera 0's gradient unit (`extract.gradient.g_unit[2].root_load`) at (20,21) to a CORDIC register (`cordic_y[1]`) at (84,93), 2.58 ns of logic and 11.87 ns of routing. The register that drives the enable was placed across the device from its loads. The fix is a copy of the enable register per group of loads, so that no copy drives registers far away.
- `clk_core`, 11.55 ns: inside engine 0 of camera 0, from and to the hit head registers (`hit_head`), 2.88 ns of logic and 8.67 ns of routing over 13 hops within 6 columns. The routing detours around a crowded region. The engine's early hit grant, merged after this netlist, changes that hit handshake, and run 10 shows whether it helps.

## Not checked

Seeds 2 and 4 were not run with the split. No hold report, as before.
