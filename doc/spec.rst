Detector specification
======================

The detector takes two cameras, computes ten feature channels for every frame, builds an eleven-level channel pyramid in SDRAM, evaluates a soft cascade of depth-2 boosted trees on every 24x48-pixel window at a 4-pixel stride, merges the hits by non-maximum suppression and publishes detection records to the vehicle controller over SPI. A parallel RGB monitor shows either camera at 60 Hz with the boxes drawn. Everything runs on one LFE5U-85F in CABGA554 with two 32-bit SDR SDRAMs, one per camera.

The channels and the pyramid follow "Energy-Efficient Pedestrian Detection System: Exploiting Statistical Error Compensation for Lossy Memory Data Compression" (Tang and Verma), Section III-A to III-C and Table II. Its BinDCT compression is not used, and its depth-3 trees are replaced by depth-2 trees.

This document fixes every data format and the exact integer arithmetic. The bit-exact model in ``model/`` implements the same definitions, and the records of the RTL must equal the model's bit for bit for any loaded model and frame that leave no window unfinished. In the formulas ``>>`` is an arithmetic shift right (floor), ``//`` is floor division, ``clamp(v, lo, hi)`` limits ``v`` to the range, and every intermediate value is an unbounded integer unless a width is given.

Frame geometry
--------------

The production frame is 640x480 pixels. The frame width ``W`` and height ``H`` are top-level parameters (``FRAME_WIDTH``, ``FRAME_HEIGHT``). A width that is a multiple of 160 and a height that is a multiple of 40 give integer cell sizes at every level and plane rows of whole words. The CI testbench runs 160x120 and 320x240.

Camera interface
----------------

Each camera drives ``D[7:0]``, ``HREF`` and ``VSYNC``, which are sampled on the rising edge of its own ``PCLK`` (24 MHz nominal). A pixel is RGB565, sent as two bytes while ``HREF`` is high: first ``pixel[15:8]`` then ``pixel[7:0]``, so ``r5 = pixel[15:11]``, ``g6 = pixel[10:5]`` and ``b5 = pixel[4:0]``.

Nominal timing per frame:

============  =================================
Item          Value
============  =================================
PCLK          24.000 MHz
Line total    1,568 PCLK (1,280 with HREF high)
Frame total   510 lines (480 with HREF pulses)
VSYNC         high for 3 lines, at line 0
First HREF    line 17
Frame period  33.32 ms (30.01 frames/s)
============  =================================

Every frame is fully evaluated at up to 32 trees per window (section Core clock) when its period is at least 33.317 ms, which is the nominal timing with the camera's oscillator within 100 ppm of 24 MHz (an assumed tolerance, to be replaced by the camera module's figure). The design also accepts a PCLK up to 26 MHz that drifts slowly, and any blanking that keeps at least 16 PCLK between lines, 1 line between the last HREF and VSYNC, and at least 261 us (4 lines of the nominal timing) between the last HREF of a frame and the first HREF of the next, at every frame size. At such a clock or blanking nothing stalls, a frame may end with unfinished windows, which its header counts, and its records still leave within one frame period of its last line (section Evaluation deadline). The extraction delivers a frame's last cell rows up to about 110 us after its last pixel and takes the next frame's first pixel only then. The testbench drifts each camera clock by up to 2% around 24 MHz, independently.

Frame start is the rising edge of ``VSYNC``. A frame is complete when its 480th line (``H`` in general) of exactly 1,280 bytes (``2W``) has ended, and its records are then produced. A frame is dropped when any of these happens before it is complete:

- a line ends with a byte count other than ``2W`` (``DROP_LINE``);
- ``VSYNC`` rises again (``DROP_SHORT``);
- the camera clock is lost (``DROP_LOST``).

A dropped frame frees its pyramid slot at once, yields no hit and no record, and is published as a header alone with its drop reason. Lines that arrive after the frame is complete and before the next ``VSYNC`` are discarded and set the sticky ``LONG`` status bit. They do not change the records of the completed frame, which holds a whole valid image. Line and pixel counts are clamped in the capture unit so that nothing is written outside the frame's buffers.

Each camera has a 32-bit frame number, which counts frame starts (dropped frames included) from 0 after system reset or a requested camera reset, also one requested while the clock is lost. A clock loss alone does not restart it. A requested camera reset drops the frame in progress as ``DROP_LOST``. ``LOST`` is set only for a clock that has been present, so it is not set at power-up. A ``VSYNC`` already high when capture resumes is not a frame start, and ``CAMn_EN`` is sampled at ``VSYNC``. If the capture FIFO overflows, pixels are lost, the line counts as bad and the frame is dropped with ``DROP_LINE``.

Camera clock loss
~~~~~~~~~~~~~~~~~

A free-running toggle flop in the camera domain, outside every reset, is sampled on ``clk_sys``. The camera clock is lost when the toggle has not changed for 2.0 us (200 ``clk_sys`` cycles, about 48 PCLK periods). It is present again when the toggle has changed in every 200-cycle interval for 100 us. While lost, the camera domain is held in reset, the frame in progress is dropped with ``DROP_LOST``, and the sticky ``LOST`` status bit is set. Capture resumes at the first ``VSYNC`` rising edge after the clock is present again.

Channel extraction
------------------

The ten channels of each pixel are computed in this order. Coordinates outside the image are clamped to the nearest edge pixel (replicated border) wherever a neighbour is read.

Colour expansion
~~~~~~~~~~~~~~~~

::

   R8 = (r5 << 3) | (r5 >> 2)
   G8 = (g6 << 2) | (g6 >> 4)
   B8 = (b5 << 3) | (b5 >> 2)

LUV
~~~

LUV is computed from three small tables and integer arithmetic. A direct RGB565 table would need 85 EBRs. The tables are the files in ``rtl/tables/`` (hexadecimal, one entry per line), generated by ``model/gen_tables.py``. The files are the definition, and the formulas below are how they were made, rounding halves up.

=============  =======  ====  ============================================================
Table          Entries  Bits  Content
=============  =======  ====  ============================================================
``lin.hex``    256      12    ``round(4095 * s(i/255))``, ``s`` the sRGB decoding function
``lstar.hex``  4096     8     ``clamp(round(2.55 * Lstar(Y/4095)), 0, 255)``
``recip.hex``  256      18    ``2**25 // (256 + i)``
=============  =======  ====  ============================================================

``s(c) = c / 12.92`` for ``c <= 0.04045``, else ``((c + 0.055) / 1.055) ** 2.4``. ``Lstar(y) = 116 * y ** (1/3) - 16`` for ``y > 0.008856``, else ``903.3 * y``.

::

   lr = lin[R8]; lg = lin[G8]; lb = lin[B8]
   X = (1689*lr + 1465*lg +  739*lb) >> 12
   Y = ( 871*lr + 2929*lg +  296*lb) >> 12
   Z = (  79*lr +  488*lg + 3893*lb) >> 12
   L8 = lstar[Y]
   D  = X + 15*Y + 3*Z

If ``D = 0``, then ``UP = VP = 0``. Otherwise ``D`` is normalized to nine significant bits. With ``n`` the bit length of ``D`` and ``e = n - 9``, ``m = D >> e`` when ``e >= 0`` and ``m = D << -e`` when ``e < 0``, so ``256 <= m <= 511``::

   UP = (4*X * recip[m - 256]) >> (11 + e)
   VP = (9*Y * recip[m - 256]) >> (11 + e)
   U8 = clamp((L8 * (UP - 3241) * 1233 + 348593266 + 2**21) >> 22, 0, 255)
   V8 = clamp((L8 * (VP - 7673) * 1233 + 530812473 + 2**21) >> 22, 0, 255)

