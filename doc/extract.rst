Channel extraction
==================

``channel_extract`` turns the RGB565 pixel stream of one camera into the cells of the three computed levels (0, 4 and 8) on ``clk_sys``. It builds the halved and quartered images itself and runs all three levels through one arithmetic pipeline, shared in time, with the integer arithmetic of the specification's section Channel extraction. Two instances are used, one per camera.

Structure
---------

The unit works in beats of four ``clk_sys`` cycles. In every beat a scheduler may issue one operation, which is one column position of one row step of one level. The operation travels through fifteen stages, one beat each, and inside a stage the four cycles of the beat share the RAM ports, the ROM port and the multipliers. At 100 MHz the pipeline can take 25 million operations per second.

A level of ``Wl`` by ``Hl`` pixels is processed in ``Hl + 2`` row steps of ``Wl + 2`` operations. Row step ``t`` takes pixel row ``t`` and computes, at each column ``c``, the LUV values of pixel ``(c, t)``, the gradient of pixel ``(c-1, t-1)``, the smoothed values of pixel ``(c-2, t-2)`` and, on odd rows and columns, cell ``((c-3)/2, (t-3)/2)``. The two extra columns and rows carry no pixel and complete the replicated border at the right and bottom edges. The replicated border at the top and left is formed by clamping row and column indices.

============  =====================================================================
Stages        Work
============  =====================================================================
0 to 5        LUV conversion of the new pixel (``luv_convert``)
4 to 5        LUV store reads of rows ``t-3``, ``t-2`` and ``t-1``
6             LUV store write of row ``t``, gradients of the three colour channels
7 to 11       channel selection, integer square root and CORDIC (``extract_gradient``)
11            gradient reads of rows ``t-3`` and ``t-2``
12            gradient write of row ``t-1``, orientation bins, vertical smoothing
13            horizontal smoothing, read of the upper pair sums
14            pair sums of the lower row or the cell, push into the output FIFO
============  =====================================================================

A level that issues the first operation of a row step owns the pipeline until it has issued the last one, and no other level issues in between. The state that links one column to the next (the 3x3 window, the vertical sums of two columns and the left half of a cell) therefore exists once, in registers, and every row step starts it afresh at columns 0 and 1. While level 0 owns the pipeline, its row step goes at the pace of the arriving pixels.

The halved image is formed while level 0 takes its pixels, and the quartered image while the halved pixels are formed (``extract_halve``). Their pixels are stored in the half store, in the entry whose upper-row pair sum they have just used, and a row of level 4 or 8 becomes ready when its last pixel is stored. A ready row is read back one pixel per beat during its row step. When no row step is in progress, the scheduler starts level 8 before level 4 and level 4 before level 0. A ready row of level 4 or 8 therefore runs as soon as the row step of level 0 that completed it has ended, before the next pixel row of level 0 can overwrite its entries.

Interface
---------

=====================  ======  ==============================================================
Port                   Dir     Use
=====================  ======  ==============================================================
``clk``, ``rst``       in      ``clk_sys`` and its synchronous reset
``abort``              in      drops the newest frame started
``frame_start``        in      a frame has started, one pulse per frame
``pixel_valid/ready``  in/out  pixel handshake, ready is high only in the last cycle of a beat
``pixel[15:0]``        in      RGB565
``pixel_first``        in      first pixel of a frame
``pixel_frame[1:0]``   in      number of frame starts up to the pixel's own, modulo 4
``pixel_line_end``     in      last pixel of a line, not used
``cell_valid/ready``   out/in  cell handshake
``cell_level[3:0]``    out     0, 4 or 8
``cell_x[8:0]``        out     cell column
``cell_y[7:0]``        out     cell row
``cells[79:0]``        out     channel ``c`` in bits ``8c+7:8c``
=====================  ======  ==============================================================

The unit samples ``pixel_valid`` one cycle before it decides to take a pixel, so a source must hold ``pixel_valid`` and the pixel until ``pixel_ready`` takes it, as the stream rules require. A source that withdraws its pixel, as a capture FIFO does in reset, loses at most that beat: the operation is cancelled when ``pixel_valid`` is low in the cycle of the decision.

