Pyramid resampler and writers
=============================

Each camera has three units on ``clk_sys`` between channel extraction and its SDRAM. ``pyramid_resampler`` makes the eight resampled levels from the cells of levels 0, 4 and 8. ``pyramid_writer`` stores the cells of all eleven levels channel-planar in the frame's pyramid slot and tells frame control how many rows of each level are in the SDRAM. ``rgb_writer`` stores the camera image in the RGB buffer that frame control picks. The two writers have one memory port each.

The cell stream of the extraction goes to both the resampler and the writer's computed input. You fork it with a plain join of the handshakes, so a cell leaves the extraction when both take it (``cell_ready = resampler_ready && writer_ready``, each side seeing ``valid`` gated by the other's ready). The resampler's output goes to the writer's resampled input.

Resampler
---------

The resampler reads each source cell once. It keeps one row of each source level in a row buffer and reads the cell above before it overwrites it, and it keeps the left-hand neighbours of both rows in registers. When a cell ``(i, j)`` arrives, it therefore has the four corners ``(i-1, j-1)`` to ``(i, j)``. A destination cell of a resampled level needs exactly these corners when its ``i0 = i - 1`` and ``j0 = j - 1``, so every destination cell is made as the bottom-right corner of its source square passes. Because every ratio is below 1, a source cell is the corner of at most one cell of each dependent level, and the destination cells of each level come out in raster order. The interpolator of "Energy-Efficient Pedestrian Detection System: Exploiting Statistical Error Compensation for Lossy Memory Data Compression" (Tang and Verma), Section IV-B, works on the same principle.

The bilinear grid of the specification is followed with one counter pair per level and axis. Each holds ``X8 + 256`` as a quotient and the remainder of the division by ``n``, and steps by ``256 d`` per destination cell, so no divider is needed. The source index ``i1 = i0 + 1`` is bits 17:8 of the quotient and ``fx`` is bits 7:0. At the geometries the specification allows, ``i0`` never exceeds ``Ws - 2``, so the clamp of ``i1`` never acts and the last source column and row are reached as ``i1``.

A cell passes three stages before the arithmetic:

========  ==========================================================================================
Stage     Work
========  ==========================================================================================
A         accept the source cell and read the row buffer at its column
B         compare the cell with the next destination cell of its dependent levels, two cycles per cell
C         issue one destination cell per cycle, lowest level first, from a queue of up to three
========  ==========================================================================================

The counters of the matched levels step as the cell leaves stage B. The arithmetic pipeline has twelve stages and ten lanes, one per channel, with four multipliers per lane. It computes the specification's formulas in an equivalent form with one product per interpolation, ``top = 256 C(i0, j0) + (C(i1, j0) - C(i0, j0)) fx``, and ``v`` as ``(top + 128 + ((bottom - top) fy >> 8)) >> 8``. Adding 128 to both row values saves the rounding adder, and the power-law product is rounded and saturated from its bits 23:11. Every multiplier is a ``MULT18X18D`` with its input and output registers on, so no fabric path passes through a multiplier.

The factors are held in a distributed RAM of two banks, with one 160-bit word per resampled level that holds the ten channels' factors. A job reads the word of its level once for all ten lanes, so the lanes need no selection by level. At each frame start the host port writes the frame's set, two factors per cycle on the ``factor_write`` port, into the bank that the current frame does not use. The frame's first source cell switches to that bank. A cell (0, 0) of a source level that has already delivered its cell (0, 0) since the last switch marks that first cell, and ``abort`` makes the next cell (0, 0) of any level mark it. Every job carries its bank through the pipeline, so the last rows of a frame still use that frame's set when the next frame has already started. This matters because the extraction delivers a frame's last rows up to 110 us after its last pixel, while ``VSYNC`` may follow that pixel by one line (about 54 us).

The source input is held while a set is written, so a cell can never switch to a half-written bank. In operation it never waits for that reason. A copy ends within 1 us of the frame start, while the frame's first job needs source row 1, which is at least five pixel lines after the frame start.

The output queue holds 16 cells. A destination cell is issued only with a credit for it, so the pipeline never stalls and the queue never overflows. When you hold ``resampled_ready`` low, the queue fills, stage C stops issuing and the source input stops taking cells a few cycles later.

