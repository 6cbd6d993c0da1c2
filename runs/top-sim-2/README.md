# Top-level simulation 2: full 640x480 frames after the area reductions

Run 1 (`runs/top-sim-1`) showed full 640x480 frames of both cameras bit-exact before the units were made smaller. Since then the dispatcher, the engines and loaders, the factor storage, the records unit, the extraction and the writers have all been reworked, so both cases were run again on commit `d3b508b`, whose RTL is that of the netlist placed in `runs/top-pnr-9`. Each run used one frame per camera, the nominal camera blanking and:

```
python3 tests/top/run_top.py --width 640 --height 480 --case detections --tests smoke \
    --limit-ms 600 --nominal-blanking --wall-limit 36000 --parallel 1 --build-dir build/tb640a
python3 tests/top/run_top.py --width 640 --height 480 --case uniform-figures --tests smoke \
    --limit-ms 600 --nominal-blanking --wall-limit 36000 --parallel 1 --build-dir build/tb640b
```

## Result

Both cases are bit-exact on both cameras, with no unfinished window, no SDRAM timing violation and no monitor error.

```
  smoke: camera 0 frame 0: 11 records, flags 0x0001, bit-exact
  smoke: camera 1 frame 0: 11 records, flags 0x0001, bit-exact
  smoke: band-read factor 1.446 on SDRAM A, 1.445 on SDRAM B
PASS smoke (684 s)
```

| Figure | `detections` (16 trees) | `uniform-figures` (2,048 trees) |
|---|---|---|
| Records per camera | 11, bit-exact | 0 (header alone), bit-exact |
| Band-read factor, SDRAM A and B | 1.446, 1.445 | 1.455, 1.455 |
| SDRAM data bus busy | 38.1% | 17.9% |
| SDRAM violations, reads of unwritten words | 0, 0 | 0, 0 |
| Monitor lines checked, errors | 1,407, 0 | 3,006, 0 |
| Wall time | 684 s | 1,385 s |

The figures of the `uniform-figures` case equal those of run 1: 637,440 pyramid words written per SDRAM and a band-read factor of 1.455.

## Not checked

One frame per camera at the nominal camera clock. The drift, monitor and band-read scenarios of `make -C tb full` were not run at 640x480, and no gate-level run was made.