The parameters are ``FRAME_WIDTH`` (a multiple of 160), ``FRAME_HEIGHT`` (a multiple of 40) and ``TABLE_DIRECTORY``, the folder of ``lin.hex``, ``lstar.hex`` and ``recip.hex`` relative to the directory that the tools run in.

Line buffers
------------

Every store holds the rows of all three levels at different base addresses. An operation touches only its own level, so the levels share the ports without conflict. The sizes in the table are those of the 640-pixel frame.

===================  ============================================  ============  ==========
Store                Content                                       Words x bits  EBR (mode)
===================  ============================================  ============  ==========
LUV store            L8, U8, V8 of three rows per level            3,360 x 24    6 (4096x4)
Gradient store       magnitude, angle of two rows, levels 0 and 4  1,920 x 18    2 (2048x9)
Pair store           upper-row pair sums, level 8 gradients        2,000 x 36    4 (2048x9)
Half store           upper-row pair sums and rows of levels 4, 8   512 x 35      1 (512x36)
lin and recip ROM    ``lin.hex`` at 0, ``recip.hex`` at 256        512 x 18      1
lstar ROM            ``lstar.hex``                                 4,096 x 8     2
===================  ============================================  ============  ==========

With ``W`` for ``FRAME_WIDTH``, the depths are ``21W/4`` for the LUV store, ``3W`` for the gradient store, ``25W/8`` for the pair store and ``3W/4`` for the half store, rounded up to a power of two so that the read of a border column stays inside it. A pair sum is the sum of the smoothed values of two neighbouring pixels, 10 bits for each of the ten channels. It is written on the upper row of a cell and read back on the lower row.

A half-store entry holds the 19-bit pair sum of a column pair of the upper row and the 16-bit pixel that the pair sum has just produced on the lower row. Each cycle of the beat has its own use of the two ports:

=====  =================================  ===============================
Phase  Read                               Write
=====  =================================  ===============================
0      pair sum of the half image         pair sum of the half image
1      pixel of the next level 4 or 8 op  pair sum of the quarter image
2      pair sum of the quarter image      pixel of the half image
3      none                               pixel of the quarter image
=====  =================================  ===============================

The block RAMs are mapped without collision logic. A read that meets a write of its own word in the same cycle returns undefined data, and the schedule never uses such a read (the phase-0 read of the half store, for example, is used only on odd rows and the write happens only on even rows). The unit testbenches define ``COLLISION_POISON``, under which such a read returns the inverted word, so any use of it shows as a wrong cell.

Resources
---------

The figures come from the out-of-context runs recorded in ``runs/periph-area-1``, which meet 133 MHz on four seeds (147 to 150 MHz).

================  =======  ==========================================================
Resource          Used     Note
================  =======  ==========================================================
Logic cells       5,382    3,024 LUT4, 826 carry cells, 25 distributed RAMs of 16x4
Flip-flops        3,564
EBR               16       line buffers and tables as above
MULT18X18D        8        three for XYZ, one for u' and v', one for L x (u' - u'n),
                           two for the squares, one for the bin weights
================  =======  ==========================================================

Logic cells are nextpnr's ``TRELLIS_COMB`` count. The LUV scaling multiplies ``L8`` by 137 before the multiplier and the product by 9 after it, which makes 1,233 with two adders instead of five. The count is still above the 4,500 planned per camera. A beat of four cycles is the longest that keeps up with the pixel rate of the three levels (a beat of eight cycles gives 12.5 million operations per second against about 17 million needed at 13 Mpixel/s). Within a beat, sharing the ten smoothing or cell adders between channels does not pay, because the operand multiplexers of a shared adder take about as many LUTs as the adders they replace.

Output ordering
---------------

Within a level, cells leave in raster order, and the levels are interleaved row by row. The cell ``(x, y)`` of level 0 leaves about 60 cycles after the pixel ``(2x+3, 2y+3)`` has been taken, or after the border operation that replaces it. A row of level 4 or 8 runs only after the row step of level 0 that completes it, so its cells leave after that row step has ended.

After the last pixel of a frame, the last pixel rows of levels 4 and 8 and the two border row steps of each level take 2,736 operations, or about 11,000 cycles (110 us) at full output readiness. The unit produces them without waiting for the next frame. The first pixel of the next frame is taken only after level 0 has finished its border rows, so pixels that arrive earlier wait in the capture FIFO.

Back-pressure
-------------