===========================  ======  =====================================================================
Port                         Dir     Use
===========================  ======  =====================================================================
``clk``, ``rst``             in      ``clk_sys`` and its synchronous reset
``frame_start``              in      not used
``abort``                    in      clears every stage, the queue and the level counters
``factor_write_valid``       in      one beat of a factor set, which is 40 beats in pair order
``factor_write_pair[5:0]``   in      pair ``p``, factors ``2p`` and ``2p + 1``, where factor ``10r + c`` is for resampled level ``r`` (1, 2, 3, 5, 6, 7, 9, 10) and channel ``c``
``factor_write_data[31:0]``  in      factor ``2p`` in bits 15:0, ``2p + 1`` in bits 31:16
``source_valid/ready``       in/out  cell handshake of levels 0, 4 and 8
``source_level[3:0]``        in      0, 4 or 8
``source_cell_x[8:0]``       in      cell column
``source_cell_y[7:0]``       in      cell row
``source_cells[79:0]``       in      channel ``c`` in bits ``8c+7:8c``
``resampled_valid/ready``    out/in  cell handshake of levels 1, 2, 3, 5, 6, 7, 9 and 10
``resampled_level[3:0]``     out     level
``resampled_cell_x[8:0]``    out     cell column
``resampled_cell_y[7:0]``    out     cell row
``resampled_cells[79:0]``    out     channel ``c`` in bits ``8c+7:8c``
===========================  ======  =====================================================================

The level counters of a source restart when its cell ``(0, 0)`` arrives, so you need no frame marker. Levels of one source arrive in raster order, and levels may be interleaved freely.

Pyramid writer
--------------

A block is a run of cells of one level that fills one aligned 8-word span of a plane, or the part of such a span up to the end of a plane row. Every plane starts on a 512-word SDRAM row, so a block never crosses one. For each block the writer issues ten write commands, one per channel, each as long as the block (8 words, or 1 to 7 at the start or end of a row). A 272-cell row of level 1, for example, is written as eight 8-word runs and one 4-word run per channel.

Cells are gathered in five block RAMs (512 x 32), each holding two channels. A cell takes two cycles, in which it writes the byte lane ``x mod 4`` of its word in every channel, even channels first. Each level has two gather buffers per channel. While one block is written to the SDRAM, the next one fills the other buffer. A cell waits only if its buffer is still being written. The read side reads one word per cycle into a 16-word data queue and presents a command once all its words are queued. Each level's gather position (its word count, the first word of its open block and the buffer it fills) is kept in a small distributed RAM indexed by level, with a valid bit per level that ``frame_start`` and the end of an abort clear.

The writer keeps a level's cells from its cell (0, 0) after ``frame_start`` up to the next cell (0, 0) of that level, which belongs to the next frame. Every other cell is taken, discarded and reported on ``cell_discarded``: a cell before the first ``frame_start`` or after an ``abort``, a cell of a level whose cell (0, 0) passed before the start, and a cell after the level's last one. A frame is therefore never written into the slot of another frame's start, nor from a wrong row. Frame control drops the frame that waits for a slot or is being captured on such a report, because that frame has lost a cell.

A buffer is read only while it is busy and written only while it is free, so a read never meets a write of its own word. The block RAMs are therefore mapped without collision logic. The testbench defines ``COLLISION_POISON``, under which such a read would return the inverted word.

The five block RAMs cannot be fewer at the present rate. The buffers hold 11 levels x 2 buffers x 8 words x 10 channels, 56,320 bits, which would fit in four block RAMs by size. Each cell writes one byte into each of the ten channels, however, and a block RAM takes one write per cycle, so five block RAMs are needed for a cell every two cycles. Four would need three cycles per cell, and with three channels in one block RAM its 528 words would not fit the 512 of the 36-bit mode.

The plane address of a block is the slot base, plus the level base and the channel's plane stride (both fixed by ``FRAME_WIDTH`` and ``FRAME_HEIGHT``), plus the word offset of the block in the plane. The offset is a running count of the level's words, because planes are stored row after row.

``rows_readable[l]`` counts the rows of level ``l`` whose words of all ten channels are in the SDRAM. It is advanced when ``write_done`` returns for the channel-9 command of the block that ends a row. This relies on the memory port completing one port's writes in command order, and then every earlier command of that row, in every channel, has completed too. ``rows_changed[l]`` pulses with each advance. Both are cleared at ``frame_start``.

