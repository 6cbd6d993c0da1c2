# Top-level simulation 1: full 640x480 frames of both cameras

This run sends one full 640x480 frame to each camera of `detector_top` in the Verilator top-level testbench, with the 2,048-tree `uniform-figures` model of `tests/cases` and the nominal camera blanking, and compares both record sets with the bit-exact model. It was run on commit `ca0388a` with:

```
python3 tests/top/run_top.py --width 640 --height 480 --case uniform-figures --tests smoke \
    --limit-ms 600 --nominal-blanking --wall-limit 36000 --parallel 1
```

## Result

Both record sets are bit-exact, with no unfinished window. The model of this case averages 31.4 trees per window and gives no hit that survives the detection threshold, so the sets hold a header alone. The run therefore checks the whole pyramid, every window's evaluation and the header, but no record.

```
  smoke: camera 0 frame 0: 0 records, flags 0x0001, bit-exact
  smoke: camera 1 frame 0: 0 records, flags 0x0001, bit-exact
  smoke: band-read factor 1.455 on SDRAM A, 1.455 on SDRAM B
PASS smoke (1158 s)
```

| Figure | Value |
|---|---|
| Model load, 2,048 descriptors over SPI at 10 MHz | 42.7 ms |
| Frame start to the host's read of the set | 53.3 ms, about 21 ms after the last line |
| Pyramid words written per SDRAM | 637,440 |
| Band words fetched per SDRAM | 927,735 (factor 1.455) |
| SDRAM data bus busy over the run | 17.9% |
| SDRAM timing violations, monitor timing errors | 0, 0 (3,005 lines checked) |
| Simulation speed | 84 us of simulated time per second, 19 minutes in all |

## Notes

The band-read factor of 1.455 at 640x480, against 1.06 at 160x120, shows that the group fetch rarely finds the three engines of a group in step on full frames, where the strips of one level are many and the engines drift apart. It stays inside the 1.5 allowed. Only one frame per camera was run, with the camera clocks at their nominal rate.

## Second run, with records

The same command with `--case detections` (figure templates and a 16-tree model that gives overlapping hits) gave 11 records per camera, both sets bit-exact, with a band-read factor of 1.448 and 1.446 and no SDRAM violation. It ran in 699 s on the same commit.

```
  smoke: camera 1 frame 0: 11 records, flags 0x0001, bit-exact
  smoke: camera 0 frame 0: 11 records, flags 0x0001, bit-exact
PASS smoke (699 s)
```
