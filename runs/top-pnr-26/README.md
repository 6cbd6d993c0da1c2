# Place and route 26

The complete design at `16a0a83`: the RTL of `runs/top-pnr-25` with frame control's newest-image search registered ahead of the newest-frame register, the buffer found in between held like the one shown, and the spare message register loaded whenever it is empty. Seeds 1 to 8 were placed with the static placer and routed with router2 on one thread each (`make pnr-seeds SEEDS="3 1 2 4 5 6 7 8" PNR_JOBS=8 ROUTE_THREADS=1`).

| Seed | clk_sys (MHz) | clk_core (MHz) | clk_pix | cam0_pclk | cam1_pclk |
|---|---|---|---|---|---|
| 1 | 92.76 | 104.79 | 79.69 | 88.13 | 116.62 |
| 2 | 99.70 | 90.86 | 75.64 | 104.70 | 118.05 |
| 3 | 91.77 | 101.91 | 74.48 | 101.92 | 115.53 |
| 4 | 92.12 | 104.12 | 77.11 | 107.86 | 111.21 |
| 5 | 89.45 | 101.72 | 74.07 | 105.30 | 103.92 |
| 6 | 85.96 | 103.09 | 79.55 | 102.94 | 106.36 |
| 7 | 93.74 | 100.02 | 77.23 | 115.74 | 107.74 |
| 8 | 93.73 | 101.56 | 74.72 | 121.36 | 112.20 |
| run 25, seeds 1 to 12 | 81.84 to 92.86 | 70.88 to 117.55 | | | |

`clk_sys` rose on most seeds: six of eight reach 89.84 MHz, against three of twelve in run 25, and seed 2 reaches 99.70 MHz. `clk_core` reaches 104.79 MHz at best, so again no seed reaches both figures of run 24, and the run was not signed off. Every seed reports no hold violation and all 24 crossings within their bounds. Seed 3 uses 64,327 LUT4 and 44,638 flip-flops.

The worst `clk_core` path on seeds 3 and 5 starts in camera 0's hit buffer of the records unit and runs through the list test, the end-of-frame take and the state into the heap registers (-1.81 and -1.83 ns, 10 levels, the take in the middle):

```
seed 5: cameras[0].chain.core -> cameras[0].chain.suppression, slack -1.831 ns:
        ... suppression.state ... -> suppression.held_list ... -> u_heap.size_single ... -> u_heap.left_below_value
seed 8: cameras[1].chain.core -> cameras[1].chain.core, slack -1.846 ns (engine port channel -> loader write queue, 3.3 ns net)
```

The engines' loaders are the other limit on seeds 5 and 8. `runs/top-pnr-27` takes the records unit's end-of-frame take decided a cycle ahead into a flop. Not run here: packing and the release runs.