The cell stream has a 16-entry FIFO. An operation that will produce a cell is issued only while the FIFO has room for it and for every cell still in the pipeline, so the pipeline itself never stalls and no cell is lost. When you hold ``cell_ready`` low, the FIFO fills within a few beats and the unit stops taking pixels at once. The pixels then wait in the capture FIFO.

At 13 Mpixel/s (26 MHz PCLK, 16 PCLK between lines) the capture FIFO peaks at 245 pixels while the output is always ready. The peak comes after every fourth line, where level 0 waits while a row of level 4 and a row of level 8 run (484 operations, about 19 us). A hold of ``n`` cycles adds about ``n/8`` pixels to the capture FIFO, and more if it starts as those rows run:

================  ==================================  ==================================
Hold (cycles)     Peak, hold in a level 0 row step    Peak, hold as levels 4 and 8 run
================  ==================================  ==================================
none              245 pixels                          245 pixels
4,000 (40 us)     479 pixels                          744 pixels
8,000 (80 us)     991 pixels                          1,264 pixels
================  ==================================  ==================================

With a capture FIFO of ``D`` pixels you can therefore hold the output not ready for about ``8 (D - 250)`` cycles at a time, for example 6,000 cycles with the 1,024 pixels of ``cam_capture``. After a hold the unit catches up with its spare capacity, because over a frame the pipeline runs at about half of what it can issue.

Frame ends and aborts
---------------------

The unit counts ``frame_start`` pulses modulo 4, and every pixel carries in ``pixel_frame`` the count that includes its own frame's start. The start of a frame must reach the unit before its first pixel is taken. It may come much earlier, while up to three earlier frames are still arriving or finishing their border rows.

``abort`` always drops the newest frame started. A ``frame_start`` in the same cycle belongs to the next frame, which is kept. If the dropped frame is the last one that level 0 has opened, its pixels and its cells still in the unit are discarded, also when its last pixel has been taken and only its last rows are left, and none of its cells leaves the unit from the cycle of the abort on. Cells delivered earlier are not recalled. Every pixel that carries the dropped frame's number is discarded, first pixel included, so a frame aborted before it arrives is dropped whole, while the last rows of an earlier frame are finished. The mark is cleared when the fourth later start reuses the number. ``cell_valid`` is low in every cycle in which ``abort`` is high. The scheduler prepares each decision in the cycle before it, so no operation is issued at a decision that follows an abort or a reset by one cycle.

While ``rst`` is high, ``pixel_ready`` and ``cell_valid`` stay low, and a reset discards every frame in the unit, including the border rows of a complete one. The first pixel after a reset must carry ``pixel_first``.

``pixel_line_end`` is not checked, because the unit counts columns against ``FRAME_WIDTH``. A ``pixel_first`` inside an open frame is treated as an ordinary pixel.

Verification
------------

The testbenches compare against the bit-exact model in ``model/channels.py``. To run them, type:

::

   tests/unit/extract/run_tests.sh        # lint, LUV and gradient units, 160x120 and 320x240 frames
   tests/unit/extract/run_tests.sh full   # adds two 640x480 frames, also at camera pace

The LUV testbench checks all 65,536 RGB565 values. The gradient testbench checks every gradient of one channel in [-255, 255] squared and 60,000 random channel triples, a third of them with ties. The frame testbench feeds random, gradient, shape and black-and-white edge frames with random input gaps and output back-pressure, and checks every cell of levels 0, 4 and 8. It also drops frames at several points and resets the unit in mid-frame, and then checks that the following frames are exact. The aborts cover a frame whose pixels are arriving, one whose last pixel is in (at once and during its border rows), one not yet arrived whose pixels are still sent (also while the frame before it is still arriving, and with the next frame started before them), and a start in the same cycle as the abort. No cell of the dropped frame may leave the unit in or after the abort cycle. The testbench also makes every decision again from the unit's state in the cycle of the decision and counts each one that differs as a failure. One build starts every register from a random value, so that only the reset decides what the unit does. Each run ends with a line ``N passed, M failed``, and the script ends with the sum of all runs. A tool that is missing, a testbench that does not build and a run without its closing line all count as failures.

To build the unit out of context and place it at 133 MHz, type:

::

   tests/unit/extract/ooc_extract.sh build/extract/ooc 1