========================  ======  =====================================================================
Port                      Dir     Use
========================  ======  =====================================================================
``clk``, ``rst``          in      ``clk_sys`` and its synchronous reset
``frame_start``           in      starts a frame in ``frame_slot`` and clears the row counts
``frame_slot[1:0]``       in      pyramid slot 0, 1 or 2
``abort``                 in      drops the frame (below)
``computed_*``            in/out  cell stream of levels 0, 4 and 8, as the resampler's source
``resampled_*``           in/out  cell stream of the resampled levels
``cmd_*``, ``write_*``    out/in  memory port, writes only, ``cmd_tag`` is 0
``rows_readable[10:0]``   out     8-bit row count per level
``rows_changed[10:0]``    out     pulse per level when its count advances
``cell_discarded``        out     pulse per cell discarded without a start for its frame
``idle``                  out     no cell, block, command or write outstanding
========================  ======  =====================================================================

An ``abort`` stops the inputs, lets a presented command be accepted, sends the words that accepted commands are owed, and then clears the gather state and queues. Writes still in flight complete, but their ``write_done`` no longer advances any row count, and no count moves until the next ``frame_start``. Start the next frame only after the writer is ``idle`` or has begun its abort. A ``frame_start`` clears the per-level positions and the row counts, so a row of the previous frame whose ``write_done`` is still outstanding would never be reported. Frame control therefore starts the writer for the next frame only when every row of every level of a complete frame has been reported, or when that frame has been dropped. ``VSYNC`` may follow the last line by one line, while the extraction delivers the last rows up to 91 us after it, so without this wait those rows would be counted as the next frame's.

Service gap and buffer sizes
----------------------------

The arbiter serves the pyramid and RGB writers first, but it does not preempt a burst it has started. The longest wait of the pyramid writer is one 32-word band read (32 data cycles, with precharge, activate and CAS latency about 40 cycles at 100 MHz), one 8-word RGB run (about 14 cycles), a refresh (``tRP + tRFC``, 8 cycles) and the controller's pipeline, about 75 cycles in all. The buffers are sized for a gap of 2 us (200 cycles), which is more than twice that.

At the camera rate the busiest cell row brings 1,696 cells (a row of levels 0, 4 and 8 with the rows of their dependent levels) within one line time of 65 us. That is 0.065 words per cycle, so a 2 us gap holds back about 13 words, less than one block. The second buffer of a level is needed again only after 32 more cells of that level, at least 5 us at the camera rate for level 0, by which time the backlog of the gap has been written. A longer gap, or an extraction burst after a stall, makes the writer hold ``computed_ready`` or ``resampled_ready`` low, and the cells wait upstream without loss.

The block queue has 32 entries, more than the 22 blocks that can be closed at once. The queue of commands waiting for ``write_done`` also has 32 entries, and reads stop while it is full.

RGB writer
----------

``rgb_writer`` packs two pixels per word, the left pixel in the low half, into a 32-word queue and writes 8-word runs to ``0x240000 + 0x40000 k`` for the buffer ``k`` given with ``frame_start``. A frame is ``W H / 2`` words, a multiple of 8, so every run is full and aligned. ``frame_written`` pulses when ``write_done`` has returned for the last run. ``abort`` stops new runs, finishes the words owed to accepted commands, waits for their ``write_done`` and then pulses ``frame_aborted``. Pixels before the first ``frame_start`` and beyond ``W H`` are dropped, and ``pixel_first`` restarts the pairing. The writer counts ``frame_start`` pulses modulo 4 and drops every pixel whose ``pixel_frame`` differs from that count, because a few pixels of a dropped frame can still wait in front of it after the next frame's start.

======================  ======  =======================================================
Port                    Dir     Use
======================  ======  =======================================================
``clk``, ``rst``        in      ``clk_sys`` and its synchronous reset
``frame_start``         in      starts a frame in ``frame_buffer``
``frame_buffer[1:0]``   in      RGB buffer 0 to 3
``abort``               in      drops the frame
``pixel_valid/ready``   in/out  pixel handshake
``pixel[15:0]``         in      RGB565
``pixel_first``         in      first pixel of a frame
``pixel_frame[1:0]``    in      frame starts up to the pixel's own, modulo 4
``pixel_line_end``      in      not used
``cmd_*``, ``write_*``  out/in  memory port, writes of 8 words
``frame_written``       out     pulse when the whole frame is in the SDRAM
``frame_aborted``       out     pulse when an abort has finished
``idle``                out     nothing queued or outstanding
======================  ======  =======================================================