``UP`` and ``VP`` are u' and v' in units of 2^-14, 3,241 and 7,673 are the D65 white point in the same units, and the last two lines map u* from [-88, 182] and v* from [-134, 136] onto 0 to 255.

Gradients
~~~~~~~~~

For each of ``P`` in ``L8``, ``U8``, ``V8``::

   gx = P(x+1, y) - P(x-1, y)
   gy = P(x, y+1) - P(x, y-1)
   q  = gx*gx + gy*gy

The channel with the largest ``q`` is selected, the lowest of ``L``, ``U``, ``V`` on a tie. ``M = isqrt(q)``, the floor of the square root, so ``0 <= M <= 360``.

Orientation
~~~~~~~~~~~

The orientation of the selected channel's ``(gx, gy)`` is an angle ``theta`` in units of 1/384 of 180 degrees. First the gradient is folded into the upper half plane: if ``gy < 0``, or ``gy = 0`` and ``gx < 0``, both are negated. Then ``a = |gx|`` and ``b = gy``, and ``phi`` is the first-quadrant angle of ``(a, b)`` given by a vectoring CORDIC of twelve steps::

   x = a << 6; y = b << 6; z = 0
   for i in 0..11:
       if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A[i]
       else:      x, y, z = x - (y >> i), y + (x >> i), z - A[i]
   phi = clamp((z + 8) >> 4, 0, 192)

   A = [1536, 907, 479, 243, 122, 61, 31, 15, 8, 4, 2, 1]

``A[i]`` is ``atan(2**-i)`` in units of 1/6,144 of 180 degrees, rounded. Both updates of a step use the values before the step. Then ``theta = phi`` if ``gx >= 0`` (after folding), else ``theta = 384 - phi``, and ``theta = 0`` if that gives 384.

Orientation bins
~~~~~~~~~~~~~~~~

Six bins are centred at 0, 30, ..., 150 degrees. With ``k = theta >> 6`` and ``f = theta & 63``::

   low  = (M * (64 - f) + 32) >> 6
   high = M - low
   H[k] += low; H[(k + 1) mod 6] += high

All other bins are 0. ``M = 0`` gives six zero bins whatever the angle.

Pixel channels
~~~~~~~~~~~~~~

=======  =======  ========
Channel  Content  Range
=======  =======  ========
0        L8       0 to 255
1        U8       0 to 255
2        V8       0 to 255
3        M        0 to 360
4 to 9   H[0..5]  0 to 360
=======  =======  ========

Smoothing
~~~~~~~~~

Each pixel channel ``F`` is smoothed with the [1 2 1]/4 kernel in both directions, with replicated borders::

   S(x, y) = (sum over i, j in {-1, 0, 1} of w(i) * w(j) * F(x+i, y+j) + 8) >> 4
   w(-1) = 1, w(0) = 2, w(1) = 1

Aggregation
~~~~~~~~~~~

A cell is 2x2 pixels. Cell ``(cx, cy)`` of channel ``c`` is::

   C(cx, cy) = min(255, (S(2cx, 2cy) + S(2cx+1, 2cy) + S(2cx, 2cy+1) + S(2cx+1, 2cy+1)) >> 2)

The sum is scaled by a quarter so that the colour channels never saturate, and the gradient channels saturate only above an average of 255.

Computed levels
~~~~~~~~~~~~~~~

Levels 0, 4 and 8 are computed from the camera image, the image halved and the image quartered. The halved image is made from the RGB565 image component by component::

   r5'(x, y) = (r5(2x, 2y) + r5(2x+1, 2y) + r5(2x, 2y+1) + r5(2x+1, 2y+1) + 2) >> 2

and likewise for ``g6`` and ``b5``. The quartered image is the halved image halved again. Each is then processed by the same channel extraction, with borders replicated at its own edges.

Pyramid
-------

=====  =======  =======  ======  ===========  =======  ============
Level  Image    Cells    Source  Ratio (n/d)  Windows  Image/level0
=====  =======  =======  ======  ===========  =======  ============
0      640x480  320x240  camera  computed     155x109  1/1
1      544x408  272x204  0       17/20        131x91   17/20
2      448x336  224x168  0       7/10         107x73   7/10
3      384x288  192x144  0       3/5          91x61    3/5
4      320x240  160x120  camera  computed     75x49    1/2
5      256x192  128x96   4       4/5          59x37    2/5
6      224x168  112x84   4       7/10         51x31    7/20
7      192x144  96x72    4       3/5          43x25    3/10
8      160x120  80x60    camera  computed     35x19    1/4
9      128x96   64x48    8       4/5          27x13    1/5
10     96x72    48x36    8       3/5          19x7     3/20
=====  =======  =======  ======  ===========  =======  ============

In general level ``l`` has ``Wc(l) = W/2 * p(l)/q(l)`` by ``Hc(l) = H/2 * p(l)/q(l)`` cells, where ``p/q`` is the last column. The production frame has 254,976 cells per channel, 2,549,760 cell bytes and 51,841 windows. A level whose cells are narrower than 12 or shorter than 24 has no windows.

Resampled levels
~~~~~~~~~~~~~~~~

A resampled level with ratio ``n/d`` is made from the cells ``C`` of its source level (``Ws`` by ``Hs`` cells) by bilinear interpolation on a grid that aligns the cell centres. Per axis, for destination index ``x``::

   X8 = (((2x + 1) * d - n) * 128) // n
   i0 = X8 >> 8; fx = X8 & 255; i1 = min(i0 + 1, Ws - 1)

and likewise ``j0``, ``fy``, ``j1`` from ``y`` and ``Hs``. Then, channel by channel::

   top    = C(i0, j0) * (256 - fx) + C(i1, j0) * fx
   bottom = C(i0, j1) * (256 - fx) + C(i1, j1) * fx
   v      = (top * (256 - fy) + bottom * fy + 2**15) >> 16
   out    = min(255, (v * F + 2048) >> 12)

For the allowed geometries the clamps of ``i1`` and ``j1`` never act. The factors are those of the configuration set that the frame took at its start, also for rows resampled after the next frame has started. ``F`` is the power-law factor of the level and channel, an unsigned 16-bit value with 12 fractional bits (4,096 is 1.0). The 80 factors are registers of the configuration set, in the order of levels 1, 2, 3, 5, 6, 7, 9, 10 and, within a level, channels 0 to 9.

Pyramid slots in SDRAM
~~~~~~~~~~~~~~~~~~~~~~

Each camera's SDRAM holds three pyramid slots and four RGB565 frame buffers. The SDRAM is 4 banks x 4,096 rows x 512 columns of 32 bits (32 MB). A word address ``A[22:0]`` maps to column ``A[8:0]``, bank ``A[10:9]`` and row ``A[22:11]``, so successive 2 KB blocks rotate through the four banks.

Cells are stored channel-planar. Plane ``(l, c)`` holds the ``Hc(l)`` rows of ``Wc(l)`` bytes of level ``l`` and channel ``c``, row after row, and byte ``x`` of a row is byte ``x mod 4`` (little-endian) of word ``x // 4``. Every ``Wc(l)`` is a multiple of four, so every plane row starts on a word. The planes of a slot follow each other in the order of level then channel, each starting on a 2 KB boundary. Each plane takes an odd number of 2 KB blocks, its size rounded up to the next odd count, so consecutive planes start in different banks and a change of plane never waits for a precharge of the same bank. The production slot uses 701,440 words (0x0AB400).

