# Place and route 7: where the router's congestion is

Runs 5 and 6 showed that neither placer nor router gets the complete design through its congestion. This run finds which units and which part of the device the congestion belongs to, so that the area work goes where it counts. The netlist was synthesized with `make synth` from commit `a227fe7` (the same RTL as run 6, 43,224 LUT4, 7,369 CCU2C, 1,768 TRELLIS_DPR16X4, 51,972 flip-flops, 190 DP16KD, 102 MULT18X18D) and placed with the static placer, seed 1, grade 8. It was then routed from the placed netlist with router2 on four threads and with congestion heatmaps written at every iteration (`--router2-heatmap`), which is how `make place` and `make pnr` now work.

## Placement

```
Info: 	        TRELLIS_COMB:   74052/  83640    88%
Info: Max frequency for clock                '$glbnet$clk_core': 45.32 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_sys': 47.73 MHz (FAIL at 100.00 MHz)
```

The placement is the same as run 6b. The two cameras are interleaved over the whole device (camera 0 red, camera 1 green):

![Placement, seed 1](placement.png)

## Routing

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| Overused wires | 117,538 | 77,061 | 57,761 | 49,482 | 46,686 | 46,584 | 48,661 |

The overuse stopped falling at the fifth iteration and rose at the seventh, as in run 5, and the run was stopped there. `flow/congestion_report.py <prefix> 7` adds the overused wire uses of every net to its unit and sums them over regions of 8 by 8 tiles:

```
congestion: iteration 7, 104142 overused wire uses
     7851    7.5%  cameras[0].chain.core.g_engine[0]
     6489    6.2%  cameras[0].chain.core.g_engine[2]
     6002    5.8%  cameras[1].chain.core.u_dispatcher
     5169    5.0%  cameras[0].chain.core.g_engine[1]
     4284    4.1%  cameras[1].chain.core.g_engine[2]
     3798    3.6%  cameras[0].chain.core.u_dispatcher
     3409    3.3%  cameras[1].chain.core.g_engine[1]
     2164    2.1%  cameras[1].chain.core.g_engine[0]
     1705    1.6%  cameras[0].chain.extract.convert
```

The six engines and the two dispatchers hold 43% of the overuse. The dispatchers' share is out of all proportion to their size (about 3,500 LUT equivalents each). Most of it is on nets that yosys named after the entry position registers (`position_readable`, `position_unassigned`) and `list_toggle`, which feed the selection of whole frame entries. The overuse lies in the left half of the device, over the columns 8 to 72 and the rows 16 to 88, where both cameras' cores were placed among the block RAM rows. The two largest reset nets came next after these units at the fifth iteration, with 504 (`chain_rst_core`) and 376 (`rst_sys`) overused wire uses.

## Cause and fix

The cores are too large and too tightly coupled for the space they get, and each engine's ten band memories are spread over several block RAM rows, so its wiring crosses the other units. The fixes, in the order they were made:

1. The system and core resets are driven from global networks through `reset_buffer` (commit `897ba12`). The same netlist with only this change placed 74,946 logic cells (89%) and its static placer had not finished legalising after 40 minutes, when it was stopped. A nearly full device is at the limit of the placer as well as the router.
2. The dispatcher keeps its frame fields and row counts in distributed RAM, the engines share one descriptor memory and count loader addresses in blocks, the power-law factors are held in distributed RAM instead of four flip-flop copies, the records unit shares one block RAM between its hit lists, and the extraction and writers are smaller. Run 8 places the result.

## Not checked

No run routed, so there is no routed timing or bitstream. Seeds other than 1 were not run.
