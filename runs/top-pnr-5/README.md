# Place and route 5: the complete design does not route

This run repeated the place and route of the complete design after the integration fixes, to see whether router2 converges when it is given time. It was run with `make pnr SEED=1` on commit `c522d96` at 640x480 on grade 8 (static placer, router2). It was stopped in the router's eighteenth iteration, after about two hours in all.

## Utilization

```
Info: 	        TRELLIS_COMB:   70556/  83640    84%
Info: 	          TRELLIS_FF:   52891/  83640    63%
Info: 	              DP16KD:     188/    208    90%
Info: 	          MULT18X18D:     102/    156    65%
Info: 	          TRELLIS_IO:     179/    365    49%
```

## Placement estimate

| Clock | Estimate after placement (MHz) | Constraint (MHz) |
|---|---|---|
| `clk_sys` | 53.13 | 100 |
| `clk_core` | 47.72 | 125 |
| `clk_pix` | 65.11 | 25 |
| `cam0_pclk` | 124.15 | 26 |
| `cam1_pclk` | 116.78 | 26 |

## Routing

The overused wires fell to about 31,000 by the seventh iteration and then rose again, so the router was diverging, not slow:

```
Info:     iter=6 wires=1528734 overused=31681 overuse=32406 archfail=NA
Info:     iter=7 wires=1537926 overused=30997 overuse=31586 archfail=NA
Info:     iter=10 wires=1565014 overused=33788 overuse=34521 archfail=NA
Info:     iter=13 wires=1591955 overused=42104 overuse=43116 archfail=NA
Info:     iter=18 wires=1639153 overused=60701 overuse=62634 archfail=NA
```

## Cause and fix

At 84% of the logic cells the device has too little routing left, and the congestion sits where the two detector cores, the extraction and the resamplers meet. The placement estimates already miss both main clocks by half, so even a routed design would not close. The design must shrink before place and route can say anything about timing. `runs/area-1` finds where the cells go: the detector cores are 42% of the design, and the dispatchers, frame control and the writers were never budgeted. The reductions it proposes (one factor memory read by level instead of 1,280-bit factor buses, the multipliers' own registers in the resampler) and a smaller dispatcher are the next steps, followed by a floorplan of the engines.

## Not checked

No routed timing, hold, crossing delay or bitstream exists for the complete design. Seeds 2 to 4 were not run. There is no placement picture, because the run was stopped before it wrote its placed netlist.