==============  =====================  ==============
Region          Word address           Size
==============  =====================  ==============
Pyramid slot 0  0x000000               0x0B0000 words
Pyramid slot 1  0x0B0000               0x0B0000 words
Pyramid slot 2  0x160000               0x0B0000 words
RGB buffer k    0x240000 + k*0x040000  W*H/2 words
==============  =====================  ==============

RGB buffers hold the camera image as RGB565, two pixels per word (the left pixel in the low half), row after row.

Slot ownership
~~~~~~~~~~~~~~

At frame start the pyramid writer takes the oldest free slot. A slot is freed by ``SLOT_FREE``, which the core sends when the frame's evaluation has ended or the frame was dropped, and every read of the slot has returned. If no slot is free but one is draining, the writer waits for it. If every slot is in evaluation, the writer takes the slot of the oldest frame, and that frame ends at once with its remaining windows counted as unfinished. A band loader may read a plane row only after the write of every word of that row has completed in the SDRAM. The protocol between the writer, the band loaders, the arbiter and the monitor reader is model-checked (see ``model/murphi``), and its rules are in the section Memory protocol.

Window evaluation
-----------------

Windows
~~~~~~~

A window covers 12x24 cells (24x48 pixels) at a stride of 2 cells (4 pixels). Window ``(i, j)`` of level ``l`` has its top-left cell at ``(2i, 2j)``, for ``0 <= i <= (Wc - 12) // 2`` and ``0 <= j <= (Hc - 24) // 2``.

Tree descriptor
~~~~~~~~~~~~~~~

The model is up to 2,048 trees. Each tree is a 208-bit descriptor. A node is 39 bits:

=====  =====  ======================================
Bits   Field  Meaning
=====  =====  ======================================
3:0    ch     channel, 0 to 9
7:4    x0     rectangle left, cells, 0 to 12
11:8   x1     rectangle right (exclusive), x0 to 12
16:12  y0     rectangle top, cells, 0 to 24
21:17  y1     rectangle bottom (exclusive), y0 to 24
38:22  thr    threshold, unsigned 17 bits
=====  =====  ======================================

The descriptor:

=======  ==========================================
Bits     Field
=======  ==========================================
38:0     node 0 (root)
77:39    node 1 (taken when the root test is false)
116:78   node 2 (taken when the root test is true)
132:117  leaf 0, signed 16 bits
148:133  leaf 1
164:149  leaf 2
180:165  leaf 3
207:181  reject, signed 27 bits
=======  ==========================================

A descriptor is refused, with the ``MODEL_ERR`` status bit set and the store unchanged, if any node has ``ch > 9``, ``x0 > 12``, ``x1 > 12``, ``y0 > 24``, ``y1 > 24``, ``x0 > x1`` or ``y0 > y1``. Such a node would read outside the window.

Tree evaluation
~~~~~~~~~~~~~~~

The rectangle sum of a node on window ``(i, j)`` is::

   R = sum of C_ch(2i + x, 2j + y) for x0 <= x < x1 and y0 <= y < y1

It is at most 288 x 255 = 73,440 < 2^17. The test is ``t = (R >= thr)``. The root gives ``t0``, node ``1 + t0`` gives ``t1``, and the leaf is ``leaf[2*t0 + t1]``.

With ``N`` the tree count of the configuration set, the window's score starts at 0 and, for ``k = 0 .. N-1``, adds the leaf of tree ``k``. If the score is then below the reject value of tree ``k``, the window is rejected and no later tree is evaluated. A window that passes all ``N`` trees is a hit if its score is at least the detection threshold. The score fits 27 bits signed, because 2,048 x 32,767 < 2^26. A reject value of -2^26 never rejects. The host must load at least ``N`` trees. Trees at or above the number loaded since the last reset hold whatever the store held, and the model refuses such a configuration. ``N = 0`` makes every window a hit with score 0 if the detection threshold is at most 0.

Integral bands
~~~~~~~~~~~~~~

