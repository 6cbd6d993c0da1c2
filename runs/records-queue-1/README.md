# Records queue 1: no unread set with records lost to drop headers or to a read past a window

Two ways remained in which a later event took an unread set with records away from the host before it could read it. The design before is commit `2f41710`, and the design after is `fe00bae` for the RTL and `b323470` for the testbenches.

## Cause

A publication that found six sets unread dropped the oldest of them, whether it had records or not. The core ends frames in order, so a frame still evaluated while six later frames were dropped published its set and then the six drop headers within microseconds, and the sixth header pushed the set with records out long before the 90 us that the specification gives the host.

The host port fetches two bytes ahead, and every fetch of window offset 0 held a set. A read of the last bytes of `RECORDS0` (0x17FE, 0x17FF, or the turnaround at 0x17FF alone) therefore held camera 1's oldest unread set, and the host's header read after `READY1` released it unread. Reads ending at 0x0FFE or 0x0FFF did the same to camera 0.

## Fix

A full queue now loses its oldest set without records. The set being written keeps one of the three record sets, so at most two queued sets have records and a full queue always has a set without records to lose. Only the entries from that set on move up, selected by a running OR of the six record flags. The record set rule is unchanged: a publication with records that finds no record set free still loses the oldest unread set with records, so suppression never waits for the host. Two simulation assertions in `records.sv` check that a full queue has a set without records and that the record set rule never takes the set just published.

The host port holds a set only when the fetch at offset 0 is the first of its transaction, so a burst or a fetch ahead that enters a window from a lower address reads it without a hold. A transaction addressed at offset 0 that stops before the turnaround still holds.

The other ways in which the queue changes were checked by hand: a header read takes only the oldest set and pulses `unread_left` when another waits, a publication in the cycle of a header read waits a cycle, the record set rule never reaches the set just published (asserted), the set being written never shares a header slot or record set with the held or an unread set, and a core reset empties the queue as the interface states.

## Results

Unit testbenches on the RTL before (with the new cases) and after:

| Check | Before | After |
|---|---|---|
| `tests/unit/records/run.sh` | 558 passed, 13 failed | 569 passed, 0 failed, four-state run passes |
| `tests/unit/host/run.sh` | 135 passed, 4 failed | 139 passed, 0 failed |

On the RTL before, the records testbench lost the set with records in each burst of drop headers:

```
FAIL record set of frame 27 observed
FAIL record set of frame 29 lost to the pile-up
FAIL record set of frame 43 observed
FAIL record set of frame 44 observed
```

and the host port testbench showed the stray hold:

```
FAIL camera 1's oldest unread set held after reads run past camera 0's window
FAIL camera 0's oldest unread set held after reads run into its window
```

Two faults planted in copies of `records.sv`, with a burst of eight unread sets with records, fail the assertions: a record set rule that never frees a set fails the full-queue assertion, and a reversed search for the oldest set with records fails the other. The unplanted RTL passes the same case.

The records unit out of context with `tests/unit/records/ooc.sh SEED` (167 MHz on `clk_core`, 133 MHz on `clk_sys`):

| Seed | `clk_sys` before (MHz) | `clk_sys` after (MHz) | `clk_core` before (MHz) | `clk_core` after (MHz) |
|---|---|---|---|---|
| 1 | 177.65 | 181.29 | 172.62 | 170.04 |
| 2 | 180.70 | 184.26 | 176.43 | 173.49 |
| 3 | 176.46 | 183.39 | 172.71 | 173.94 |
| 4 | 178.89 | 179.99 | 170.27 | 172.59 |

The unit takes 1,730 LUT4 against 1,729 and 1,534 flip-flops as before. The change is on `clk_sys` alone, so the `clk_core` differences come from placement.

The host port alone was placed and routed with `synth_ecp5` and `nextpnr-ecp5 --out-of-context` at 133 MHz on `clk_sys`:

```
yosys -p "read_slang --top host_port rtl/common/cdc_sync.sv rtl/host/host_port.sv; synth_ecp5 -top host_port -json host.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed N --json host.json --pre-pack clocks.py
```

It reached 166.33 and 161.47 MHz before and 152.30 and 165.07 MHz after on seeds 1 and 2. The worst path of all four runs is the copy of the power-law factors from the staging memory into the committed memory, which the change does not touch.

All 23 top-level scenarios at 160x120 pass on `b323470` (`python3 tests/top/run_top.py --geometry 160x120 --parallel 3`, 23 passed, 0 failed). The scenarios at 320x240 were not run.

## Not run

No top-level scenario of either case was written here, and the complete design was not placed and routed with these changes, so their effect on `clk_sys` at the top level is not measured. The full-length runs, the netlist smoke test and coverage were not run.
