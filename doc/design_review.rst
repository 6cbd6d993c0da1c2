Design review
=============

The architecture was reviewed before design work against the requirements alone. Each fault below was shown with a failing case, and the fix is in the specification. The table names the test or run that covers it. A row whose test does not exist yet says so, and such rows are also listed in the known issues of ``README.md``.

======  ========  ==========================================================  ==========================================================  ==========================================
Id      Severity  Failing case                                                Fix                                                         Covered by
======  ========  ==========================================================  ==========================================================  ==========================================
R1      serious   Strip ``s`` starts at byte ``22s`` of a plane row. Fixed    Word-granular reads (back-to-back READs in the open row),  ``tests/unit/sdram`` unaligned strip test
                  8-word bursts wrap inside their aligned block, so strip 2   so a strip row fetches 8 or 9 words. Read factor 1.49.     (fetched words); top-level band-read
                  of level 0 (words 5 to 13) fetches 16 words, the read                                                                   factor report
                  factor rises to 1.9 to 2.6 and the worst SDRAM needs 83%
                  of peak.
R2      serious   785 windows of level-0 strip 7 run 2,048 trees, all others  Split on idle: an idle engine takes the lower half of the    ``tests/unit/core`` concentrated-work
                  reject at tree 0 (average 31.997). One engine needs 6.43 M  remaining window rows of the busiest running strip and      frames; ``make core-cycles``
                  cycles against 3.75 M available, and the others idle.       restarts its integral there. Older frame first.
R3      serious   A 479-line frame with PCLK running is never ended, its     A frame is complete at its 480th good line and dropped at  ``tests/top`` ``malformed`` scenario;
                  deadline never starts and every later frame is left         a bad line, an early ``VSYNC`` or clock loss. Its slot is  ``tests/unit/capture``
                  unfinished. A 481-line frame writes past its slot.          freed. Extra lines are discarded and counted (``LONG``).
R4      moderate  Loader bursts queued before a deadline abort return after  Loader requests carry the strip sequence number and stale  ``tests/unit/core`` stale-return test;
                  the engine took a new strip and are taken as its rows.      returns are dropped. Single-domain resets are sequenced    ``tests/top`` ``reset_*`` scenarios
                  After a core reset alone, a crossing FIFO keeps one         from ``clk_sys`` with both FIFO halves held.
                  pointer and loses the other.
R5      moderate  The detection threshold written mid-frame applies to some  Staging registers, ``COMMIT``, and a configuration set     ``tests/top`` ``config_midframe``
                  levels and not others, and a 27-bit value crossing bit by  copied at frame start through one handshake and carried
                  bit is seen as a value never written.                       with the frame. The set number is in the header.
R6      moderate  A node with ``y1 = 31`` reads a ring row that the loader    Descriptors with any field out of range are refused with   ``tests/unit/host`` descriptor refusal;
                  may or may not have overwritten, so records depend on      ``MODEL_ERR``, and the model applies the same rule.         ``tests/top`` ``bad_descriptor``
                  SDRAM arbitration.
R7      moderate  Suppression of frame N reads its hit list while frame N+1  Two hit lists per camera, used by alternate frames.         ``tests/unit/records`` overlap test
                  already produces hits.
R8      moderate  Line buffers of three computed levels need at least 16     Extraction 32 EBRs and suppression 6 in the budget, and    Utilization of the first full place and
                  EBRs per camera, and records another. A direct RGB565 LUV  LUV by three small tables and integer arithmetic.          route (``runs/``)
                  table needs 85 EBRs.
R9      moderate  MISO changed after the detected falling edge reaches the   MISO changes just after the detected rising edge, and a    ``doc/interface.rst`` SPI budget;
                  host up to 39 ns after it, leaving 11 ns of setup at 10    turnaround byte precedes read data.                        ``tests/unit/host`` 40/60 duty test
                  MHz.
======  ========  ==========================================================  ==========================================================  ==========================================

Second review
-------------

A second reading of the plan against the requirements found the cases below.

======  ========  ==========================================================  ==========================================================  ==========================================
Id      Severity  Failing case                                                Fix                                                         Covered by
======  ========  ==========================================================  ==========================================================  ==========================================
S1      serious   780 windows run all 2,048 trees and the rest one (average   Confirmed by the throughput model (465 windows unfinished,  ``tests/model/test_throughput.py``;
                  31.8), in the last strips dispatched. They hold all three   and 150 in the R2 strip case). Built: one group fetch       ``python3 -m model.throughput --check``;
                  engines for 17 ms, loading stops, and 3.7 MB must be read   shared by the engines and odd plane strides                 ``tests/unit/core`` ``group_fetch``. Not
                  in the remaining 16.3 ms, above the bandwidth left.         (``doc/core.rst``). Four engines at 125 MHz still leave 5   closed, listed in the known issues.
                                                                              and 12 windows unfinished at a PCLK 2% fast, so the rest
                                                                              of the fix in ``doc/throughput.rst`` is open: 80% SDRAM
                                                                              efficiency and a 150 MHz core.
S2      serious   A configuration copied at frame N+1's start changes the    The copied set travels with the frame's slot, and every    ``tests/top`` ``config_midframe``
                  tree count and threshold of frame N, still in evaluation.  unit uses the set of the frame it processes.
S3      serious   The host disables the detector and loads a model while a   Model writes are accepted only with ``DETECT_EN`` clear    ``tests/top`` ``model_write_refused``
                  frame is still evaluated, which mixes two models.           and no frame in evaluation (``MODEL_IDLE``).
S4      moderate  Camera 0 is shown and unplugged. A display select carried  Display select crosses to the monitor by its own           ``tests/top`` ``unplug`` scenario
                  in the camera sets never reaches the monitor.               handshake and applies at the monitor's next frame start.
S5      moderate  A frame start between two host writes copies a half-       ``COMMIT`` register. Frame starts copy the last committed  ``tests/top`` ``config_midframe``
                  written set (new tree count, old threshold).               set, and each commit advances the set number.
S6      moderate  A dropped frame publishes while the host reads the last    Three record sets per camera. A header read holds the      ``tests/unit/records``, ``tests/top``
                  set, and the host reads half of each.                       newest set until released. Sets publish in frame order.    ``record_hold``
======  ========  ==========================================================  ==========================================================  ==========================================
