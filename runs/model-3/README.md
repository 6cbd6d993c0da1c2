# Model checks seen to fail

Each rule of the memory protocol was removed in a copy of its model, and the copy was run at a size that finishes. Every copy was rejected, so each check can fail. The copies are not kept. The command was `model/murphi/check.sh COPY NAME build/sdram/mutants SIZES`.

| Model | Rule removed | Size | Error | States |
|---|---|---|---|---|
| frame slots | `SLOT_FREE` waits for the slot's reads | 2 slots, 3 buffers, 4 frames, 2 loaders, 1 row | slot written while read for another frame | 23,524 |
| frame slots | stale returns dropped by sequence number | same | loader took a row of another frame or an unwritten row | 139,071 |
| frame slots | buffer taken from any frame neither read nor newest displayable | same | no RGB buffer can be taken | 608,663 |
| SDRAM pipeline | look-ahead never accesses (a read in the look-ahead register may pass) | 2 banks, 2 rows, 2 columns | READ returns stale data | 10,395 |
| SDRAM pipeline | next command waits for a due refresh | same | refresh starved | 1,918,269 |
| SDRAM pipeline | WRITE waits `CAS_LATENCY + 2` after READ (one cycle less) | same | WRITE while read data is on DQ | 4,216 |
| SDRAM pipeline | tRAS from the registered ACTIVATE (one cycle less) | same | tRAS violated | 577 |

One more copy let the look-ahead open banks while a refresh was due. It passed (5,703,339 states), because the look-ahead needs a current command and a due refresh waits for the current command to finish, so that guard is kept only for clarity.
