# Records window 1: sets left unread by a later publication

The design before is commit `32d1691` and the design after is `3c2e975`, with the documents in the commit after it.

## Cause

Each publication made its set the newest at once, and a header read held the newest set. With a set of 20 records published and a drop header 1 us later, a host that answered `READY` 50 us after the first publication by the interface's procedure held the drop header and never saw the records. Three aborted headers in a row left only the last one readable.

## Fix

A published set waits in a queue of six, oldest first, with its own header slot (eight slots in the header area) and a record set only if it has records. A header read holds the oldest unread set, else the newest again, and pulses `unread_left` into `READY` when another set is still queued. A full queue loses its oldest set, and a publication with records that finds no record set free loses the oldest queued set with records. The publish pulse to frame control is unchanged.

## Results

`tests/unit/records/run.sh`, seed 1 of the cases. The new cases are the set followed by a drop header and read 50 us later (frames 21 and 22), three aborted headers and a set (23 to 26), and eight unread publications (27 to 34), of which the rule loses 27 and 28.

| Design | Checks | Frames never read |
|---|---|---|
| before | 170 passed, 9 failed | 21, 23, 24, 25, 29 to 33 |
| after | 197 passed, 0 failed | none (27 and 28 lost as expected) |

```
publication 21 at 2617.1 us while the host waits
publication 22 at 2618.1 us while the host waits
frame 21 checked: 20 records, flags 0001
frame 22 checked: 0 records, flags 00c0
```

The four-state run passes and its planted unknown is caught. `tests/unit/host/run.sh` gives 129 passed, 0 failed, with its hold sequence changed to the new rule.

Out of context with `tests/unit/records/ooc.sh`, 167 MHz on `clk_core` and 133 MHz on `clk_sys`:

| Design | LUT4 | FF | EBR | `clk_core` seeds 1, 2 (MHz) | `clk_sys` seeds 1, 2 (MHz) |
|---|---|---|---|---|---|
| before (`runs/periph-ooc-3`) | 1,596 | 1,480 | 5 | 173.9, 173.9 | 163.9, 183.1 |
| after | 1,729 | 1,534 | 5 | 172.6, 176.4 | 177.7, 180.7 |

Seeds 3 and 4 were not run. The complete design was not placed and routed with this change.

The top-level testbench at 160x120 (`python3 tests/top/run_top.py --width 160 --height 120 --parallel 4`) was still running when this record was written. These scenarios had passed: `display_switch`, `first_cycle`, `blanking`, `unplug`, `malformed`, `resets` and `overload`. `detect_enable` and the remaining eleven had not finished, so they are unchecked with this change. No scenario's host procedure was changed, because the testbench's host already clears `READY` before it reads and serves again while the interrupt is asserted.
