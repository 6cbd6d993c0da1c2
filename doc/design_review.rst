Design review
=============

The architecture was reviewed before design work against the requirements alone. Each fault below was shown with a failing case, and the fix is in the specification. The table names the test or run that covers it. A row whose fix is not built says so, and it is also listed in the known issues of ``README.md``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Strip ``s`` starts at byte ``22s`` of a plane row. Fixed 8-word bursts wrap inside their aligned block, so strip 2 of level 0 (words 5 to 13) fetches 16 words, the read factor rises to 1.9 to 2.6 and the worst SDRAM needs 83% of peak.
     - Word-granular reads (back-to-back READs in the open row), so a strip row fetches 8 or 9 words. Read factor 1.49.
     - ``tests/unit/sdram`` ``unaligned``; ``tests/unit/core`` request check; ``tests/top`` ``bandread``
   * - R2
     - serious
     - 785 windows of level-0 strip 7 run 2,048 trees and all others reject at tree 0 (average 31.997). One engine needs 6.43 M cycles against 3.75 M available, and the others idle.
     - Split on idle: an idle engine takes the lower half of the remaining window rows of the busiest running strip and restarts its integral there. The older frame is served first.
     - ``make -C tests/unit/core performance`` (strip case within the deadline with memory answering at once); the throughput model shows 150 windows unfinished under the shared SDRAM, see S1
   * - R3
     - serious
     - A 479-line frame with PCLK running is never ended, so its deadline never starts and every later frame is left unfinished. A 481-line frame writes past its slot.
     - A frame is complete at its 480th good line and is dropped at a bad line, an early VSYNC or a clock loss, with its slot freed. Extra lines are discarded and reported by ``LONG``.
     - ``tests/unit/capture``; ``tests/top`` ``malformed``
   * - R4
     - moderate
     - Loader bursts queued before a deadline abort return after the engine took a new strip and are taken as its rows. After a core reset alone, a crossing FIFO keeps one pointer and loses the other.
     - Loader requests carry the strip sequence number, stale returns are dropped, and a slot is freed only when its reads have drained. Single-domain resets are sequenced from ``clk_sys`` with both FIFO halves held.
     - ``tests/unit/core`` ``abort_stale``, deadline and reset tests; Murphi ``frame_loaders``; ``tests/top`` ``resets``
   * - R5
     - moderate
     - The detection threshold written mid-frame applies to some levels and not others, and a 27-bit value crossing bit by bit is seen as a value never written.
     - Staging registers, ``COMMIT``, and a configuration set copied at frame start through one handshake and carried with the frame. The set number is in the header.
     - ``tests/unit/host``; ``tests/top`` ``commit``
   * - R6
     - moderate
     - A node with ``y1 = 31`` reads a ring row that the loader may or may not have overwritten, so records depend on SDRAM arbitration.
     - Descriptors with any field out of range are refused with ``MODEL_ERR``, and the model applies the same rule.
     - ``tests/unit/host`` refusal tests; ``tests/model`` refusal rule; ``tests/top`` ``descriptor_range``
   * - R7
     - moderate
     - Suppression of frame N reads its hit list while frame N+1 already produces hits.
     - Two hit lists per camera, used by alternate frames.
     - ``tests/unit/records`` overlap case
   * - R8
     - moderate
     - Line buffers of three computed levels need at least 16 EBRs per camera, and records another. A direct RGB565 LUV table needs 85 EBRs.
     - Extraction 32 EBRs and suppression 6 in the budget, and LUV by three small tables and integer arithmetic.
     - ``runs/top-pnr-4`` utilization: 188 EBRs in all, above the 172 budgeted, see the known issues
   * - R9
     - moderate
     - MISO changed after the detected falling edge reaches the host up to 39 ns after it, leaving 11 ns of setup at 10 MHz.
     - MISO changes just after the detected rising edge, and a turnaround byte precedes read data.
     - ``doc/interface.rst`` SPI budget; ``tests/unit/host`` 40/60 and 60/40 duty

Second review
-------------

A second reading of the plan against the requirements found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - 780 windows run all 2,048 trees and the rest one (average 31.8), in the last strips dispatched. They hold all three engines for 17 ms, loading stops, and 3.7 MB must be read in the remaining 16.3 ms, above the bandwidth left.
     - Confirmed by the throughput model (465 windows unfinished, and 150 in the R2 strip case). Built: one group fetch shared by the engines and odd plane strides (``doc/core.rst``). Four engines at 125 MHz still leave 5 and 12 windows unfinished at a camera clock 2% fast, so the rest of the fix in ``doc/throughput.rst`` is open: 80% SDRAM efficiency and a 150 MHz core. Not closed, listed in the known issues.
     - ``tests/model/test_throughput.py``; ``python3 -m model.throughput --check``; ``tests/unit/core`` ``group_fetch``
   * - S2
     - serious
     - A configuration copied at frame N+1's start changes the tree count and threshold of frame N, still in evaluation.
     - The copied set travels with the frame's messages, and every unit uses the set of the frame it processes.
     - ``tests/top`` ``commit``
   * - S3
     - serious
     - The host disables the detector and loads a model while a frame is still evaluated, which mixes two models.
     - Model writes are accepted only with ``DETECT_EN`` clear and no frame in evaluation (``MODEL_IDLE``).
     - ``tests/unit/host``; ``tests/top`` ``model_refused``
   * - S4
     - moderate
     - Camera 0 is shown and unplugged. A display select carried in the camera sets never reaches the monitor.
     - Display select crosses to the monitor by its own handshake and applies at the monitor's next frame start.
     - ``tests/monitor`` (a select written mid-frame applies at the monitor's next frame, whatever the cameras do). The top-level testbench does not yet switch the display while the shown camera is unplugged.
   * - S5
     - moderate
     - A frame start between two host writes copies a half-written set (new tree count, old threshold).
     - ``COMMIT`` register. Frame starts copy the last committed set, and each commit advances the set number.
     - ``tests/unit/host``; ``tests/top`` ``commit``
   * - S6
     - moderate
     - A dropped frame publishes while the host reads the last set, and the host reads half of each.
     - Three record sets per camera. A header read holds the newest set until released. Sets publish in frame order.
     - ``tests/unit/records``; ``tests/unit/host``; ``tests/top`` ``hold``
