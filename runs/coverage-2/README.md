# Line coverage after the area work

The units were reworked for area and timing after `runs/coverage-1`, so the coverage of the top-level testbench was measured again with `make coverage` on commit `630d145`. The scenarios are the eleven at 160x120, now with `boundary`, and `smoke`, `monitor` and `drift` at 320x240, run six at a time (`COVERAGE_JOBS=6`). All fourteen passed with coverage built in.

```
total: 4155 of 4325 RTL lines covered, 96.1% against a target of 90%
coverage: target met
```

| File | Lines | Missed | Covered |
|---|---|---|---|
| `rtl/pyramid/pyramid_writer.sv` | 192 | 24 | 87.5% |
| `rtl/extract/pyramid_resampler.sv` | 257 | 29 | 88.7% |
| `rtl/top/reset_control.sv` | 39 | 3 | 92.3% |
| `rtl/records/records.sv` | 316 | 23 | 92.7% |
| `rtl/frame/frame_control.sv` | 292 | 19 | 93.5% |
| `rtl/extract/channel_extract.sv` | 351 | 18 | 94.9% |
| `rtl/core/tree_engine.sv` | 363 | 18 | 95.0% |
| `rtl/records/hit_heap.sv` | 147 | 7 | 95.2% |
| `rtl/monitor/monitor.sv` | 193 | 8 | 95.9% |
| `rtl/core/strip_dispatcher.sv` | 396 | 12 | 97.0% |

The least-covered files are the same as in run 1, with the same causes: constant functions and `case` tables that Verilator never counts, and behaviour that no scenario reaches (early reject, slot overload, hit-list and record overflow). The missed lines were not sorted into those groups again for this run.

## Not checked

Coverage counts lines only, as before.
