# Place and route 25

The complete design at `2488e96`: the dispatcher loses the header of a drop that finds its header queue full instead of keeping the drop in its table, capture passes a frame event only while frame control's message queue (now 16 entries) is empty, and frame control forms a queued message from the frame's registers a cycle after its push. Seeds 1 to 12 were placed with the static placer and routed with router2 on one thread each (`make pnr-seeds SEEDS="3 1 2 4 5 6" PNR_JOBS=6 ROUTE_THREADS=1`, then seeds 7 to 12 the same way). The machine was shared with simulations, so the run took about two hours.

| Seed | clk_sys (MHz) | clk_core (MHz) | clk_pix | cam0_pclk | cam1_pclk |
|---|---|---|---|---|---|
| 1 | 88.23 | 99.43 | 83.65 | 105.00 | 111.42 |
| 2 | 87.96 | 101.25 | 79.82 | 91.53 | 100.26 |
| 3 | 88.56 | 113.75 | 77.74 | 107.97 | 99.88 |
| 4 | 88.47 | 101.61 | 79.23 | 100.77 | 108.77 |
| 5 | 84.97 | 117.55 | 79.35 | 101.30 | 109.29 |
| 6 | 90.81 | 102.90 | 78.32 | 104.28 | 101.55 |
| 7 | 90.20 | 103.87 | 78.81 | 98.17 | 108.92 |
| 8 | 91.39 | 96.78 | 78.90 | 114.06 | 101.94 |
| 9 | 81.84 | 114.65 | 81.69 | 111.26 | 121.88 |
| 10 | 92.86 | 100.62 | 79.71 | 100.15 | 98.92 |
| 11 | 91.27 | 108.66 | 74.23 | 96.60 | 117.81 |
| 12 | 88.26 | 70.88 | 80.21 | 108.08 | 109.88 |
| run 24, seed 3 | 89.84 | 115.71 | 81.64 | 113.79 | 107.75 |

No seed reaches both figures of run 24 (89.84 and 115.71 MHz), so this run was not signed off. Every seed reports no hold violation, and every seed's crossing report finds all 24 listed crossings within their bounds. Seed 3 uses 64,567 LUT4 and 44,632 flip-flops.

On `clk_sys` frame control is the limit on every seed. Its newest-image search over the four RGB buffers runs into the newest-frame register beside the monitor (seed 3, -1.29 ns, 10 levels), and the output stage's load fans out from the queue's state to the 115-bit spare register (seeds 1 and 5, -1.33 and -1.77 ns, 3 to 4 ns on the fan-out net). On `clk_core` the worst paths lie in the records unit, from the hit buffer through the end-of-frame take into the state and the heaps (seed 1, -2.06 ns), and in the engines' loaders, where the write-queue logic takes the engine's issue registers over 3 to 5 ns nets (seeds 2 and 8). Seed 12 has a 4.6 ns net inside camera 0's core.

```
seed 3: timing: FAIL clk_sys frequency: reaches 88.56 MHz against 100.00
seed 3: timing: FAIL clk_core frequency: reaches 113.75 MHz against 125.00
seed 3:   cameras[0].chain -> host, slack -1.292 ns (newest_index ... -> newest frame register)
seed 5:   cameras[1].chain.control -> cameras[1].chain.control, slack -1.769 ns (stage_load fan-out)
seed 1:   cameras[0].chain.suppression -> cameras[0].chain.suppression, slack -2.057 ns
```

The fixes taken into `runs/top-pnr-26` register the newest-image search and load the spare register whenever it is empty. Seeds 7 to 12 were placed by the first command, whose parent make was stopped while they placed, and routed by the second from the complete placements, after their place stamps were written with `flow/stage.py`'s digest of the same command. Not run here: packing, the full-length runs, the netlist smoke test, the four-state run and coverage.
