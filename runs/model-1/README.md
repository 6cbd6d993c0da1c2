# Buffer rule counterexample

The frame slot model (`model/murphi/frame_slots.m`) was first run with an RGB buffer rule that, when no buffer was free, took the buffer of the oldest frame whose records were not yet published. The run stopped at its assertion.

```
Assertion failed: frame_slots.m:259.5-51: no RGB buffer can be taken
6504380 states, 25860289 rules fired in 39s.
```

Size: 2 slots, 3 buffers, 4 frames, 1 loader, 2 rows. The trace ends at the fourth frame start. The monitor reads frame 1, frame 2 is the newest displayable frame, and frame 3 is published while its RGB write is still queued, so its image is not complete and it is not displayable. All three buffers are held and none belongs to an unpublished frame.

The rule now takes the buffer of the oldest frame that is neither read by the monitor nor the newest displayable frame. With that rule the same size and the `frame_buffers` size pass (see `runs/model-2`). A copy of the model with the old rule still fails at the `frame_buffers` size with 2 loaders (608,663 states, 3 s), which is how `runs/model-3` shows the check working.

| Rule | Result |
|---|---|
| oldest unpublished frame | fails, no buffer can be taken |
| oldest frame neither read nor newest displayable | passes |
