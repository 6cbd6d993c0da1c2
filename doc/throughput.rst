Frame throughput
================

The throughput model in ``model/throughput`` follows one camera through eight back-to-back frames in steps of 1 us. It holds the camera's line timing, the pyramid writer, one SDRAM shared by the writes, the monitor and the band loaders, three engines with their 32-row rings and the strip dispatcher. It counts bytes and cycles, not values, so it runs a frame in about two seconds and takes its per-window tree counts from a map. You use it to find out whether a frame is fully evaluated by its deadline, and what limits it when it is not.

The model shows that the clustered-work case of the design review (S1) holds. It also shows that the skewed and strip cases of ``tests/cases`` leave windows unfinished. The cause is the same in all three. Band loading after the last line needs 23.8 ms at 70% SDRAM efficiency, and work that the engines cannot overlap with it is added on top. The recommended fix is a group fetch shared by the three engines, an SDRAM controller that reaches 80% efficiency, and a core clock of 150 MHz.

Model
-----

=================  ==========================================================================================
Part               Behaviour
=================  ==========================================================================================
Camera             640x480, 24 MHz PCLK, 1,568 PCLK per line, 510 lines per frame (33.32 ms), first line 17
Pyramid writer     A cell row can be written after the camera line that completes it: line ``2y+3`` for level
                   0, ``4y+7`` for level 4, ``8y+15`` for level 8, and the lower source row for a resampled
                   level. Each line also writes its 1,280 RGB bytes.
SDRAM              400 MB/s peak times the efficiency. Each step serves the writes first, then the monitor
                   (36.9 MB/s, the camera is shown), then the loaders in equal shares.
Band loaders       Fetch whole words of all ten planes per cell row. A row is read only after its write has
                   been served, and at most to cell row ``2j+30`` while window row ``j`` is the oldest
                   unfinished one.
Engines            4 cycles per tree, 2 per window switch, 32 per cell row written into the ring (64 per
                   window-row step) and 64 per strip or split start
Dispatcher         Older frame first, level then strip, start when the first window row is readable, split on
                   idle as in the specification, deadline 30 ms after the last line
=================  ==========================================================================================

Each figure below is that of the worst of frames 1 to 6, which have a frame before them and a frame captured while they are evaluated. Three pyramid slots suffice at every setting below, so slot preemption is not modelled.

Running the model
-----------------

You run every case with the baseline settings, or a few cases with changed settings, as follows::

   python3 -m model.throughput
   python3 -m model.throughput clustered latest --preset recommended --efficiency 0.75

The command prints one line per case and takes about two minutes for all twelve. With ``--check`` it returns 1 if any case of at most 32 trees per window leaves a window unfinished.

=====================  =====================================================================
Option                 Meaning
=====================  =====================================================================
``--preset``           ``baseline`` (the specification) or ``recommended`` (the fix below)
``--efficiency``       SDRAM efficiency as a fraction of peak
``--fetch``            ``strip`` (one fetch per strip), ``shared`` (group fetch), ``ideal``
``--sibling-wait-us``  time a group strip holds its first fetch for its unstarted neighbours
``--core-mhz``         core clock
``--engines``          engines per camera
``--order``            ``level`` (level then strip) or ``reverse`` (smallest level first)
``--park-rows``        window rows a strip runs before it may park while it waits for the camera
``--pclk-mhz``         camera pixel clock
``--before``           case of the frames before the measured one, which is then frame 6
``--no-monitor``       leaves the monitor reads out
``--no-split``         turns split on idle off
=====================  =====================================================================

==============  ========================================================================================
Column          Content
==============  ========================================================================================
``end ms``      end of evaluation after the frame's last line, 30.00 when the deadline ended it
``unfinished``  windows not evaluated by the deadline
``sdram``       share of the 400 MB/s peak used from the last line to the end of evaluation
``loads MB/s``  band loader traffic over the same interval
``engines``     share of engine cycles spent on windows, ring writes and starts over the same interval
``reads``       band bytes fetched for the frame over its 2,549,760 cell bytes
==============  ========================================================================================

Cases
-----

The maps of the generated cases are the tree counts that the bit-exact model returns for them at 640x480. They are computed once and kept under ``build/throughput/cases``.

===================  =====================================================================  ============
Case                 Tree counts                                                            Trees/window
===================  =====================================================================  ============
``ones``             every window one tree                                                  1.00
``flat32``           every window 32 trees                                                  32.00
``flat64``           every window 64 trees, beyond the budget                               64.00
``uniform``          generated ``uniform-figures``                                          31.42
``skewed``           generated ``skewed``, seven level-0 blocks run every tree              31.40
``strip``            generated ``strip``, 785 windows of level-0 strip 7 run every tree     32.00
``level2``           generated ``level2``, level-2 strip 4 runs 1,100 trees                 26.88
``clustered``        the last 780 windows of the dispatch order run every tree, the rest 1  31.80
``clustered-first``  the same with the order reversed, so the heavy windows are in level 0  31.80
``latest``           the 785 windows that a frame of 1-tree windows finishes last under     32.00
                     the chosen settings run every tree, the rest 1
