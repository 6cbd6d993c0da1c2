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
     - Confirmed by the throughput model (465 windows unfinished, and 150 in the R2 strip case). Built: one group fetch shared by the engines and odd plane strides (``doc/core.rst``), then the chosen change of ``doc/throughput.rst``, reviewed below: a deadline from the measured frame period, two integration lanes per band loader and a full-page-burst SDRAM controller. The full-length runs of ``runs/top-sim-4`` show the ``clustered``, ``latest``, ``strip`` and ``skewed`` cases with no window unfinished over five frames per camera, records at most 29.44 ms after the last line, and the controllers at 90.3% and 90.5% of the peak under that traffic.
     - ``tests/model/test_throughput.py``; ``python3 -m model.throughput --check``; ``tests/unit/core`` ``group_fetch``; ``make full-length``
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
     - ``tests/monitor`` (a select written mid-frame applies at the monitor's next frame, whatever the cameras do). ``tests/top`` ``display_switch`` (camera 0 shown and unplugged, then the display switched: the monitor shows camera 1 from its next frame start).
   * - S5
     - moderate
     - A frame start between two host writes copies a half-written set (new tree count, old threshold).
     - ``COMMIT`` register. Frame starts copy the last committed set, and each commit advances the set number.
     - ``tests/unit/host``; ``tests/top`` ``commit``
   * - S6
     - moderate
     - A dropped frame publishes while the host reads the last set, and the host reads half of each.
     - Three record sets per camera. A header read holds the newest set until released. Sets publish in frame order. After release 1.0 the rule became the oldest unread set, which rows T1 and T2 review.
     - ``tests/unit/records``; ``tests/unit/host``; ``tests/top`` ``hold``

Review of the throughput change
-------------------------------

The chosen change of ``doc/throughput.rst`` (deadline from the frame period, two loader lanes, a 90% SDRAM controller) changes the architecture, so it was reviewed against the requirements in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S7
     - serious
     - The camera period shrinks from one frame to the next (blanking from nominal to the shortest, or a clock ramping from 24.00 to 24.48 MHz over ten frames). ``D`` still comes from the previous, longer period, so the records leave 7.1 ms late, or 65 us per frame against 36 us of slack.
     - At the next frame start frame control measures the completed frame's own period and sends ``DEADLINE_CUT``, which brings its deadline forward to that period less the reserve. The start comes at least 21.7 ms before the new deadline.
     - ``tests/frame_control`` deadline test (shorter blanking); ``tests/unit/core`` ``deadline_cut``; ``tests/top`` ``blanking``
   * - S8
     - serious
     - Both cameras reach ``D`` within the same 832 us window. The 2,000 us reserve leaves out the time from the last line to ``FRAME_COMPLETE`` (up to 110 us), so the last record byte leaves 79 us after the period.
     - Reserve raised to 2,200 us: 110 us backlog, 300 us suppression, 1,700 us for 2,125 bytes at 10 MHz SPI and 90 us for the host's response. The SPI clock and the host's response are marked as assumed in the specification.
     - ``tests/frame_control`` deadline test (``D = P - 2,200``); ``tests/model/test_throughput.py`` reserve budget. Two full record sets at once are not simulated at the top level.
   * - S9
     - moderate
     - The SDRAM controller reaches the requirements' 70%. The hardest frame within the budget then leaves 220 windows unfinished (``latest``) and 212 (``clustered``), and the four-engine fallback also fails.
     - The contradiction is recorded with its arithmetic in the specification (Core clock): the requirement of full evaluation is kept, and a controller that moves 90% of the peak on the traffic after the last line is a release condition.
     - ``python3 -m model.throughput latest clustered --preset chosen --efficiency 0.70`` (``runs/throughput-2``). The controller moves 89.4% with group rows and 85.5% with strip rows in ``tests/unit/sdram`` ``efficiency`` and ``efficiency_strips`` (``runs/sdram-2``), short of 90%.
   * - S10
     - moderate
     - First frame after a reset or a clock loss with the hardest frame: ``D`` from its own capture is 30,471 us, and the ``latest`` case ends at 29.99 ms, 0.48 ms before it, inside the model's calibration spread.
     - The first frame takes the nominal period (``D`` = 31,120 us), and the next start corrects it through ``DEADLINE_CUT``.
     - ``tests/frame_control`` deadline test (first frame, clock loss); ``python3 -m model.throughput latest --preset chosen --frame 0``, 29.99 ms of 31.12
   * - S11
     - moderate
     - A spurious or aborted frame start 1.5 ms before a real one gives ``P`` = 1,500 us, so ``P - 2,000`` wraps to 65,036 us (records 32 ms late) or clamps to 0 (a complete frame is not evaluated).
     - A period that is not longer than the frame's own time from start to completion, a saturated period and the first period after a clock loss are replaced by the nominal one, and every subtraction clamps at 0.
     - ``tests/frame_control`` deadline test (start 500 us early, 70 ms gap, clock loss)
   * - S12
     - moderate
     - Two heavy frames in a row: 11.8 ms of loading after the last line at 222 MB/s move only 2.62 MB, a reread factor of 1.03, while group rows need about 1.14.
     - No change. The model runs every frame back to back with the same tree counts, and now reports the bytes read after the last line: 2.79 MB (1.09 of the cell bytes, 1.17 over the frame) at 237 MB/s, loaded 11.79 ms after the last line, because the next frame writes nothing during its blanking.
     - ``python3 -m model.throughput --preset chosen`` (``late MB`` and ``loaded`` columns); ``tests/model/test_throughput.py``
   * - S13
     - moderate
     - The fallback of four engines per camera counts 204 of 208 EBRs. At the requirements' 10 EBRs per engine it needs 208 of 208, which leaves nothing for the second release.
     - Recorded in ``doc/throughput.rst``: the built engine uses 12 EBRs, so the fallback needs 212, or 204 with the return FIFOs in distributed RAM, and at most 4 remain for grade 7.
     - Not built
   * - S14
     - low
     - The two-lane row memory is a 512 x 36 block RAM, which exists only in pseudo-dual-port mode, one read and one write port.
     - The plan names ``PDPW16KD``: the write port stores returns one channel half at a time under its byte enables, and the read port serves both lanes from one address.
     - Not built
   * - S15
     - low
     - The core clock paragraph charged 4 cycles per tree. At the measured 4.23 the average load takes 18.7 ms, not 17.7.
     - Restated in the specification (Core clock).
     - ``tests/model/test_throughput.py`` full-issue frame at 4.23 cycles per tree (18.71 ms)

Review of the interface changes after release 1.0
-------------------------------------------------

The changes made after release 1.0 were reviewed against the requirements and the specification from ``doc/spec.rst``, ``doc/interface.rst``, ``doc/clocks.rst``, ``doc/core.rst``, ``doc/records.rst``, ``doc/extract.rst`` and ``doc/sdram.rst`` and the RTL files ``rtl/records/records.sv``, ``rtl/extract/channel_extract.sv``, ``rtl/top/camera_chain.sv``, ``rtl/top/detector_top.sv``, ``rtl/frame/frame_control.sv``, ``rtl/monitor/monitor_port.sv``, ``rtl/core/model_store.sv``, ``rtl/core/tree_engine.sv`` and ``rtl/core/strip_dispatcher.sv``. The cases were worked by hand, and no simulation or placement was run for this review. The changes are the queue of unread record sets, the abort rule of the extraction, frame control's message output register, the monitor port beside each SDRAM channel, the model store's four-slot rotation and the count of windows reported as a frame ends.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - moderate
     - Frame 100 has 12 records and is still evaluated 14 ms after its last line (the average load takes 18.7 ms). In those 14 ms ``VSYNC`` rises seven times 2 ms apart, so frames 101 to 106 are each dropped with ``DROP_SHORT`` and frame 107 is captured. The core ends frames in order, so the six drop headers wait behind frame 100 and follow its set within a few microseconds, each taking some tens of ``clk_core`` cycles in the records unit. The header of frame 106 finds six sets unread (100 to 105), and the queue rule loses frame 100, long before the 90 us that the specification allows the host to respond. The records of a complete frame never leave, against the requirement that they leave within one frame period. The interface's sentence that a burst of header-only sets never replaces an unread set is false from six on.
     - A publication that finds six sets unread loses the oldest unread set without records. At most three of the seven sets involved have records, because three record sets are shared by the writer, the held set and the unread ones, so a header-only set is always there to lose. A record set is then lost only through the record-set rule, and the frame numbers still show the gap.
     - Built: a full queue loses its oldest unread set without records. ``tests/unit/records`` (bursts of drop headers after a set with records, and eight sets with records), ``tests/top`` ``drop_burst_records`` and ``drop_burst_light`` (``runs/records-queue-1``).
   * - T2
     - low
     - Camera 1 publishes frame 200 with records and, 1 us later, the drop header of frame 201. Before the interrupt is served, you read the whole 2,048-byte window of camera 0 in one transaction. The fetch two bytes ahead reaches 0x1800 and holds frame 200, which leaves the queue. Your header read of ``RECORDS1`` then releases frame 200 and holds frame 201, so the records of frame 200 are never read. Under the former rule such a read held only the newest set, which the next header read held again, so the read itself lost nothing.
     - Stop the address of a read burst at the last byte of a record window, as at ``MODEL_DATA``, and do not advance a burst into a window from below it, so that a fetch ahead never holds a set. A transaction addressed at offset 0 that stops before the turnaround still holds, as documented.
     - Built: a set is held only by a read transaction whose first address is window offset 0, so a burst or the fetch ahead that enters a window from below reads it without a hold. ``tests/unit/host`` (reads of 0x17F0 to 0x17FF and bursts across both windows), ``tests/top`` ``read_past_window``.
   * - T3
     - none
     - The abort rule of the extraction was checked for a frame aborted before it arrives, while it arrives and with only its last rows left, and for a start in the abort cycle. The number of a dropped frame is reused only at the fourth later start, and that start cannot pass the dropped frame's pixels, because starts travel in order with the pixels through the capture FIFO. A later start clears ``current``, so an abort never reaches the last rows of an earlier complete frame. The pixel numbers and the extraction count the same starts from the same reset, and the pyramid abort is withheld while a complete frame's rows are outstanding. No failing case was found.
     - No change.
     - ``tests/unit/extract`` abort cases
   * - T4
     - none
     - Frame control's output register with a spare was checked around a core reset. The busy flag rises at the first step of the sequence, before the core enters reset, so ``message_valid`` falls early and a message that the core takes in the cycle the flag rises stays taken. Replay messages load only into an empty register and step only when taken. ``message_valid`` rises one cycle after busy clears, three cycles after the core's ``message_ready`` rises. A ``ROWS`` count sampled a few cycles early is followed by another, because the pending flag is set again by every change. No failing case was found. The busy flag's path from the sequencer into each chain's valid register has not been timed, because the complete design has not been placed and routed with the output register (``runs/frame-ooc-2``).
     - No change.
     - ``tests/frame_control`` ``stage_tb``; ``tests/top`` ``first_cycle``
   * - T5
     - none
     - The monitor port was checked at a pixel reset. The port's ``open`` and the channel's port enable come from the same register, so no command is taken after the port stops counting its credits as busy, and ``in_flight`` covers every accepted burst until its last word. The reader grants at most 4 bursts (128 words), within the port's 7 credits, and the address restarts only at a frame's first grant, after the previous image has been fetched. With the five added cycles a burst needs 415 cycles, within the 760 that the FIFO covers. No failing case was found.
     - No change.
     - ``tests/monitor`` (close after a grant and with 60 words in flight)
   * - T6
     - none
     - The four-slot rotation was checked for one to four engines. Only one engine owns consecutive slots, and there every cycle is its slot, so a request loaded after a repeated acknowledgement is still read in its own cycle. With three engines the unused fourth slot keeps engine 0 from that case. All slot counters and beat phases are reset from the same ``rst_core``. A tree is written in cycle S + 5 for its issue in S + 6, model writes need ``MODEL_IDLE``, and a return that lands after a strip start cannot match the cleared tags. No failing case was found.
     - No change.
     - ``tests/unit/core`` ``throughput`` (4.17 cycles per window-tree) and the bit-exact frame tests
   * - T7
     - low
     - The count rule is stated three ways. The specification and the paragraph on reported windows in ``doc/core.rst`` count a window reported in the cycle its frame ends, or in the two after, as done with its hit, while the Frame table section of ``doc/core.rst`` still says that such a window is not counted. The top-level scenario ``deadline_edge`` compares the records with the model over the windows finished before the ending cycle only, and its line in ``tests/top/known_misses.tsv`` gives the former behaviour as its reason. With every window of that scenario a hit, any window reported in the three cycles is a hit in the design and missing from the scenario's model, so the scenario can fail on its own expectation and never leave the list.
     - Remove the Frame table sentence. Let ``deadline_edge`` model the windows reported before the stop reaches the engine (up to two cycles after the ending cycle), and change or remove its listed miss once it has run.
     - Built: the Frame table sentence now defers to the section on frame ends, ``deadline_edge`` compares the records over every window the engines reported and passes on ``8ea5978``, and its listed miss is removed. The rule is also covered by ``tests/unit/core`` ``end_cycle`` (hits and unfinished windows add up to 1,505 in each of 160 frames).
