# Peripheral units out of context, first pass

The capture, host port and suppression units were placed and routed alone on the LFE5U-85F (CABGA554, speed 8) with `nextpnr-ecp5 --out-of-context`, each clock constrained a third above its use: `clk_sys` at 133 MHz, `clk_core` at 167 MHz and the camera clock at 35 MHz. The script `run.sh` in this folder synthesizes each unit with `read_slang` and `synth_ecp5` and routes it with the seed given in `SEED`. You run it from a checkout with `SEED=1 runs/periph-ooc-1/run.sh`, and it writes only under `build/periph/ooc/`.

## Suppression

The first routing of `records` reached 115 MHz on `clk_core`. Its critical path ran from the hit-list heap state through the stream handshakes (`hit_ready`, `end_ready`) and a 46-bit key compare back into the heap state. Later paths went from the block RAM output, at 4.1 ns clock-to-out, through a multiplexer into registers, and through the 46-bit compare carry chains into the heap write port.

The fixes were, in order: a two-entry hit buffer and an end-of-frame holding register so that both streams see a registered ready, an admission cycle for each hit, a registered key before decoding, the compare and move of each sift step in separate cycles, a fifth stage in the overlap pipeline, registered block RAM inputs, a `no_rw_check` attribute so that Yosys no longer builds a collision bypass after the RAM, and compares split into two 23-bit halves. Publication of 256 hits takes at most 230 us in the unit testbench against the 300 us budget.

```
Info: Max frequency for clock 'clk_core': 168.27 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  4.26  4.26 Source g_list[1].u_heap.storage_high.0.0.DOB4
Info:      setup  0.00  5.94 Source g_list[1].u_heap.read_register_TRELLIS_FF_Q_32.M
```

The remaining critical path is the block RAM clock-to-out into a register, with no logic between, so the margin on seeds 1 and 2 is 0.05 ns.

## Results

| Unit, clock | Target | First routing | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| records, `clk_core` | 167 MHz | 115.35 | 168.27 | 168.12 | 172.68 | 172.65 |
| records, `clk_sys` | 133 MHz | 185.29 | 180.80 | 185.43 | 174.28 | 179.05 |
| host_port, `clk_sys` | 133 MHz | 143.06 | 143.06 | 134.17 | 143.84 | 130.82, fails |
| cam_capture, `cam_pclk` | 35 MHz | 151.70 | 151.70 | 150.31 | 143.02 | 152.53 |
| cam_capture, `clk_sys` | 133 MHz | 192.16 | 192.16 | 199.96 | 199.20 | 198.89 |

The host port failed on seed 4 and had little margin on seed 2. It is fixed in the second pass (`runs/periph-ooc-2`). The host port source changed between seeds 3 and 4 of this pass (the first split of its read multiplexer), so its seed 4 here is of that intermediate version, which gives the same 130.82 MHz when routed again.

## Not checked

Out of context, the input and output ports have no placement or timing of their own, so paths to and from the pins and between the units are unchecked here. Paths between clock domains are reported by nextpnr but not constrained; each crossing goes through a synchronizer, the Gray-coded FIFO or the dual-clock record RAM.