``early``            the first 785 windows of the dispatch order run every tree             32.00
``bottom``           the 785 windows whose rows the camera delivers last run every tree     32.00
===================  =====================================================================  ============

At most 785 windows can run all 2,048 trees while the others run one and the average stays at 32. The ``latest`` case is the hardest placement for the chosen settings, because the dispatcher cannot know a window's tree count before it evaluates it.

Results
-------

Baseline settings (``python3 -m model.throughput --preset baseline``):

===================  ======  ==========  =====  ==========  =======  =====
Case                 End ms  Unfinished  SDRAM  Loads MB/s  Engines  Reads
===================  ======  ==========  =====  ==========  =======  =====
``ones``             23.84   0           70.0%  150.2       7.2%     1.495
``flat32``           24.96   0           68.3%  143.5       70.9%    1.495
``uniform``          26.47   0           66.4%  135.2       66.6%    1.495
``skewed``           30.00   5,537       58.8%  103.9       53.6%    1.292
``strip``            30.00   150         62.6%  119.0       52.0%    1.494
``level2``           29.48   0           63.5%  122.6       53.4%    1.501
``clustered``        30.00   465         62.1%  117.1       28.6%    1.471
``clustered-first``  30.00   90          62.7%  119.2       56.1%    1.495
``latest``           30.00   471         62.1%  117.0       28.6%    1.470
``early``            30.00   115         63.1%  121.1       52.5%    1.493
``bottom``           30.00   1,962       60.8%  111.5       54.0%    1.406
===================  ======  ==========  =====  ==========  =======  =====

Recommended settings (``python3 -m model.throughput --preset recommended``):

===================  ======  ==========  =====  ==========  =======  =====
Case                 End ms  Unfinished  SDRAM  Loads MB/s  Engines  Reads
===================  ======  ==========  =====  ==========  =======  =====
``ones``             14.31   0           79.9%  195.1       10.0%    1.170
``flat32``           19.54   0           71.5%  157.7       75.4%    1.284
``uniform``          21.21   0           74.0%  167.0       69.3%    1.469
``skewed``           24.11   0           65.1%  130.5       53.3%    1.319
``strip``            26.67   0           65.5%  131.2       59.1%    1.430
``level2``           21.18   0           69.2%  148.2       62.1%    1.294
``clustered``        28.21   0           57.8%  100.1       55.4%    1.185
``clustered-first``  24.90   0           65.8%  133.1       62.8%    1.374
``latest``           28.28   0           57.6%  99.1        55.6%    1.178
``early``            22.98   0           69.7%  149.5       53.6%    1.402
``bottom``           27.89   0           61.9%  116.3       56.4%    1.342
===================  ======  ==========  =====  ==========  =======  =====

The ``flat64`` frame is beyond the budget and leaves 9,075 windows unfinished on the baseline and 1,416 with the fix, as it may. The read factor rises in the compute-bound cases because engines that run at different speeds fall out of step and fetch their strips alone. Those cases do not need the bandwidth.

What the clustered case costs
-----------------------------

A frame is evaluated after its last line, because a strip runs the full height of its level and the engines serve the older frame while the newer one is captured. Only the three strips that the engines take during capture follow the camera. So nearly all of the 3,789,600 band bytes are read after the last line, while the next frame's writes (101 MB/s during its lines) and the monitor (36.9 MB/s) come first. At 70% efficiency the loaders get about 150 MB/s, and a frame of 1-tree windows ends 23.84 ms after its last line.

The 780 heavy windows of the clustered case need 780 x 2,048 x 4 / 3 = 2.13 M cycles on each engine, 17.0 ms at 125 MHz. They are the last windows dispatched, so they start when the loading is nearly done, and 23.8 + 17.0 = 40.8 ms exceeds the 30.0 ms deadline. The model leaves 465 windows unfinished. Over a frame period the SDRAM is not short. It carries 8.18 MB of the 9.33 MB that it can move at 70%, but the band reads cannot be moved into the time when the engines compute.

No dispatch order or split rule removes this. Whatever the order, some 785 windows are the last ones that a frame of 1-tree windows evaluates, and the ``latest`` case gives those windows every tree. With ``L`` the end time of the 1-tree frame and ``f`` the core clock, that frame needs about::

   L + 785 x 2,048 x 4 / (3 f) <= 30.0 ms

At the baseline ``L = 23.84`` ms and the right-hand term is 17.15 ms. Reversing the level order only moves the heavy windows, and the reversed order leaves 548 windows of its own ``latest`` case unfinished. Both ``L`` and the compute term must shrink.

