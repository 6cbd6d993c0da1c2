# Peripheral units out of context, host port fix

The first pass (`runs/periph-ooc-1`) left the host port failing 133 MHz on seed 4. Its critical paths were the register read multiplexer, from the prefetch address through the 80 power-law entries and the other registers into the snapshot, and the register write decode, from the synchronized SCLK edge through the address range compare into the clock enables of the 1,280 staging flops.

The read word is now selected in two registered steps, power-law entries apart from the other registers, which the prefetch has cycles to spare for. Writes are registered for one cycle, with the staging entry decoded in that register, so the enables come from flops. The SPI behaviour is unchanged and the host testbench passes 120 of 120 checks.

```
Info: Max frequency for clock 'clk_sys': 155.79 MHz (PASS at 133.01 MHz)
Info:   clk-to-q  0.40  0.40 Source fetch_address_TRELLIS_FF_Q_3.Q
Info: 1.31 ns logic, 5.11 ns routing
```

| host_port, `clk_sys` at 133 MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| First pass | 143.06 | 134.17 | 143.84 | 130.82, fails |
| Read multiplexer split only | 136.13 | 137.04 | 133.65 | 130.82, fails |
| Writes registered as well | 155.79 | 143.68 | 163.16 | 159.31 |
| Power-law read-back from a RAM copy | 139.88 | 143.41 | 153.02 | 150.51 |

The last row reads the power-law factors back from a distributed RAM copy written alongside the staging flops, instead of a multiplexer over the 1,280 flops. That took the port from 2,587 to 1,667 LUTs, and every seed still passes.

With the final sources, the commands of `runs/periph-ooc-1/run.sh` give these figures on seed 1.

| Unit | Clock, MHz | LUT4 | Flops | EBR | Multipliers |
|---|---|---|---|---|---|
| records | `clk_core` 172.80, `clk_sys` 185.84 | 3,263 | 1,600 | 6 | 3 |
| host_port | `clk_sys` 139.88 | 1,667 | 3,360 | 0 | 0 |
| cam_capture | `cam_pclk` 151.70, `clk_sys` 192.16 | 400 | 202 | 0 | 0 |

The suppression and records unit is used twice and the capture unit twice. Against the estimates of the architecture, two record units take 6,526 LUTs for 3,000 and 12 EBRs for 6, and the host port takes 1,667 LUTs for 1,200. The capture units take 800 LUTs for 1,200 and no EBR, because their FIFO of 32 entries is in distributed RAM. These excesses are open.

The records unit changed once more after the first pass, to write a zero unfinished count for a dropped frame. It was routed again on all four seeds.

| records, `clk_core` at 167 MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Final source | 172.80 | 167.84 | 168.95 | 168.21 |

Seeds 2 to 4 of the host port were run with its final source. The capture unit is unchanged since the first pass, whose four seeds stand for it.