The engines take rectangle sums from integral images. This is an implementation choice that does not change the result. A strip is 32 cells wide and starts at cell column ``22s``. It holds window columns ``11s`` to ``11s + 10``, and a level has ``ceil(nWx / 11)`` strips. The last strip is narrower. For strip cells ``C'(x, y) = C(22s + x, y)``, the band holds::

   I(y, x) = (sum of C'(x', y') for x' < x and y' from the start row r0 to y - 1) mod 2**18

Column 0 and row ``r0`` are zero and are not stored. Each engine keeps ten EBRs, one per channel, of 1,024 x 18 bits, holding columns 1 to 32 of 32 rows at address ``(y mod 32) * 32 + (x - 1)``. A rectangle sum is ``(I(y1', x1') - I(y0', x1') - I(y1', x0') + I(y0', x0')) mod 2**18``, which is exact because every rectangle sum is below 2^18, whatever ``r0`` is.

A window row at ``2j`` reads rows ``2j`` to ``2j + 24``, 25 of the 32. The loader may therefore run until row ``2j + 31`` while window row ``j`` is the oldest unfinished one.

Engines, strips and split on idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each camera has three engines and a dispatcher on ``clk_core``. The dispatcher serves the older frame before the newer. It hands out strips in the order of level then strip number, starts a strip as soon as the rows of its first window row are readable, and follows the readable-row count of each level. An engine that is idle when no strip of the older frame is left to start takes the lower half of the remaining window rows of the running strip with the most remaining window rows (the lowest level and strip number on a tie), loads its own rows from the split row and starts its integral there (``r0`` at the split row). The owner stops before the split row. A strip needs at least two remaining window rows to be split.

The band loaders of a camera share one memory port. Strips ``3g`` to ``3g+2`` of a level form group ``g``, which covers cells ``66g`` to ``66g+75``. When loaders of different strips of one group ask for the same plane row of the same channel, frame and level, the row is fetched once, from the first strip's first word to the last strip's last word (19 or 20 words when all three strips join), and each loader takes the words of its own strip. Otherwise a strip's own 8 or 9 words are fetched. A strip whose later group neighbours have not started holds its first fetch for up to 50 us, so that a group starts in step. Every band holds the integral defined above, however its words were fetched.

Every band loader request carries the 4-bit sequence number of its strip assignment, and a return with a stale number is dropped, so a strip that ends early (deadline, preemption, loss, reset) never leaves data for the next one.

An engine issues one node every two cycles. It reads the four corners of a node from one channel EBR over both ports in two cycles. Trees of one window are issued ahead of the reject decision of earlier trees, children in tree order, and the score is accumulated and compared in tree order. Trees issued after a rejection are squashed. Two windows are in flight to hide the switch between windows. The order in which windows are evaluated does not change any result.

Evaluation deadline
~~~~~~~~~~~~~~~~~~~

The evaluation of a frame ends when all its windows are done or at its deadline, ``D`` microseconds after ``FRAME_COMPLETE`` arrives in the core::

   D = min(DEADLINE, P - R)

``R`` is a reserve of 2,200 us and ``P`` is the frame period. Frame control measures ``P`` on ``clk_sys`` in whole microseconds, rounded down, from the previous frame start of the same camera to this frame's start, dropped frames included. It computes ``D`` when the frame completes and sends it in the ``deadline`` field of ``FRAME_COMPLETE``. ``DEADLINE`` is a register of the configuration set with a reset value of 65,535, so that the period sets the deadline, and a host can only lower it.

Frame control uses the nominal period of 33,320 us instead of the measured one in three cases:

- no frame has started since system reset or since the last frame dropped with ``DROP_LOST`` (a clock loss or a camera reset);
- the period reached 65,535 us, where its count stops;
- the period is not longer than the frame's own time from start to completion, as after a spurious ``VSYNC`` shortly before the real one.

A frame's true period is known only at the next frame start. If it is shorter than the one that set ``D``, because the blanking was shortened or the camera clock runs faster, the records would leave late. Frame control therefore measures the period again at the next frame start of the same camera, ``S(n+1) - S(n)``, and if that period less ``R`` is below the ``D`` sent for frame ``n`` while frame ``n`` is still evaluated, it sends ``DEADLINE_CUT`` with the difference. The core brings the frame's deadline forward by that many microseconds. Only the frame completed last is cut, and a cut that reaches the core after its frame has ended is ignored. This also corrects a nominal ``D`` that was too long. The cut is never late, because the next start follows ``FRAME_COMPLETE`` by the period less the frame's start-to-completion time ``T``, so the new deadline lies ``T - R`` after the cut. ``T`` covers at least 480 lines, 23.9 ms at 26 MHz with the shortest lines, so the core needs no check for a deadline that has already passed. A spurious ``VSYNC`` between a frame's completion and the real start cuts that frame's deadline by the time it comes early.

Windows not evaluated by the deadline are counted as unfinished in the header, and so is a window that completes in the cycle in which the stop of its frame reaches its engine. An unfinished window yields no hit, so the hits and unfinished windows of a frame never add up to more than its windows. The deadline counts 125 ``clk_core`` cycles per microsecond, and a dropped frame has no unfinished window.

Records are required within one frame period of the last line. ``R`` covers the steps from the last line to the host's last byte when both cameras' full record sets become ready together, which can happen because the cameras are not synchronized:

=========================================================================  =====
Step                                                                       us
=========================================================================  =====
Last line to ``FRAME_COMPLETE`` in the core (capture FIFO backlog)         110
Suppression of 256 hits at 125 MHz                                         300
Host's reads of 2,125 bytes at 10 MHz SPI (assumed)                        1,700
Host's response to the interrupt and gaps between its accesses (assumed)   90
Total                                                                      2,200
=========================================================================  =====

The 2,125 bytes are one status read and clear, then for each camera a header, 64 records and a release, each access with its command, address and turnaround bytes.

The SPI clock and the host's response are the host's figures and are assumed. The rule holds at every camera clock and blanking that the design accepts:

==============================  ==========  ==========  ===================
Camera                          Period, ms  ``D``, ms   Full evaluation
==============================  ==========  ==========  ===================
24.000 MHz, nominal timing      33.320      31.120      yes
24.0024 MHz (+100 ppm)          33.317      31.117      yes
24.48 MHz (+2%)                 32.667      30.467      not required
26.0 MHz                        30.757      28.557      not required
24 MHz, shortest blanking       26.181      23.981      not required
==============================  ==========  ==========  ===================

``R`` and the nominal period are those of the production height. Frame control scales both with ``FRAME_HEIGHT`` (550 us and 8,330 us at 120 lines), so that the testbench's short frames keep the production's share of their period for the records.

Core clock
~~~~~~~~~~

A tree costs two nodes of two cycles each, and an engine at full issue takes 4.23 cycles per tree, as measured in the core testbench. At the budget of 32 trees per window a frame needs 51,841 x 32 x 4.23 = 7.02 M engine cycles, 2.34 M on each of three engines, so the average load takes 18.7 ms of the 31.12 ms deadline at 125 MHz. The hardest frame within the budget is another one: up to 785 windows run all 2,048 trees while the others reject at the first tree, placed where the engines reach them last. Those windows need 785 x 2,048 x 4.23 / 3 = 2.27 M cycles on each engine (18.1 ms), and they can start only once nearly all band rows of the frame are loaded. After the last line a frame of such windows is loaded in 11.8 ms when the SDRAM moves 90% of its peak and each band loader integrates two cells per cycle, so the hardest frame ends about 30.0 ms after its last line, 1.1 ms inside ``D``. ``clk_core`` is therefore 125 MHz with three engines per camera. The throughput model (``python3 -m model.throughput --preset chosen --check``) checks this over every case of ``doc/throughput.rst``.

The memory figure is a condition of full evaluation. The board's budget assumes 70% of the SDRAM peak, which carries the average traffic of about 246 MB/s per SDRAM. At 70% the loaders get 142 MB/s after a frame's last line, beside the next frame's writes (101 MB/s) and the monitor (36.9 MB/s), so the hardest frame is loaded only about 19 ms after its last line and leaves windows unfinished (see ``doc/throughput.rst``). The requirement of full evaluation at 32 trees per window is kept, and an SDRAM controller that moves at least 90% of its peak on that traffic is a release condition.

Suppression and records
-----------------------

Hits
~~~~

A hit is ``(score, level, i, j)``. The engines apply the detection threshold, so every hit that reaches suppression counts. The core never sends hits to a list before the end of frame of that list's previous frame, and suppression holds the hit stream of a list while it suppresses it and until the frame's boxes have been sent to the monitor. The 8-bit window column and 7-bit window row of the hit stream limit the frame to 960x520 pixels. Hits are ordered by score descending, then level, ``j`` and ``i`` ascending. This order is total, so the kept set does not depend on the order in which the engines finish. The best 256 hits of a frame are kept. If more than 256 hits occur, the ``HIT_OVERFLOW`` flag is set. Each camera has two hit lists used by alternate frames.

Boxes
~~~~~

Hit ``(level l, i, j)`` has the box, in pixels of level 0 and half-open::

   x0 = (4i * q) // p        x1 = ((4i + 24) * q) // p
   y0 = (4j * q) // p        y1 = ((4j + 48) * q) // p

with ``p/q`` the image ratio of the level in the pyramid table.

Non-maximum suppression
~~~~~~~~~~~~~~~~~~~~~~~

The kept hits are visited in hit order. A hit is kept as a record unless it overlaps a record already kept with ``3 * inter >= area_a + area_b``, which is intersection over union at least one half. At most 64 records are kept. If a hit that survives suppression meets 64 records already kept, the ``RECORD_OVERFLOW`` flag is set and suppression stops. A suppressed hit never sets the flag.

Record set
~~~~~~~~~~

A record set is a 16-byte header and up to 64 records of 16 bytes, little-endian.

Header:

======  =====  ===============================================================
Offset  Bytes  Field
======  =====  ===============================================================
0       4      frame number
4       2      flags (below)
6       1      record count, 0 to 64
7       1      configuration set number
8       4      unfinished window count
12      2      hits of the frame before the best-256 cut, saturating at 65,535
14      2      zero
======  =====  ===============================================================

========  ===================  ==================================================================
Flag bit  Name                 Meaning
========  ===================  ==================================================================
0         ``VALID``            evaluated frame, aborted ones included (clear for a dropped frame)
1         ``HIT_OVERFLOW``     more than 256 hits
2         ``RECORD_OVERFLOW``  more than 64 records
3         ``UNFINISHED``       unfinished window count is not zero
4         ``ABORTED``          evaluation ended by slot preemption or core reset
5         reserved             zero
7:6       drop reason          0 none, 1 ``DROP_LINE``, 2 ``DROP_SHORT``, 3 ``DROP_LOST``
8         ``LONG``             lines arrived after the previous frame completed
15:9      reserved             zero
========  ===================  ==================================================================

Record:

======  =====  ====================
Offset  Bytes  Field
======  =====  ====================
0       2      x0
2       2      y0
4       2      x1
6       2      y1
8       4      score, sign-extended
12      1      level
13      1      window column ``i``
14      1      window row ``j``
15      1      zero
======  =====  ====================

The record memory of a camera holds three record sets and eight headers. A published set is unread until the host holds it, and up to six sets stay unread, in frame order. A set without records takes a header alone. The host holds the oldest unread set, or the newest set when none is unread, by a read transaction addressed at offset 0 of the camera's record window (a header read), and releases it by writing ``RECORD_RELEASE`` or by the next header read. A read that runs into the window from a lower address holds nothing. A header read that leaves another set unread sets ``READY`` again. A publication that finds six sets unread loses the oldest unread set without records, which always exists, because the set being written keeps one of the three record sets and at most two unread sets can have records. A publication with records that finds no record set free loses the oldest unread set with records, so suppression never waits for the host. Record slots past the record count read as zero. Sets are published in frame order. A dropped frame is published as a header alone, at once if suppression is idle, otherwise after the frame being suppressed. Its header carries the configuration set number copied at its frame start, and its record, hit and unfinished counts are 0. The core's end of frame of a frame dropped before it had a slot reports detection threshold 0.

Configuration sets
------------------

Tree count, detection threshold, deadline and the power-law factors are written by the host into staging registers. A write to ``COMMIT`` copies the staging registers into the committed set and increments the 8-bit configuration set number. At each frame start a camera copies the committed set, with its number, through one handshake. The copy travels with the frame's slot, and the resampler, dispatcher, engines and suppression use the set of the frame they are processing. One frame therefore never mixes two sets, and a set half-written by the host is never used. A commit takes effect within 1.3 us of the ``COMMIT`` byte.

Display select is not part of the set. It reaches the monitor by its own handshake (section Monitor).

The model store is written only while ``DETECT_EN`` is clear and both cameras have no frame in evaluation (``MODEL_IDLE`` status). Writes at any other time are refused with ``MODEL_ERR``.

Clocks
------

===================  =========  ============  ===========================================================
Clock                Frequency  Source        Logic
===================  =========  ============  ===========================================================
``cam0_pclk``        24 MHz     pin PCLKT7_0  camera 0 capture
``cam1_pclk``        24 MHz     pin PCLKT7_1  camera 1 capture
``clk_sys``          100 MHz    PLL CLKOP     SDRAM, arbiter, extraction, resampler, writers, host
``clk_core``         125 MHz    PLL CLKOS     band loaders, engines, dispatchers, model read, suppression
``clk_pix``          25 MHz     PLL CLKOS2    monitor timing and overlay
``clk_sdram_shift``  100 MHz    PLL CLKOS3    SDRAM clock forwarding
===================  =========  ============  ===========================================================

The PLL runs its VCO at 500 MHz from a 25 MHz oscillator. Every crossing goes through an asynchronous FIFO, a dual-clock EBR with a handshake, a Gray-coded counter or a two-flop synchronizer. The crossings are listed in ``doc/clocks.rst``.

Resets
------

The reset pin and PLL lock reset every domain. Each domain has a reset of its own besides.

======  ==================================  ==============================================================
Domain  Reset alone by                      Effect
======  ==================================  ==============================================================
cam0/1  clock loss, ``CONTROL.RESET_CAMn``  frame in progress dropped, slot freed, FIFO flushed both sides
core    ``CONTROL.RESET_CORE``              frames in evaluation end as aborted, model store kept
pix     ``CONTROL.RESET_PIX``               monitor restarts at its next frame
sys     reset pin or PLL lock only          everything
======  ==================================  ==============================================================

A core reset loses every frame that the core holds. Once the core is out of reset, frame control announces each frame that was in capture or in evaluation again, oldest first, as ``FRAME_START`` followed at once by ``ABORT``, so the core publishes its header in frame order ahead of every later frame. That header has ``VALID``, ``ABORTED`` and ``UNFINISHED`` set, carries the frame's configuration set number and ``LONG`` flag, and has no record and no hit. Its unfinished count is every window of the frame (51,841 at 640x480), because no result of the frame survives the reset. The frame in capture is dropped from the pyramid and is never shown. Its remaining cell rows may still be written into its own slot, and into no other. A frame that was already dropped or preempted, and whose header suppression had not yet published, is lost with the core and publishes no header.

A frame that starts while the core is in reset is not lost, and this includes a frame whose start reaches ``clk_sys`` in the cycle in which the reset begins. It waits for a slot that the reset leaves free, is captured and evaluated as usual, and its ``FRAME_START`` follows the announcements of the lost frames.

A pixel domain reset leaves the monitor timing running, so ``mon_hsync``, ``mon_vsync`` and ``mon_de`` keep the 800x521 timing through it and no line is cut. The picture is black from the reset until the monitor's next frame.

A single-domain reset is sequenced from ``clk_sys``: the domain's arbiter ports are closed, bursts in flight are received and discarded, both halves of every crossing FIFO of the domain are held in reset, the domain is released, and then the ``clk_sys`` halves. A port whose logic is in reset refuses transfers: a host access to a unit in reset returns the refused code in the turnaround byte and sets ``HOST_ERR``. The sequence takes at most 64 ``clk_sys`` cycles after the longest burst in flight.

Memory protocol
---------------

Frame control on ``clk_sys`` owns the table of pyramid slots and RGB buffers, and the detector core owns its strips and loaders. The two sides talk only through the frame messages and ``SLOT_FREE``, and the SDRAM controller executes the arbiter's commands in the order it accepts them. The rules below are the ones checked by the Murphi models in ``model/murphi`` (``make model``).

Pyramid slots
~~~~~~~~~~~~~

Frame control keeps each slot in one of four states.

========  ============================================================
State     Meaning
========  ============================================================
free      no frame, ``SLOT_FREE`` received
capture   the frame being written, which the core may already read
evaluate  a complete frame, read by the core until its evaluation ends
drain     ``FRAME_DROP`` or ``ABORT`` sent, ``SLOT_FREE`` not yet back
========  ============================================================

At frame start the writer takes the oldest free slot and sends ``FRAME_START``. If no slot is free but one is draining, the writer waits for that slot and preempts nothing. Only when every slot is in evaluation does it send ``ABORT`` to the oldest of them, and it then waits for that slot's ``SLOT_FREE``. The wait must end before the frame's first cell row reaches the pyramid writer. The core takes each frame message within a few microseconds and sends ``SLOT_FREE`` for a dropped or preempted frame once its loaders' outstanding reads have drained, a few microseconds more, while the first cell row follows VSYNC by many lines. This holds however long the older frames are evaluated, because a dropped frame leaves the core's table of four frames for its header queue of 16, and a drop that finds the queue full loses its header (``doc/core.rst``, section Dropped frames). The table fills only when every slot is taken and an ended frame waits behind an older one in evaluation. A ``FRAME_START`` then waits in the core until the oldest frame has been published, up to about 270 us, and so do the messages behind it, so a slot that drains meanwhile may not come free in time. A frame that still waits when its first cell row arrives is dropped, as described below. Frame control starts the pyramid writer on a frame only after every plane row of the previous complete frame has been written, or that frame was dropped, because VSYNC may follow the last line by one line while the extraction delivers the last rows up to 110 us later. A core reset does not change this: the resampler and the writer finish those rows, and a frame that starts during the reset waits for them like any other.

The core sends ``SLOT_FREE`` for a slot only when its evaluation has ended and every loader read of that slot has returned, stale returns included. A new frame therefore never writes a slot while a read for the old frame may still be executed. A dropped frame ends at once, but its slot still waits for this drain.

``FRAME_COMPLETE`` is sent when the last line ends, ahead of the writes of the last cell rows, so ``ROWS`` messages may follow it. The writer sends ``ROWS`` from ``write_done``, never from the command, and only while the slot is in capture or evaluate for the frame that issued the write. A write of a dropped or preempted frame that completes later is not counted, and its data land before any write of the slot's next frame, because one port's writes complete in order.

The core ends a frame when all its strips are done after ``FRAME_COMPLETE``, at its deadline (armed by ``FRAME_COMPLETE`` and brought forward by ``DEADLINE_CUT``), or on ``FRAME_DROP`` or ``ABORT``. It never ends a frame in capture on its own. Messages may cross, so the core ignores ``ROWS``, ``ABORT`` and ``DEADLINE_CUT`` for a slot whose frame has already ended. Because the FIFO keeps order, such a message always belongs to the ended frame, and no frame number is needed in it. Any other message that does not fit the slot's state (``FRAME_START`` on a busy slot, ``FRAME_COMPLETE`` or ``FRAME_DROP`` on a slot that is not in capture) is a design error.

A frame dropped while the writer still waits for a slot is sent as ``FRAME_DROP`` without a slot, and the core publishes its header in frame order like any other dropped frame. This includes a drop in the cycle in which a slot becomes free for the waiting frame, and that slot stays free for the next one. The pyramid writer writes a level's cells from its cell (0, 0) after a frame start up to the next cell (0, 0), and discards every other cell, such as one that arrives before the start, after an abort or after the level's last cell. It reports each discard to frame control, which then drops the frame that waits for a slot or is being captured, with the reason ``DROP_SHORT``, and aborts its pipeline. The frame goes without a slot while it still waits, and with its slot if the slot was granted after its first cell had passed. A report that reaches frame control in the cycle in which its abort reaches the pipeline belongs to the frame just dropped and is ignored. A frame whose last line ends while it still waits is dropped in the same way.

Frame control queues its other messages in 16 entries, and sends ``ROWS`` only when the queue is empty. One frame event and the frame it starts cause at most four messages: the ``FRAME_DROP`` of a frame cut short by ``VSYNC`` or a preempting ``ABORT``, the new frame's ``FRAME_START``, at once or once its slot has drained, the ``DEADLINE_CUT``, and a ``FRAME_DROP`` of the new frame when its cell is discarded or its camera clock is lost. Capture passes frame control the next frame event only while the queue is empty and at least 12 ``clk_sys`` cycles after the previous one, and keeps it in the capture FIFO, with the pixels behind it, until then. Capture registers frame control's ready, and the event reaches frame control two cycles after it is passed, so up to four messages pushed in the cycles around that moment are not yet seen. The queue therefore never holds more than eight messages, however long the core takes. The core takes each message within a few microseconds except in the case above, so frame events a line apart never wait. Messages leave the queue through an output register with one spare entry, so the core's port sees only flops, and a ``ROWS`` message carries the readable-row count of the cycle in which it enters that register. A core reset empties the queue and the register, and a message that the core took before the reset began stays taken.

Band loader requests
~~~~~~~~~~~~~~~~~~~~

A loader requests a plane row only below the readable count of its level. Each strip assignment takes the next 4-bit sequence number, and a loader does not start an assignment whose number still tags one of its outstanding reads, so the number never wraps onto a live request. A return whose number is not the current one is dropped, and it still counts toward the drain of its slot. A joined fetch carries the number of each loader that it serves, and each loader drops only its own stale words.

RGB buffers
~~~~~~~~~~~

A buffer is held by the frame being written, by every frame whose records are not yet published, by the newest displayable frame (published, with every RGB write complete), and by the monitor reader while it reads it. Any other buffer is free. At frame start the RGB writer takes a free buffer. If none is free, it takes the buffer of the oldest frame that is neither being read nor the newest displayable frame. That frame's records are still published, but it is never shown. A dropped frame frees its buffer at once.

The monitor reader takes the newest displayable frame at each monitor frame start and keeps showing the previous one until a newer one is displayable. It uses the record set of that same frame number for the boxes. Shown frames therefore go forward in frame order, and a buffer is never written while it is read.

Four buffers cover normal operation with one to spare. One is written, one is read, and one holds the frame in evaluation. The fourth holds a newly published frame while the monitor finishes reading the previous one. A buffer is taken from another frame only when two frames are unpublished at a frame start, which needs a ``DEADLINE`` longer than about one frame period or a slow suppression.

SDRAM command pipeline
~~~~~~~~~~~~~~~~~~~~~~

The mode register sets a sequential full-page burst for reads and writes. Each command of the memory port becomes one READ or WRITE at its first column, after which the part moves one word per cycle until the next READ, WRITE, BURST TERMINATE or PRECHARGE of its bank (PRECHARGE ALL included) ends the burst. ``sdram_dqm`` is high in every cycle without a wanted word, in the cycle itself for a write word and two cycles before it reaches the bus for a read word, so the words of a burst beyond its command's length are neither written nor driven. In this section a burst runs until its command's last word has moved, and the masked words after it need no command.

The controller holds one staged command, one current command and one running burst. An accepted command waits a cycle in staging, and it becomes current when no command is current or when the current one issues its READ or WRITE, but not while a refresh is due. The controller issues at most one command per cycle, chosen in this order:

#. When a refresh is due and no command is current, PRECHARGE ALL once every open bank allows it and no burst runs, then REFRESH once tRP, tRC and tRFC allow it.
#. The current command's PRECHARGE or ACTIVATE when its row is not open, but never a PRECHARGE to the bank of a running burst.
#. At CAS latency 3, BURST TERMINATE when the current command is a WRITE and the part's last burst is a read that no command has ended yet.
#. The current command's READ or WRITE, in the cycle after the running burst's last word at the soonest. A WRITE also waits ``CAS_LATENCY + 2`` cycles after the last read word, so that the part has released DQ before the FPGA drives it (see ``doc/sdram.rst``).

Only the current command's bank is opened, so the part sees READ and WRITE commands in the order the controller accepted them, and a read returns every write accepted before it. The bank of the current command is precharged and activated while the previous burst runs, unless it is that burst's own bank. BURST TERMINATE is needed at CAS latency 3 alone, because there the mask of the read word in flight when the WRITE is issued falls in the WRITE's own cycle, where the write word needs it low. At CAS latency 2 these masks fall before the WRITE.

The arbiter grants the writers ahead of the reads. After it grants a write, and after each write word that the controller moves, it grants no read for two cycles.

A WRITE never waits for its data, so a write requester must hold every word of a command from the cycle the command is accepted, and the controller flags a missing word on ``write_underrun``. The channel moves the words into a prefetch of three words per writer port ahead of the controller. The controller's take is registered before it pops the prefetch, and the prefetch's ``write_ready`` is a register, so the loop from a take to the word that refills its place is three cycles long, and three words pass one word per cycle. ``write_done`` is raised once per write, tWR cycles after its last word has reached the pins, so any command accepted after it sees the new data. The timers are counted in ``clk_sys`` cycles.

=======  ======  ==========================================
Timer    Cycles  Rule
=======  ======  ==========================================
tRCD     2       ACTIVATE to READ or WRITE, same bank
tRP      2       PRECHARGE to ACTIVATE or REFRESH
tRAS     5       ACTIVATE to PRECHARGE
tRC      6       ACTIVATE to ACTIVATE, same bank
tRRD     2       ACTIVATE to ACTIVATE, any bank
tWR      2       last write word to PRECHARGE
tRFC     6       REFRESH to ACTIVATE
CL       2       READ to data (the model also checks 3)
refresh  781     cycles between refreshes (8,194 per 64 ms)
=======  ======  ==========================================

tRC and tRRD never bind at these figures. tRAS and tRP together cover tRC, and because a command's bank is opened only once it is current, two ACTIVATE commands are at least tRCD + 1 cycles apart. PRECHARGE ALL loads tRP only into the banks that it closes. That is enough because REFRESH always follows before any ACTIVATE, since the staged command is held while the refresh is due. A controller that let the staged command move up during a due refresh activated a bank one cycle after PRECHARGE ALL in the model.

With commands of at most L words (L of 2 or more), a command issues its READ or WRITE at most L + 4 cycles after it becomes current, and a refresh is issued at most 2L + 8 cycles after it falls due. The longest wait is that of a command in another row of the bank that a write burst is using, which waits for the burst, tWR, tRP and tRCD. The refresh waits longest when it falls due in the cycle that such a command becomes current, because that command and its own burst go first. With 32-word commands the bounds are 36 and 72 cycles, so a refresh never falls due while the previous one is still waiting.

Rows stay open until another row of the bank is needed or a refresh closes every bank, so no row stays open for longer than the refresh interval, well inside the 100 us tRAS limit.

Checked sizes
~~~~~~~~~~~~~

Each model is run at the smallest size at which requests collide, and ``make model`` fails if a run finds an error, does not finish within 300 s or cannot run.

=================  =================================================================  ==========
Run                Size                                                               States
=================  =================================================================  ==========
``frame_buffers``  2 slots, 3 RGB buffers, 4 frames, 1 loader, 1 row                  14,423,440
``frame_loaders``  2 slots, 3 RGB buffers, 3 frames, 2 loaders, 1 row                 1,880,580
``sdram_cl2``      2 banks, 2 rows, 2 columns, 1 or 2 words, refresh every 16 cycles  5,901,387
``sdram_cl3``      the same with CAS latency 3                                        6,650,311
=================  =================================================================  ==========

The slot and buffer rules do not depend on the counts, and two slots with three buffers reach every case that three slots with four buffers reach: preemption, waiting on a draining slot and taking a buffer from another frame. The production sizes ran past 300 s and were cut. The models leave out the core and single-domain reset sequences, split on idle (one strip per frame), the second camera, display select, write data that arrive late from a requester (the controller then holds the WRITE), and the initialization sequence. The frame messages cross through FIFOs of three entries with back-pressure, so their depth is not checked.

Findings
~~~~~~~~

The first version of the buffer rule took a buffer only from an unpublished frame. The model found a state with no buffer to take: the monitor read one frame, a second was the newest displayable, and a third was published while its last RGB write was still queued. The rule above replaced it. The top-level testbench must cover this case with a ``DEADLINE`` above one frame period and the monitor showing the camera, so that two frames are unpublished at a frame start while the monitor reads a third, and the records of every frame must still match the model.

Each other rule was confirmed by a copy of the model with the rule removed, which the checker rejected. Each becomes a test. The top-level deadline-abort case sets a ``DEADLINE`` short enough that a frame ends while loader reads of its slot are still outstanding, so that a later frame reuses the slot, and every record of the later frame must match the model.

==========================================  =========================================  =============================
Rule removed                                Error found                                Test
==========================================  =========================================  =============================
``SLOT_FREE`` waits for the slot's reads    slot written while read for another frame  top-level deadline-abort case
Stale returns dropped by sequence number    loader took a row of another frame         top-level deadline-abort case
Look-ahead never accesses                   READ returns stale data                    ``sdram_read_after_write``
The next command waits for a due refresh    refresh starved                            ``sdram_refresh_under_load``
WRITE waits ``CAS_LATENCY + 2`` after READ  WRITE while read data is on DQ             ``sdram_turnaround``
tRAS counted from the registered ACTIVATE   tRAS violated                              ``sdram_all_ports``
==========================================  =========================================  =============================

Unit interfaces
---------------

The units are connected by the streams below. Every stream uses ``valid`` and ``ready`` unless marked otherwise, and a beat moves when both are high.

Pixel stream (capture to extraction, ``clk_sys``):

============  ====  ======================
Signal        Bits  Meaning
============  ====  ======================
``pixel``     16    RGB565
``first``     1     first pixel of a frame
``line_end``  1     last pixel of a line
============  ====  ======================

Frame events leave the capture unit on ``clk_sys`` as single-cycle pulses: ``frame_start`` (with the frame number), ``frame_complete`` and ``frame_drop`` (with the reason), and the level ``camera_lost``.

Cell stream (extraction and resampler to pyramid writer, ``clk_sys``):

==========  ====  =================================
Signal      Bits  Meaning
==========  ====  =================================
``level``   4     0 to 10
``cell_x``  9     cell column
``cell_y``  8     cell row
``cells``   80    channel ``c`` in bits ``8c+7:8c``
==========  ====  =================================

Within a level, cells arrive in raster order. Levels are interleaved freely. A stream source holds ``valid`` and its data until the beat is taken. An ``abort`` input drops the newest frame started, with its pixels and its undelivered cells, whether the frame has not yet reached the unit, is arriving, or has only its last rows left. A frame start in the same cycle as the abort belongs to the next frame. The last rows of an earlier complete frame are always delivered. Cells of a dropped frame delivered before the abort are discarded by the pyramid writer, and the register between the extraction and the resampler and writer is emptied by the pyramid abort, so no cell of the dropped frame reaches either after it.

Memory port (requesters to arbiter, ``clk_sys``):

==================  ====  =====================================================================
Signal              Bits  Meaning
==================  ====  =====================================================================
``cmd_valid``       1     command handshake, with ``cmd_ready``
``cmd_write``       1     write when high
``cmd_address``     23    first word address
``cmd_length``      6     words, 1 to 32, never crossing a 512-word row
``cmd_tag``         8     returned with read data
``write_data``      32    with ``write_valid/ready``, ``cmd_length`` words after the command
``read_data``       32    with ``read_valid`` and ``read_tag``, no back-pressure
``write_done``      1     pulse when the last word of a write is in the SDRAM
``write_underrun``  1     a write word was not ready when the controller took it (design error)
==================  ====  =====================================================================

A requester accepts read data at any time and must hold room for every word it has requested. Read data of one port return in request order, and so do the ``write_done`` pulses of one port's writes. A write requester must have every word of a command ready when the command is accepted, because the controller takes one word per cycle without waiting.

Every signal of the memory port starts or ends at a register of the SDRAM channel. A command is accepted into a register of its port, and the arbiter chooses among these registers, so ``cmd_ready`` is a register and does not depend on other ports. Read data, ``read_valid``, ``read_tag`` and ``write_done`` leave through one more register. The port order is therefore set when the arbiter grants a command, not when the port accepts it. A read returns every write accepted before it on any port, because a write in a port's register is always granted before any read. A write accepted on one port after a read on another may be granted first, so the read may return the old or the new data, and no requester may rely on either. The design never does, because a band loader reads a row only after its ``write_done`` and a buffer or slot is rewritten only after its reads have returned. A closed port (``port_enable`` low) accepts no command from the cycle after it closes, and a command that it accepted before is still executed and counts among the bursts in flight of a single-domain reset.

Frame messages (frame control to detector core, ``clk_sys`` to ``clk_core`` through an asynchronous FIFO, one per camera):

==================  =======================================================================================================
Message             Fields
==================  =======================================================================================================
``FRAME_START``     slot, frame number, configuration set (tree count, detection threshold, set number), ``LONG``
``ROWS``            slot, level, number of plane rows readable (all ten channels written)
``FRAME_COMPLETE``  slot, deadline ``D`` in microseconds (16 bits), ``LONG``
``FRAME_DROP``      slot or 3 for no slot, frame number, reason, set number, ``LONG``
``ABORT``           slot (the writer has preempted it)
``DEADLINE_CUT``    slot, microseconds by which the deadline comes forward (16 bits, in the deadline field)
==================  =======================================================================================================

The detector core answers with ``SLOT_FREE`` (slot) when a frame's evaluation has ended, through a FIFO the other way. Every ``FRAME_START`` gets exactly one ``SLOT_FREE``, at once for a dropped frame once its reads have drained. Each frame in the core's table of four takes the other hit list from the frame before it, and only the two oldest frames of the table are evaluated, so the two hit lists are never shared. A dropped frame that ends behind an older frame leaves the table for the header queue, or loses its header when the queue is full (``doc/core.rst``, section Dropped frames). Its header names the other list from that older frame, and the next frame takes the same list and is evaluated only after the headers queued behind that older frame have been published. ``ROWS``, ``ABORT``, ``DEADLINE_CUT`` or ``FRAME_DROP`` for a slot that is not being evaluated is ignored, except a ``FRAME_DROP`` without a slot, which the core queues as an ended frame so that its header is published in frame order. ``LONG`` is the flag of lines that arrived after the previous frame completed, and it goes into the header of the next frame started after them, whether that frame completes, is dropped or is aborted. A ``LONG`` flag still waiting for its header is kept through a camera reset. The bit layouts of the messages are in ``doc/core.rst``. A slot is never reused before its ``SLOT_FREE``, except by preemption, which sends ``ABORT`` first and waits for ``SLOT_FREE``.

End of frame (detector core to suppression, ``clk_core``): hit list (1 bit), frame number, configuration set number, detection threshold, unfinished window count, flags (``ABORTED``, drop reason, ``LONG``). It follows the last hit of the frame. Frames are ended in frame order, dropped frames included.

Box stream (suppression to monitor, ``clk_core``): at each publication, the frame number, then each record's ``x0``, ``y0``, ``x1``, ``y1`` with ``last`` on the final one (a set with no record sends one beat with ``empty``).

Hit stream (engines to suppression, ``clk_core``): hit list (1 bit), ``score`` (27 bits signed), ``level`` (4), ``column`` (8), ``row`` (7).

SDRAM part
----------

Each SDRAM is a 256 Mbit x32 SDR part of 4 banks x 4,096 rows x 512 columns in the 86-pin TSOP or 90-ball package, speed grade -6 (166 MHz), run at 100 MHz with CAS latency 2. The controller must meet these figures, which the testbench's SDRAM model checks:

======  ========================  ======================================
Symbol  Rule                      Value
======  ========================  ======================================
tRCD    ACTIVE to READ/WRITE      18 ns
tRP     PRECHARGE to ACTIVE       18 ns
tRAS    ACTIVE to PRECHARGE       42 ns to 100 us
tRC     ACTIVE to ACTIVE, bank    60 ns
tRRD    ACTIVE to ACTIVE, others  12 ns
tWR     WRITE to PRECHARGE        2 clocks
tRFC    REFRESH to any command    60 ns
tMRD    MODE to any command       2 clocks
tREF    4,096 refreshes           64 ms
init    stable clock, then        100 us, PRECHARGE ALL, 2 REFRESH, MODE
======  ========================  ======================================

Top-level ports
---------------

========================================  =====  ===================================
Port                                      Dir    Use
========================================  =====  ===================================
``clk_osc``                               in     25 MHz oscillator
``reset_n``                               in     board reset
``cam0_pclk``, ``cam1_pclk``              in     camera pixel clocks
``cam0_data[7:0]``, ``cam1_...``          in     camera data
``cam0_href``, ``cam1_href``              in     line valid
``cam0_vsync``, ``cam1_vsync``            in     frame sync
``cam0_reset_n``, ``cam1_...``            out    camera reset, high in operation
``cam0_pwdn``, ``cam1_pwdn``              out    camera power-down, low in operation
``spi_cs_n``, ``spi_sclk``                in     host SPI
``spi_mosi``                              in     host SPI
``spi_miso``                              out    host SPI
``spi_irq_n``                             out    interrupt, active low
``mon_pclk``                              out    monitor pixel clock, 25 MHz
``mon_r``, ``mon_g``, ``mon_b``           out    monitor RGB888, 8 bits each
``mon_hsync``, ``mon_vsync``              out    monitor syncs, active low
``mon_de``                                out    monitor data enable
``led[3:0]``                              out    status LEDs
``sdram_a_clk``, ``sdram_b_clk``          out    SDRAM clock
``sdram_a_cke``                           out    clock enable
``sdram_a_cs_n``                          out    chip select
``sdram_a_ras_n``, ``_cas_n``, ``_we_n``  out    command
``sdram_a_ba[1:0]``                       out    bank
``sdram_a_addr[12:0]``                    out    address (bit 12 held low)
``sdram_a_dq[31:0]``                      inout  data
``sdram_a_dqm[3:0]``                      out    byte masks
``sdram_b_...``                           --     the same for SDRAM B
========================================  =====  ===================================

The top module is ``detector_top`` with parameters ``FRAME_WIDTH`` and ``FRAME_HEIGHT``. Camera 0 uses SDRAM A and camera 1 SDRAM B.

Monitor
-------

``mon_pclk`` is ``clk_pix`` inverted, so the outputs change at its falling edge and a monitor samples them at its rising edge. The monitor runs 640x480 at 25.000 MHz with 800 clocks per line and 521 lines per frame (59.98 Hz): horizontal active 640, front porch 16, sync 96, back porch 48; vertical active 480, front porch 10, sync 2, back porch 29. ``mon_vsync`` falls at the start of line 490 and rises at the start of line 492, in the clock period of a line's first pixel. Syncs are active low. The shown camera's image is drawn at the top left, one pixel per pixel, RGB565 expanded as in colour expansion, and black outside it. With boxes enabled, the one-pixel outline of each record box of the shown frame is drawn in green (0x00FF00), clipped to the image. The monitor shows the newest frame of the selected camera whose records are published, with those boxes, and shows black until the camera's first publication. It asks for its next frame at the start of line 480, the first blanking line, or later if the previous image has not yet been fetched from the SDRAM. The camera and boxes bits of display select and the newest frame are read at that moment, within a few ``clk_sys`` cycles, and apply to the frame that starts 41 lines later. A change of display select during the 41 blanking lines therefore takes effect one frame later.