The skewed and strip cases fail for a related reason. A heavy block holds one or two engines, the others run out of strips, and the memory is idle while the heavy rows are evaluated.

Recommended changes
-------------------

Group fetch
~~~~~~~~~~~

One band loader per camera serves the three rings. Strips ``3g`` to ``3g+2`` of a level form a group, which covers cells ``66g`` to ``66g+75``. When the engines working on strips of one group wait for the same cell row of the same frame and level, and each has ring room, the loader fetches the group row once (19 or 20 words per plane) and writes each ring. Otherwise it fetches the strip's own 8 or 9 words, as the baseline does. A strip whose group neighbours are not yet started holds its first fetch for up to 50 us (7,500 cycles at 150 MHz), so that the three strips of a group start in step. A longer hold idles engines behind a heavy strip, and 500 us already leaves 85 windows of the ``strip`` case unfinished.

The loader keeps one integral ``G`` over the group, modulo 2^18, and writes ring ``k`` (strip ``3g+k``, column offset ``o = 22k``) with::

   I_k(y, x) = (G(y, o + x) - G(y, o)) mod 2**18

This equals the strip integral of the specification for the same start row, because both sides sum the same cells and the modulus cancels. The read factor is 1.146 when the three strips move in step and 1.17 to 1.19 in the light and clustered cases of the model.

SDRAM efficiency of 80%
~~~~~~~~~~~~~~~~~~~~~~~

The model assumes that the controller moves 80% of the peak, 320 MB/s, on this mix of traffic. That needs two things that the baseline does not state.

- Consecutive planes must start in different banks. With the specification's layout, the planes of levels 1 and 7 are 28 and 4 blocks of 2 KB long, so all ten planes of each of these levels start in the same bank, and every plane change costs tRP + tRCD = 4 cycles. Rounding every plane up to an odd number of blocks makes consecutive planes rotate banks. The production slot then grows from 665,600 to 701,440 words, within the 0x0B0000 words of a slot.
- The controller activates the next run's bank while the current run transfers and ends a full-page read with the next command. Runs in different banks then follow with no idle cycle. The two cell rows of one window-row step lie in the same SDRAM row of a plane in most cases and need no second ACTIVE.

With group runs of 19 or 20 words, refresh (about 0.6%) and read-to-write turnarounds of about 2 cycles are the remaining losses, so 80% leaves room. The full-length run must show at least 80% on the shown camera's SDRAM.

Core clock of 150 MHz
~~~~~~~~~~~~~~~~~~~~~

With the group fetch and 80% efficiency, the 1-tree frame ends at ``L = 14.31`` ms. The heavy tail then needs::

   f >= 785 x 2,048 x 4 / 3 / (30.0 ms - 14.31 ms) = 136.6 MHz

The 500 MHz VCO gives 125 or 166.7 MHz. A VCO of 600 MHz (25 MHz x 24) gives ``clk_core`` at 150 MHz by 4 and keeps ``clk_sys`` (divide by 6), ``clk_pix`` (24) and ``clk_sdram_shift`` (6) exact. The tail then takes 14.29 ms and the ``latest`` case ends at 28.28 ms in every frame. Core units are then closed out of context at 200 MHz instead of 167 MHz.

Cost
~~~~

==============================  ========================================  ==========================================
Change                          EBR                                       LUTs and flip-flops
==============================  ========================================  ==========================================
Group fetch, as built           none, each loader keeps its accumulator   1,366 more LUT4 cells, 567 more flip-flops
                                and return FIFO                           and 51 more RAM write cells per core
Odd plane strides               none                                      none
Bank-interleaved controller     none                                      not yet synthesized
Core clock 150 MHz              none                                      none, timing only
==============================  ========================================  ==========================================

The figures of the group fetch are from ``runs/core-ooc-2``. The group fetch joins the loaders' requests and steers each returned word to the loaders whose strips hold it, so each loader integrates its own strip as before. One group integrator, as first planned here, would have to write a cell into each of three rings per cycle, while each ring's write port takes one. The core with three engines keeps 60 EBRs.

Fixes tried
-----------

Each row changes the baseline as shown, and ``latest`` is computed for the settings of its row. A figure is the end time in ms, or the number of unfinished windows when it has no decimals.