Throughput
----------

The resampler takes a source cell in two cycles, or in one cycle per destination cell if it has three. With every handshake always ready, a 640x480 frame (100,800 source cells, 154,176 resampled cells) passes in 225,614 cycles, 2.3 ms or 7% of the frame period. The extraction delivers at most one cell every eight cycles, so the resampler keeps up with it at any burst.

The writer takes a cell every two cycles. It reads a command's words into its data queue before it presents the command, so the port can take them back to back. With the port and both inputs always ready, the 637,440 words of a 640x480 frame are written in 731,102 cycles (0.87 words per cycle, 7.3 ms), a fifth of the frame period.

Resources
---------

The figures are for one camera at 640x480, from ``synth_ecp5`` and from nextpnr-ecp5 out of context.

=====================  ============  ==========  ===========  ======  ===========
Unit                   Logic cells   Flip-flops  LUT RAM      EBR     Multipliers
=====================  ============  ==========  ===========  ======  ===========
``pyramid_resampler``  3,464         4,438       106          5       40
``pyramid_writer``     1,170         738         39           5       0
``rgb_writer``         389           136         16           0       0
=====================  ============  ==========  ===========  ======  ===========

Logic cells are nextpnr's ``TRELLIS_COMB`` count, LUT4s and carry halves together. The resampler's row buffer is 560 x 80 bits (five EBRs as 1024 x 18) and holds one row each of levels 0, 4 and 8. Its factor memory takes 40 of the LUT RAMs, and most of its flip-flops are the lanes' pipeline registers.

Timing
------

The units are placed and routed out of context on the LFE5U-85F, speed grade 8, against 133 MHz. You can repeat a run with::

   tests/unit/pyramid/ooc pyramid_resampler 1

=====================  =======  =======  =======  =======
Unit (MHz)             Seed 1   Seed 2   Seed 3   Seed 4
=====================  =======  =======  =======  =======
``pyramid_resampler``  150.35   149.14   148.06   164.07
``pyramid_writer``     158.93   152.46   160.10   160.54
``rgb_writer``         191.90   195.24   182.95   207.30
=====================  =======  =======  =======  =======

The resampler's multipliers use their own input and output registers, so the multiplier's delay (3.46 ns) lies between two registers inside the ``MULT18X18D``, where nextpnr does not time it. Every fabric path to or from a multiplier is then routing alone, and the placer no longer has to keep fabric registers beside it. Seeds 5 to 8 give 154.66, 152.53, 152.16 and 160.38 MHz. The worst paths are now the issue control of stage C. The records of the runs are ``runs/pyramid-ooc-1``, ``runs/area-1`` and ``runs/factors-1``, and ``runs/periph-area-1`` and ``runs/frame-ooc-3`` for the writers.

Verification
------------

``tests/unit/pyramid/run`` builds the testbenches with Verilator and runs them, printing one line per case and a closing ``N passed, M failed`` line. ``--full`` adds two long 640x480 cases.

- The resampler testbench feeds random cells of levels 0, 4 and 8, interleaved at random, with random factors and back-pressure on both sides, at 160x120, 320x240 and 640x480, and one frame aborted in the middle. Every resampled cell is compared with ``model.pyramid.resample``, and its level order is checked. Each frame's set is written on the ``factor_write`` port as soon as the previous frame's last cell has been taken, while that frame's last jobs are still in the pipeline, so a job that read the new set would fail. The testbench reads the ``MULT18X18D`` model of ``tb/primitives/ecp5_models.sv``.
- The writer testbench feeds random cells of all levels into both inputs and serves the port from a behavioural memory that stalls at random, pauses for 200-cycle gaps and returns ``write_done`` late. Every command is checked for its length, its SDRAM row and its slot. On every row report the testbench checks that each word of the reported rows is already complete in the memory, and after each frame it compares every word of the slot, gaps included. One frame is aborted in the middle, and the next frames must be exact. Another case sends frames without a start (after reset, after a complete frame and after an abort) and one frame started after its first cells. None of them may change a word of any slot, except words of the late frame's own slot that equal its expected values, and every cell sent without a start must be reported on ``cell_discarded``.
- The RGB testbench writes five and two frames, one of them aborted, and checks every word of every buffer and the report pulses. A third case sends three pixels of the previous frame after each start, which must not be written.
- In each testbench one frame is cut by a reset of the unit, and the next frame starts in the first cycle after the reset and must be exact.