==============================================  ========  ======  =====  =========  ========
Settings                                        ``ones``  skewed  strip  clustered  latest
==============================================  ========  ======  =====  =========  ========
Baseline                                        23.84     5,537   150    465        471
Smallest level first                            25.43     3,590   600    12,176     548
Group fetch                                     18.38     5,394   107    220        223
80% efficiency                                  18.61     28.08   2      233        240
Group fetch, 80%                                14.31     28.27   29.16  43         52
80%, 150 MHz                                    18.61     26.19   27.21  124        131
Group fetch, 80%, four engines                  16.71     22.20   25.57  29.27      29.37
Group fetch, 90%                                11.72     23.83   27.41  28.62      28.78
Group fetch, 80%, parking                       5.85      11.67   17.17  39         117
Group fetch, 80%, 150 MHz (recommended)         14.31     24.11   26.67  28.21      28.28
Recommended with parking                        5.85      9.40    13.10  23.96      23.57
Recommended with a perfect group lockstep       14.04     22.45   23.94  28.09      28.07
==============================================  ========  ======  =====  =========  ========

Parking lets an engine whose strip waits for the camera stop after at least 32 window rows and take another strip, and the rest of the parked strip is queued in dispatch order. The engines then evaluate much of a frame during its capture, when the previous frame has ended early. The end times wander from frame to frame, because each frame depends on how early the one before it ended. At 125 MHz the ``latest`` case is fully evaluated in the first five frames and then loses windows, 117 in the seventh, so parking does not keep the 125 MHz clock. With the recommended settings it adds margin at 24 MHz, but at 25 MHz it ends the ``latest`` case at 29.99 ms against 28.69 ms without it, and it needs a queue of parked strips in the dispatcher.

A fourth engine per camera at 125 MHz passes at 24 MHz, with 0.6 ms to spare, but not at the camera clock that the testbench drifts to. It costs 20 EBRs and about 6,000 LUTs and needs a fourth model-store slot.

==========================================  ========  =========  ========  =========  ========
Group fetch, 80%, four engines at 125 MHz   ``ones``  ``strip``  skewed    clustered  latest
==========================================  ========  =========  ========  =========  ========
PCLK 24.00 MHz                              16.71     25.57      22.20     29.27      29.37
PCLK 24.48 MHz (+2%)                        17.67     25.60      22.55     5          12
==========================================  ========  =========  ========  =========  ========

The rows come from ``python3 -m model.throughput --preset recommended --core-mhz 125 --engines 4``, the second with ``--pclk-mhz 24.48``, and read as in the table above. Every other case ends by 25.0 ms in both rows. Four engines at 125 MHz therefore leave windows unfinished within the specification's drift, and the core keeps three engines. The four-engine core also loses issue rate, because the model store gives each engine a read slot every four cycles (4.59 cycles per window-tree in ``tests/unit/core``, against 4.23 with three engines). An efficiency of 90% without the faster clock passes with 1.2 ms to spare, but the arithmetic above does not support that figure. Letting a loader whose engine is on heavy windows fetch for the other engines is what the group loader does.

Residual risk
-------------

========================================================  =================  ==========
Recommended settings, changed as shown                    ``latest`` end ms  Unfinished
========================================================  =================  ==========
Nominal                                                   28.28              0
PCLK 24.48 MHz (+2%, the testbench drift)                 28.65              0
PCLK 25.0 MHz                                             28.69              0
PCLK 25.5 MHz                                             29.00              0
PCLK 26.0 MHz, the specification's limit                  30.00              129
Efficiency 75%                                            30.00              8
Efficiency 85%                                            27.09              0
Frames of 64 trees per window before the measured frame   28.28              0
========================================================  =================  ==========

The fix depends on the controller reaching 80%. At 75% the ``latest`` case leaves 8 windows unfinished.

At a camera clock of 26 MHz the frames come every 30.76 ms, and every other frame of the ``latest`` case loses windows. Each frame period must hold the band reads of one frame at the loaders' bandwidth and the heavy tail, which cannot overlap them. At 26 MHz that is about 3.0 MB at 174 MB/s plus 14.29 ms, 31.6 ms, more than the 30.76 ms period. The deadline of 30.0 ms also misses the period at that clock, because suppression and the host read add 1.1 ms. Up to 25.5 MHz (a period of 31.36 ms) both hold.

The model steps in 1 us and shares the loader bandwidth equally, so the SDRAM's banks, refresh and burst lengths enter only through the efficiency. The group fetch is modelled as merging rows that the engines request at the same time, which depends on the 50 us hold. Closing the engines at 150 MHz, and again on grade 7, is the main new timing risk.

Tests
-----

You run the tests with::

   python3 -m pytest tests/model/test_throughput.py

They take about 10 s. They check the level-0 fetch of 4,880 bytes per cell row, a preloaded frame of 1-tree windows against 3,789,600 bytes at 280 MB/s (13.53 ms), a preloaded frame of 32-tree windows with free memory against 51,841 x 32 x 4 / 3 cycles at 125 MHz (17.70 ms), the ring lookahead of the specification, the clustered map, and the clustered case on both presets over three frames. They also check that the group loader's subtraction gives exactly the strip integral of ``model/trees.py`` for every level-0 strip and three start rows, with sums that wrap modulo 2^18.
