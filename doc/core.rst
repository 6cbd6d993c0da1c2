Detector core
=============

``detector_core`` evaluates the windows of one camera's frames against the tree model. It holds the camera's copy of the model store, three tree engines, each with its band loader and ten band memories, the group fetch that serves all loaders through one memory port, and the strip dispatcher. Frame messages and slot releases cross between ``clk_sys`` and ``clk_core`` inside the unit, and so do the band loaders' row requests and returns. Two instances are used, one per camera. The arithmetic is that of the specification's section Window evaluation, and the hits equal those of ``model/trees.py`` bit for bit whenever no window is left unfinished.

Structure
---------

====================  =====================================================================================
Module                Content
====================  =====================================================================================
``core_pkg``          level geometry as constant functions of ``FRAME_WIDTH`` and ``FRAME_HEIGHT``, plane
                      offsets, message, hit and end-of-frame formats
``model_store``       2,048 x 208-bit descriptors in 24 block RAMs, written on ``clk_sys``, read on
                      ``clk_core`` by the engines in turn, one read slot per engine in every beat of four
                      cycles, the read index registered in six copies beside the memories, each word
                      registered once beside the memories and once more for its own engine
``band_loader``       plane-row requests, clock crossings, row integration and band writes of one engine
``group_fetch``       the memory port on ``clk_sys``, which joins the requests of a group's strips into one
                      fetch and hands each loader the words of its own strip
``band_ram``          one 1,024 x 18 band memory, one read-write port and one read port
``return_fifo``       dual-clock FIFO of a loader's returns in one 512 x 36 block RAM read through its read
                      and output registers, written by the group fetch without a full check because the
                      loader's credit never lets it fill
``tree_engine``       ten band memories, descriptor cache and prefetch, the four-cycle tree pipeline and a
                      hit queue
``strip_dispatcher``  frame table, strip hand-out, split on idle, deadlines, slot release and frame ends
``detector_core``     the above, the frame-message and slot-release FIFOs and the hit merge
====================  =====================================================================================

Ports
-----

``FRAME_WIDTH`` and ``FRAME_HEIGHT`` set the geometry (640 and 480 in production). ``NUM_ENGINES`` sets the engine count, 3 in production, and may be 1 to 4. The model store gives each engine at least one read slot in every beat, in step with the engine's beat (section Descriptor fetch), so the ``throughput`` test takes 4.14, 4.16, 4.17 and 4.19 cycles per window-tree with one to four engines.

===========================  ======  ==========  =================================================
Port                         Dir     Clock       Use
===========================  ======  ==========  =================================================
``clk_sys``, ``rst_sys``     in      --          system clock and its reset
``message_valid/ready``      in/out  clk_sys     frame message handshake, ready from a register
``message``                  in      clk_sys     ``frame_message_t``, 115 bits
``slot_free_valid/ready``    out/in  clk_sys     slot release handshake
``slot_free``                out     clk_sys     released pyramid slot, 2 bits
``host_write_valid``         in      clk_sys     write one checked descriptor
``host_write_index``         in      clk_sys     tree number, 11 bits
``host_write_descriptor``    in      clk_sys     208-bit descriptor
``cmd_valid/ready``          out/in  clk_sys     memory port handshake
``cmd_write``                out     clk_sys     always 0
``cmd_address``              out     clk_sys     first word, 23 bits
``cmd_length``               out     clk_sys     1 to 20 words
``cmd_tag``                  out     clk_sys     fetch count, the same on both parts of a split fetch
``read_data``                in      clk_sys     32 bits
``read_valid``               in      clk_sys     no back-pressure
``read_tag``                 in      clk_sys     unused, because the fetches return in order
``clk_core``, ``rst_core``   in      --          core clock and its reset
``hit_valid/ready``          out/in  clk_core    hit handshake
``hit``                      out     clk_core    ``hit_t``, 47 bits
``frame_end_valid/ready``    out/in  clk_core    end-of-frame handshake
``frame_end``                out     clk_core    ``frame_end_t``, 90 bits
``idle``                     out     clk_core    no frame held and no engine running
===========================  ======  ==========  =================================================

The memory port only reads. The write signals of the specification's memory port are tied off at the top level, which gives the core band port 3 of its SDRAM channel and leaves ports 4 and 5 closed. A loader never has more than 56 words requested and not yet taken, so its 64-entry return FIFO always has room, and the group fetch holds at most 31 fetches in flight.

A frame message is taken into a registered stage of two entries and written into the frame-message FIFO in the following ``clk_sys`` cycle at the earliest, so up to 18 messages can wait between frame control and the dispatcher. ``message_ready`` is low while ``rst_sys`` is asserted and rises in the second cycle after it ends (``doc/clocks.rst``).

Message formats
---------------

Fields are listed from the most significant bit. A field that a message does not use is ignored.

======================  =====  ===========================================================
``frame_message_t``     Bits   Use
======================  =====  ===========================================================
``kind``                3      0 ``FRAME_START``, 1 ``ROWS``, 2 ``FRAME_COMPLETE``,
                               3 ``FRAME_DROP``, 4 ``ABORT``
``slot``                2      pyramid slot, every message
``level``               4      ``ROWS``
``rows``                8      ``ROWS``: plane rows of the level readable in all ten channels
``frame_number``        32     ``FRAME_START``, ``FRAME_DROP``
``tree_count``          12     ``FRAME_START``, 0 to 2,048
``detect_threshold``    27     ``FRAME_START``, signed
``deadline``            16     ``FRAME_START``, microseconds
``set_number``          8      ``FRAME_START``
``drop_reason``         2      ``FRAME_DROP``
``long_flag``           1      ``FRAME_COMPLETE``
======================  =====  ===========================================================

======================  =====  ===========================================================
``frame_end_t``         Bits   Use
======================  =====  ===========================================================
``hit_list``            1      list of the frame's hits
``frame_number``        32
``set_number``          8
``detect_threshold``    27
``unfinished``          17     windows not evaluated, 0 for a dropped frame
``valid``               1      the frame was not dropped
``aborted``             1      ended by ``ABORT``
``drop_reason``         2
``long_flag``           1
======================  =====  ===========================================================

``hit_t`` is ``hit_list`` (1), ``score`` (27, signed), ``level`` (4), ``column`` (8) and ``row`` (7), the window being ``(i, j) = (column, row)`` of the level.

Frames
------

The dispatcher keeps up to four frames in start order in its frame table, and the headers of up to 16 dropped frames in a header queue behind them. Only the two oldest frames of the table are evaluated, so the two hit lists are never shared. Each frame that enters the table takes the other hit list from the one before it, and the end of frame names the list. Suppression must clear a list whose end of frame has ``valid`` low, because hits of a frame may leave before the frame is dropped.

Dropped frames
~~~~~~~~~~~~~~

A frame is dropped only while it is the youngest, so its header must wait for every older frame to be published. It waits in the header queue instead of the table, so that a long evaluation ahead of it never fills the table and the core keeps taking frame messages. Once a dropped frame has ended, which stops its engines and starts its slot release, and an older frame is still in the table, the dispatcher moves the frame's header into the queue and gives back its table entry. The older frame's count of following drops goes up by one, and the hit-list toggle goes back, so the next frame takes the list of the dropped one. A ``FRAME_DROP`` without a slot enters the table as an ended frame and leaves it the same way. While the youngest frame has been dropped and has not yet left the table, a new frame (``FRAME_START`` or a ``FRAME_DROP`` without a slot) waits in the dispatcher. The wait lasts until the frame's ending, which follows the release of the slot ended before it, so it takes a few microseconds.

The end of frame of the oldest frame is published first, then the headers that follow it, each once its list has no hit pending, and only then is its entry freed. Every header that follows a frame names the other list from that frame. The second frame of the table is not evaluated while drops follow the first, because it holds their list. A header carries the same fields as the end of frame of a dropped frame published from the table (``unfinished`` 0, ``valid`` low), so suppression cannot tell the two apart.

==================================  ===============  =====================================
Field                               Storage          Use
==================================  ===============  =====================================
header queue, 16 x 71 bits          distributed RAM  frame and set numbers, threshold,
                                                     ``ABORTED``, drop reason, ``LONG``
drops following each entry          flip-flops       emission order, second-frame hold
==================================  ===============  =====================================

A dropped frame that finds the queue full gives back its table entry in the same way, but its header is lost and no end of frame is published for it. The host sees the gap in the frame numbers, as for a set lost from the records' queue of unread sets. Such a frame was never evaluated, because the queue is full only while drops follow an older frame, so it left no hit that its end of frame would have had to clear. Drops therefore never fill the table, however many of them follow a long evaluation. A core reset empties the queue and the counts together with the table, so the queued drops publish no header.

The dispatcher takes a frame message within a few microseconds. Messages come before every other action, and a new frame waits only for a dropped youngest frame to end and leave the table, or, when the table holds four frames, for the oldest of them to be published. The table fills only when every slot is taken and an ended frame waits behind an older one in evaluation. The oldest frame's end of frame can then wait for suppression of the set before it, up to about 270 us for a full list (the cycle counts of ``doc/records.rst``).

Strips are handed out in level then strip order, a strip starting once the first 24 plane rows of its level are readable. When the older frame has no strip left to start, an idle engine asks the engine with the most window rows not yet started (the lowest level, strip and engine number on a tie) for the lower half of them. The owner works out a split row in every cycle from its own issue row and answers a request with the one from the cycle before, keeping the rows above it. That row lies at least two rows past the issue row it came from, and the issue row moves by at most one row a cycle, so a split never hands out a row already begun. A strip needs three rows not yet started, counted from that issue row, to be split (the current row and at least two more). Only then does the dispatcher go on to the newer frame.

Control between the dispatcher and the engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal between the dispatcher and an engine is registered where it leaves and again where it arrives, because the engines are placed across the device from the dispatcher. The engine registers the start, the assignment, the stop, the split request, the readable-row count and the group hold. The dispatcher registers each engine's busy flag, issue row, end row, split answer, loader drain and finished window (with the frame entry it counts for). An engine's own loader receives separate copies of the start and the stop. The dispatcher allows for the extra cycles as follows:

================================================  ======================================================
Rule                                              Reason
================================================  ======================================================
an engine counts as settling for the three        its registered busy flag and rows show the new strip
cycles after its start or split                   only from the fourth cycle, so it is neither released
                                                  nor split before then
a slot is released no earlier than the fifth      a read asked for in the cycle before the stop reached
cycle after the stop                              the loader is then counted in the registered drain flag
================================================  ======================================================

Against unregistered signals, a split and a slot release each take two cycles longer, which adds 9 to 173 cycles to the 640x480 frames of ``performance``.

The dispatcher chooses its next action from registered searches and performs it in the following cycle. After every action it waits six cycles, so the next action is chosen in the seventh cycle after it. A strip start takes the strip from a lookup made one cycle ahead of the start, from the frame entry chosen then. This is exact only if the chosen entry does not change between the lookup and the start, which holds while no strip becomes splittable later than the fifth cycle after an action. With the registered signals a strip becomes splittable in the fifth cycle after its start at the latest, and all other inputs of the searches change only through an action. The RTL checks both the condition and its consequence in simulation (outside ``SYNTHESIS``), so the core and top-level testbenches stop with an error if a strip becomes splittable later than the fifth cycle after an action, or if a start hands out any strip but the next one of its frame. You can see each check fail in a copy of the tree outside the repository. If ``settling`` in the copy's ``strip_dispatcher.sv`` lasts two cycles longer, ``run_tests.py frames split`` stops with ``strip of engine 0 became splittable 7 cycles after an action``. If the copy looks up the next strip of the oldest frame (``head``) instead of the chosen one (``assign_entry``), the ``frames`` test stops with ``strip start on frame entry 1 took level 5 strip 0 instead of level 0 strip 0``. If you add a cycle to the engines' reports, raise the wait after an action to match.

A frame ends when all its windows are done after ``FRAME_COMPLETE``, at its deadline (``deadline`` x 125 cycles after ``FRAME_COMPLETE``), at ``ABORT`` or at ``FRAME_DROP``. Its engines are stopped, its slot is released once every read that the stopped loaders have asked for has come back, stale ones included, and its end of frame follows the last of its hits, in start order. A frame whose windows are all done has no read left in flight, so its slot is released at once. Every ``FRAME_START`` is answered by exactly one ``SLOT_FREE``. A message for a slot that is not being evaluated, such as an ``ABORT`` that crossed the slot's release, is ignored.

An engine reports a finished window and pushes its hit in the same cycle, and the dispatcher counts every window that an engine reports. The stop takes effect in an engine two cycles after its frame ends, so the engine can still report a window in the cycle the frame ends and in the two after it. These windows count as done and keep their hits. A window that completes once the stop has taken effect is dropped with its hit and stays unfinished. Each window of a frame is therefore either done, with its hit if it passed, or unfinished without one, and this holds for a deadline, a cut, ``ABORT`` and ``FRAME_DROP`` alike, since each ends the frame through the same stop. A core reset clears the hit queues together with the count, and the frames it loses are announced again with every window unfinished. The end of frame comes no earlier than the eighth cycle after the frame ends, when the count is final. The core checks in simulation that no window is counted for a frame after its end of frame and that no evaluated frame has more hits than finished windows. In a copy of the tree, the first check stops ``end_cycle`` with ``engine 1 finished a window of frame entry 0 after its end of frame`` if the dispatcher does not wait after the action that ends a frame, and the second stops it with ``frame 100 has 360 hits and 1146 unfinished windows of 1505`` if the dispatcher leaves out a window reported in the cycle its frame ends.

Frame table
~~~~~~~~~~~

The dispatcher keeps each frame field where its readers need it. A field that an action reads for one entry is held in distributed RAM, and a field that a search tests for every entry in every cycle is held in flip-flops.

===============================  ===============  =========================================
Field                            Storage          Read by
===============================  ===============  =========================================
frame and set numbers            distributed RAM  end of frame
tree count, threshold            distributed RAM  strip start, split, end of frame
deadline                         distributed RAM  ``FRAME_COMPLETE``
readable rows of all 11 levels   distributed RAM  strip start and split
readable flag of each level      flip-flops       strip search (at least 24 rows)
windows left, deadline expiry    flip-flops       end search
state, slot, flags, next strip   flip-flops       message and strip searches
===============================  ===============  =========================================

Each engine keeps its own copy of the readable-row count of its frame and level. The copy is loaded from the table in the cycle after the engine starts, and every ``ROWS`` message for that frame and level updates it. The table is not cleared at ``FRAME_START``, which is safe for the following reasons. ``FRAME_START`` clears every readable flag of its entry, and a flag is set only by a ``ROWS`` message of that entry's frame with at least 24 rows, which writes the table word of the same entry and level in the same cycle. A strip start reads the word of its own entry and level only once that flag is set. A split reads the word of the entry and level of the strip it divides, which was started the same way. The read follows the action by one cycle, and no ``ROWS`` message can be taken in between, because every action is followed by six cycles without one. A word left by an earlier frame in the same entry is therefore never read.

The tree count and threshold of a frame dropped before it had a slot are taken from its ``FRAME_DROP`` message, in which frame control sends them as 0, so its end of frame reports a threshold of 0.

A deadline is kept as its time of expiry on a time base of microseconds and core cycles that all frames share. ``FRAME_COMPLETE`` adds the deadline to the microsecond count and keeps the cycle count, so the frame ends exactly ``deadline`` x 125 cycles after the message. The time base wraps after 65,536 us, which is longer than any deadline. Windows that the engines report until the stop reaches them are counted, as the section on frame ends describes.

A strip holds its group while a later strip of the same group is still to start. The hold is cleared when the last strip of the group starts, and it is never set again, because strips start in order.

Band loading
------------

Each loader requests one plane row of one channel at a time, the 8 or 9 words that cover its strip's 32 cells, and passes the request to the group fetch through a dual-clock FIFO. The request names the row's address, the strip's first word and word count, the strip's 4-bit sequence number, and the slot, level, strip, row and channel.

Strips ``3g`` to ``3g+2`` of a level form group ``g``, which covers cells ``66g`` to ``66g+75``. The group fetch serves the loaders in turn. When it serves a request, it joins every other loader's waiting request for the same row and channel of the same frame and level from another strip of the group, and it fetches the words from the first strip's start to the last strip's end once (19 words for an even group and 20 for an odd one when all three strips join). A request waits while a partner of its group has an older request waiting, or while a partner's last request was the one just before it and that loader will request again soon. It waits at most 32 ``clk_sys`` cycles, so a strip that falls behind lets its group go on alone. A fetch that would cross a 512-word SDRAM row is split in two. The group fetch compares every pair of waiting requests into registers, whether they join, which waits for which and whose words start first and end last, so the choice and the span of a fetch are taken from registered comparisons in separate cycles. Every fetch is queued with the word range and sequence number of each loader it serves, and each returned word is written into the return FIFO of every loader whose range holds it. A loader therefore receives exactly its own strip's words in request order, whichever fetch brought them.

A strip whose group has later strips not yet started in the same frame and level holds its first request for up to 50 us (6,250 cycles), so that the strips of a group start in step.

Returns of an older sequence number are dropped, and a new strip's requests wait until the old strip's returns have all come back, so a number is never reused while words of it are in flight. The loader compares its count of words in flight with a limit set at the strip start, the 56-word credit less the row's words, so that no adder lies on the path to the request decision. It judges every condition of a request (row checks, credit, drain, group hold) a cycle ahead into one register, and a push in that cycle blocks the judgement because the count has not seen it yet, so requests leave at most every third cycle. The row step comes from a flag kept with the channel count. The command FIFO's room is taken from its level two cycles old with two entries spare, because the level passes through the FIFO's Gray decode and subtractor.

Each loader computes its row addresses in 512-word blocks, because every plane and slot starts on a block. It keeps the ten channels' bases of its strip's slot and level in a small distributed RAM and adds the row offset, which fits 15 bits at 640x480, to the block number.

Each returned byte is added to the row prefix of its channel and to the integral of the row above, and the sum is written into the ring at ``(y mod 32) * 32 + x``. The ring therefore holds the strip integral of the specification, which is also what subtracting one group integral at the strip's left edge gives (``model/throughput/group.py``). Each loader integrates its own words because one integrator for the group would have to produce a cell for three rings per cycle, while each ring's write port takes one. The first row of a strip or split is written as zeros. The loader requests cell row ``y`` only while ``y <= 2j + 30`` for the oldest unfinished window row ``j``, so no ring row is overwritten while a window needs it.

Integration lanes
~~~~~~~~~~~~~~~~~

The loader integrates two cells per cycle in two lanes. Lane 0 takes the even channels and lane 1 the odd ones, so channel pair ``p`` (0 to 4) is channels ``2p`` and ``2p + 1``. Because the requests of a cell row go through the channels in order, the plane rows of a pair arrive one after the other, lane 0's first. Each fresh word goes into the buffer of its lane, a 16 x 32-bit distributed RAM, and the stream moves to the other lane after every plane row (8 or 9 words). When both buffers hold a word, each lane takes one and the two lanes step through the same cell column of their own channels, one byte per cycle.

The integrals of the row above are kept in the row memory, one block RAM used as a ``DP16KD`` in pseudo-dual-port 512 x 36 mode (``DATA_WIDTH_A`` and ``DATA_WIDTH_B`` of 36). Port A only writes and port B only reads. Word ``32p + x`` holds column ``x`` of channel ``2p`` in bits 17:0 and of channel ``2p + 1`` in bits 35:18, so words 0 to 159 are used. Port B reads a column in the cycle the lanes step to it, and port A writes the new integrals of both lanes two cycles later. The two lanes therefore run in lockstep, and neither can step while the other waits.

Each lane has its own queue of eight band writes and its own write port to the engine, and writes its channel's band through port A whenever the engine is not reading that channel. The lanes stop stepping while either queue holds four writes. A write that has waited three cycles in either lane makes the engine skip its next root. A ring row counts as ready for the engine once both lanes have written their last cell of it.

The lanes pair ``2p`` with ``2p + 1`` and not ``c`` with ``c + 5``, so that the channels are still requested in order. Pairs ``c`` and ``c + 5`` would need the order 0, 5, 1, 6 and so on, and every second fetch would then move from plane ``c + 5`` back to plane ``c + 1``. Every plane spans an odd number of 2 KB blocks, so planes four apart start in the same SDRAM bank, and that fetch would wait for a precharge.

A lane steps through every byte of its words, the ones outside the strip included. A plane row therefore takes 32 cycles in an even strip and 36 in an odd one, which starts and ends two bytes into a word, so the lanes integrate 2.0 and 1.78 cells per cycle. They need a returned word every two cycles. The return FIFO passes each word through the block RAM's read register, its output register and a fabric register, and moves a word into a register only when that register or the one after it is empty, so that the memory's enables never wait on the lanes. It passes two words every three cycles, and the group fetch writes at most one word per ``clk_sys`` cycle, 0.8 per core cycle, so a loader that runs alone waits for words only a few cycles per strip. Three loaders that load at once need up to 1.5 words per core cycle of their own strips (about 1.2 in fetched words when they share group rows), which is more than the memory port's 0.8, so there the memory sets their rate.

``tests/unit/core/run_loader.py`` runs one loader at 640x480 against a memory that answers every fetch after 20 ``clk_sys`` cycles at one word per cycle with up to eight fetches in flight, and an engine that reads no band. Its figures (``make -C tests/unit/core loader``) count from the strip start to the last band write and include the zero row:

====================  ========  ========  ===============  ========================
Strip                 Cells     Cycles    Cells per cycle  Cycles waiting for words
====================  ========  ========  ===============  ========================
level 0, strip 2      76,800    38,566    1.99             4
level 0, strip 3      76,800    43,364    1.77             2
level 0, strip 14     28,800    14,566    1.98             4
level 1, strip 4      46,080    23,206    1.99             4
====================  ========  ========  ===============  ========================

With 40% of the memory cycles lost, four fetches in flight and the engine reading a random channel in half of its beats, the same strips take 1.79, 1.68, 0.84 and 1.79 cells per cycle. Strip 14, 12 cells wide, then waits for words, because four fetches of three words cover only 12 words per round trip of about 60 cycles.

Tree pipeline
-------------

The engine works in beats of four cycles and starts one tree per beat. The root's four corners are read in the first two cycles of a beat and the child's in the last two, so both band ports are busy at full issue.

=====  ============================================================================
Beat   Work on one tree
=====  ============================================================================
0      root addresses, root corner reads
1      root test, child chosen and its addresses loaded, child corner reads
2      child test, leaf pair chosen
3      leaf chosen, score and reject compare, window done, hit, squash and redirect
=====  ============================================================================

A window's trees are issued ahead of its reject decision. When the score stage rejects a window, the three younger trees of that window are squashed and issue moves to the next window at the next beat, so a window that rejects at tree ``k`` costs ``4(k + 4)`` cycles. After a window's last tree, the next window follows in the next beat, so two windows can be in flight. Trees 0 and 1 are kept for every window, and trees from 2 on are fetched two beats ahead from the model store into one of two buffer entries chosen by the tree's lowest bit. The four descriptors share one 4 x 208-bit distributed RAM (52 ``TRELLIS_DPR16X4``), read by the issue pointer into the first pipeline stage. Band outputs and the loader's RAM outputs are registered before any logic, because the block RAM output without its own register takes 4.3 ns. A band's output is masked unless the band is the channel being read and the corner is not in column 0, so an OR of the ten masked outputs gives the corner without a 10-to-1 multiplexer. A node test is the sign of the rectangle sum less the threshold, taken in 18 bits: both lie below 2^17, so the difference is exact although the integrals wrap.

The beat phase is decoded a cycle ahead into five registers, one each for the issue pointer, the pipeline tags, the two descriptor stages, the node fields and the child stage, because a single decode would drive several hundred enables. Each copy sits in its own ``always_ff`` with a ``keep`` attribute, because synthesis would otherwise merge the copies into one register again.

The detector core takes the engines' hits in turn. It grants an engine its turn a cycle before it takes that engine's hit, so that the choice never reaches another engine's queue pointer in the same cycle, and it passes at most one hit every two cycles. An engine whose queue holds four hits stops issuing until the merge has taken some. The suppression unit takes every hit into an arrival register and drives its ready from a flop, so the two units meet at registers wherever they are placed.

The issue decision is made in the cycle before the issue phase from the state that the issue phase will see, and kept in one register. Only the descriptor check is added in the issue phase, so the issue pointer's enables hang on one gate. A redirect in the deciding cycle moves the issue pointer, so the decision then takes the row checks of the next row. The hit queue's room allows for a hit taken in the deciding cycle, and the band writes' wait counts the deciding cycle as waited when a write waits in it, so both give exactly the issue of the unregistered decision. The ready-row compares are taken a cycle older than before, which can only delay an issue, because the ready rows never fall within a strip. With the registered decision the 640x480 frames of ``performance`` change by less than 0.05% of their cycles, and the ``throughput`` test still takes 4.17 cycles per window-tree.

Descriptor fetch
~~~~~~~~~~~~~~~~

The model store reads one descriptor per cycle in a rotation of four slots, the length of a beat. With three or four engines each engine owns one slot of the rotation, with two engines each owns every second slot, and one engine owns all four. With three engines the fourth slot is left unused, because engine 0 would otherwise own two slots in a row and see its second ``fetch_taken`` for the request it makes after the first. An engine may load its next request at the end of the cycle of ``fetch_taken``, so the index is taken at the end of the slot, while it still belongs to the request. The engines' beats are staggered by one cycle each (``PHASE_START`` of 1, 0, 3 and 2 for engines 0 to 3), so the fetch that an engine asks for after an issue becomes valid in the cycle of its own slot. The model store selects the index into six registered copies, each beside four of its block RAMs and each with its own copy of the slot counter, so that no route runs from the engines to the 24 memories' address pins in one cycle. It registers each word in the memories' output registers and then once more in a copy for the engine that asked, so that the 208-bit word never fans out to three engines from one register. It sends the engine a notice and its own copy of the tree number a cycle before the word reaches that copy, because the engine compares the number with its buffer tags in that cycle. The engine marks the entry present at the notice and writes the word a cycle later, and a tree marked present cannot be issued before the cycle after the write.

======  ===========================================  ==========================================
Cycle   Model store                                  Engine
======  ===========================================  ==========================================
S       slot of the engine, index into the copies    request valid, second cycle of its beat
S + 1   memories read at the copies' index           ``fetch_taken``, next request may be loaded
S + 3   word in the output registers                 ``return_notice`` and ``return_index``
S + 4   word in the engine's copy                    entry marked present
S + 5                                                word written, tree may issue
S + 6                                                issue cycle of the next beat
======  ===========================================  ==========================================

The tree that an issue asks for is needed two issues later, in cycle S + 6, so it arrives with one cycle to spare. The engine assumes no fixed latency anywhere, because it issues only from the present flags. Without the staggered beats, the copies' cycle costs a beat whenever an engine's slot comes two cycles after its request (the ``throughput`` test then takes 4.79 cycles per window-tree, and 6.18 with the former rotation of three slots, against 4.17).

Resets
------

The asynchronous resets reach only control state: valid bits, state machines, FIFO pointers, counters that must start at a value, and what the engines show the dispatcher (issue row, end row, busy flag and whether a split was granted). Pipeline tags, score sums, corner addresses, the strip's geometry and addresses, its tree-count flags, threshold and hit list, the finished-window counters, the rows of a split answer, and the integrator's counters and sums have no reset. A strip start loads every one of them before it is read, and an entry without its valid bit never reaches a hit, a window count or a band write. In one engine with its loader, 284 of the 2,032 flip-flops had an asynchronous reset after the registered controls were added (360 of 2,012 before), and the two loader lanes raised that to about 400 of 2,208 (measured on the lanes alone, before the two changes met).

Because a register that is read before it is written would still pass a testbench that starts every register at zero, the tests run a second time with every register and memory started at a random value (``run_tests.py --random-init 1``). The second run fails, for example, when the engine's hit count loses its reset.

Measured figures
----------------

Engine cycles per window-tree at full issue were measured on a 160x120 frame in which every window runs all 512 trees (``make -C tests/unit/core`` runs it as ``throughput``). The whole-frame figures are for one 640x480 frame with all rows readable at ``FRAME_COMPLETE``, counted from ``FRAME_COMPLETE`` to the end of frame. The memory model answers after 20 ``clk_sys`` cycles with at most one word per cycle, the SDRAM's peak (``make -C tests/unit/core performance``), or with 30% of its cycles lost (``performance-shared``, 280 MB/s).

============================================  ============  =============  =========  ===========  ==========
Case                                          Trees/window  Cycles, peak   Of 3.75 M  Cycles, 70%  Unfinished
============================================  ============  =============  =========  ===========  ==========
Full issue, 160x120, 512 trees                512           4.17 per tree  --         --           0
Uniform, geometric rejection                  32.00         2,641,534      70.4%      2,691,706    0
Skewed, 1.5% of windows at 2,048 trees        31.72         2,804,646      74.8%      2,927,754    0
Concentrated, 785 windows of level 0 strip 7  32.00         3,093,086      82.5%      3,300,846    0
============================================  ============  =============  =========  ===========  ==========

The table was measured before the loader and issue changes of ``runs/core-ooc-5``. With the model store's registered read index the three frames take 2,641,995, 2,805,107 and 3,091,854 cycles at the peak (``runs/core-ooc-8``), and the shared-memory column was not measured again. In all six frames the hits equal the model's. With two lanes per loader the memory becomes a limit, because three loaders that load at once need more words than the port gives. The frames take 2 to 7% longer when 30% of the memory cycles are lost. With one lane the two memory models gave nearly the same figures (2,739,818, 3,160,962 and 3,632,378 cycles at the peak). The 50 us hold of a group's first strip cost 80,000 to 110,000 cycles with one lane, where every row is readable from the start and the hold only waits for engines to come free. The concentrated frame has 17% of its cycles to spare. These frames show the core alone. In the camera, band reads share the SDRAM with the pyramid writes after the last line, the group fetch saves memory bandwidth and the hold keeps a group in step, and the frame throughput of the whole camera is the subject of ``doc/throughput.rst``.

In the top-level ``smoke`` scenario at 160x120 (``tests/top/run --tests smoke``), the group fetch lowers the band-read factor from 1.22 and 1.25 to 1.06 on the two SDRAMs, with the records bit-exact.

Timing
------

Each unit is placed and routed out of context with ``rtl/core/ooc/run.sh TOP SEED``, which synthesizes with ``synth_ecp5`` and runs nextpnr for the LFE5U-85F, CABGA554, speed grade 8 at 167 MHz on ``clk_core`` and 133 MHz on ``clk_sys``. The runs and their figures are recorded under ``runs/core-ooc-1``, for the core with the group fetch under ``runs/core-ooc-2``, for the smaller engine under ``runs/engine-area-1``, for the registered controls and fan-out under ``runs/core-ooc-3``, for the engine with two loader lanes under ``runs/lanes-1``, for the fetch choice and the block RAM output registers under ``runs/core-ooc-4``, for the registered loader returns, the issue decided ahead and the registered hit ready under ``runs/core-ooc-5``, for the registered message input under ``runs/core-ooc-7``, for the model store's registered read index under ``runs/core-ooc-8``, for the band select in pairs under ``runs/core-ooc-6``, for the header queue of dropped frames under ``runs/dispatch-2``, and for the flags that replace the compares on the issue pointer's and the loader's enables under ``runs/core-ooc-9``. The script's third argument selects the placer (``heap`` by default, ``static`` as in the complete design's flow), and the runs of ``runs/core-ooc-8`` use the static placer. With ``floorplan`` as the fourth argument (``run.sh TOP SEED PLACER floorplan``), ``flow/floorplan.py`` binds the core's block RAMs to camera 0's sites of the complete design. With ``span`` as the fourth argument (``run.sh TOP SEED PLACER span``), ``rtl/core/ooc/span.py`` binds the block RAMs before placement to camera 0's sites of ``flow/floorplan.py``, and an engine alone to the sites of engine 1, so that every engine's ten bands lie on consecutive sites of one row as in the complete design. Every run writes nextpnr's detailed timing report, so ``flow/path_report.py`` can time each of its endpoints.

==================  ======================  ======================  ==========================================
Top                 ``clk_core``            ``clk_sys``             Note
==================  ======================  ======================  ==========================================
``tree_engine``     170.0 and 170.9         above 300 MHz           met on two seeds
``detector_core``   135.1                   168.4                   not met, engines interleaved when placed
``detector_core``   119.7 and 113.5         120.7 and 119.3         with the group fetch, seeds 1 and 2, not met
``tree_engine``     170.6 and 169.9         above 300 MHz           smaller engine, seeds 1 and 2, met
``detector_core``   127.0 and 123.6         135.9 and 130.0         smaller engines, seeds 1 and 2, not met
``detector_core``   142.9 and 144.1         151.0 and 150.6         registered controls, seeds 1 and 2,
                                                                    ``clk_sys`` met, ``clk_core`` not met
``tree_engine``     155.0 and 152.2         above 300 MHz           registered controls, seeds 1 and 2,
                                                                    not met
``tree_engine``     164.4 and 165.2         above 300 MHz           two loader lanes, seeds 1 and 2, not met
``tree_engine``     173.3 and 173.4         above 300 MHz           fetch choice from registers, seeds 1 and 2,
                                                                    met
``tree_engine``     184.6 and 186.9         above 300 MHz           block RAM output registers, seeds 1 and 2,
                                                                    met
``tree_engine``     181.9 and 178.7         above 300 MHz           kept start and stop, seeds 1 and 2, met
``detector_core``   145.6, 149.6, 143.4,    160.1, 145.6, 148.2,    kept start and stop, seeds 1 to 4,
                    142.7                   158.4                   ``clk_sys`` met, ``clk_core`` not met
``detector_core``   141.5, 151.1, 132.6,    168.1, 153.4, 156.2,    two loader lanes, seeds 1 to 4, ``clk_sys``
                    133.5                   161.8                   met, ``clk_core`` not met
``detector_core``   138.1, 146.8, 144.6,    145.0, 127.9, 131.2,    registered loader returns, issue decided
                    148.5                   141.3                   ahead, seeds 1 to 4, neither met on every
                                                                    seed
``tree_engine``     171.8 and 172.8         above 300 MHz           two loader lanes, seeds 1 and 2, met
``tree_engine``     182.9 and 171.5         above 300 MHz           registered loader returns, issue decided
                                                                    ahead, seeds 1 and 2, met
``tree_engine``     181.2 and 183.6         above 300 MHz           static placer from here on, seeds 1 and
                                                                    2, met
``tree_engine``     182.4 and 166.0         above 300 MHz           band select in pairs, seeds 1 and 2, met
                                                                    on seed 1
``detector_core``   131.3 and 137.8         146.3 and 163.4         static placer from here on, seeds 1 and
                                                                    2, ``clk_sys`` met, ``clk_core`` not met
``detector_core``   139.9 and 147.8         154.8 and 155.8         band select in pairs, seeds 1 and 2,
                                                                    ``clk_sys`` met, ``clk_core`` not met
``detector_core``   139.7, 155.0, 146.2,    163.9, 164.1, 162.2,    registered message input, seeds 1 to 4,
                    148.5                   165.2                   ``clk_sys`` met, ``clk_core`` not met
``detector_core``   141.8, 152.9, 140.0,    179.7, 161.0, 167.4,    the same with the static placer, seeds 1
                    154.3                   178.6                   to 4, ``clk_sys`` met, ``clk_core`` not met
``detector_core``   131.3 and 137.8         146.3 and 163.4         static placer, before the registered read
                                                                    index, seeds 1 and 2, not met
``detector_core``   135.6 and 141.8         159.9 and 165.3         the same with the floorplan, not met
``detector_core``   154.1 and 154.6         174.4 and 167.4         registered read index, seeds 1 and 2,
                                                                    ``clk_sys`` met, ``clk_core`` not met
``detector_core``   145.2 and 141.9         161.7 and 162.4         the same with the floorplan, not met
``detector_core``   144.7 and 142.0         167.4 and 165.1         floorplan, before the flags, seeds 1 and 2,
                                                                    ``clk_sys`` met, ``clk_core`` not met
``detector_core``   155.0 and 144.8         166.9 and 172.1         flags instead of compares, floorplan, seeds
                                                                    1 and 2, ``clk_sys`` met, ``clk_core`` not
                                                                    met
==================  ======================  ======================  ==========================================

The band memories and the model store are read through the output register of the ``DP16KD`` (``REGMODE`` ``OUTREG``), which gives the word 0.72 ns after the clock instead of 4.09 ns (speed grade 8, Trellis timing database). It takes the place of the fabric register that used to follow each memory, so a read still takes two cycles and the tree pipeline is unchanged. The primitive is declared for synthesis in ``flow/ecp5_cells.sv``, and every RTL testbench of the core needs ``tb/primitives/ecp5_models.sv``, which models 9 and 18-bit ports written through port A and 36-bit words written through port A and read through port B, and refuses other settings.

The engine keeps its channel flags a cycle longer and masks the ten outputs ahead of the OR. The masks are applied in pairs of neighbouring bands (0 and 1, 2 and 3, and so on), and each pair has its own two flag registers and one gate per bit that joins its two masked outputs. The floorplan puts the ten bands on consecutive sites of one row, so each first gate and its flags can sit beside the two memories that feed it, and only the five pair outputs cross the row to the corner registers. The pair outputs carry ``keep``, because with one OR of all ten masked outputs synthesis had paired bands from both ends of the row in one gate, and every flag reached 18 gates spread along the row. On the floorplan's sites out of context, the flags' loads now spread over 4 columns and rows instead of 9 (median), and 90% of the band outputs reach their first gate within 4 instead of 12 (``runs/core-ooc-6``).

The block RAM's synchronous output reset (``RSTA``, ``RSTB``) is not used to clear the bands that are not read. Yosys's description of the ``DP16KD`` for memory mapping has a synchronous reset block the write of its own port in that cycle, and the loader writes the other bands through port A while the engine reads one. With ``OUTREG``, no document at hand says whether the reset clears the output register or the latch in front of it, and the two need the reset a cycle apart. The simulation models therefore refuse a reset of a port with its output register. nextpnr times both pins as register inputs of their port's clock (setup 0.444 and 0.449 ns at speed grade 8). ``GSR`` is ``AUTO`` on every block RAM and resolves to ``DISABLED``, because the design has no ``GSR`` primitive.

The loader's return FIFO is a 512 x 36 block RAM in its 36-bit mode, written on ``clk_sys`` through port A and read on ``clk_core`` through port B, and it is read through the output register as well. In this mode every read signal belongs to port B, the output register of the low half (``DOA``) included, which is how nextpnr times the block RAM and how the single read clock of Lattice's ``PDPW16KD`` primitive works. The FIFO therefore ties ``OCEA`` high and enables both output registers through ``OCEB``, and sets ``REGMODE_A`` and ``REGMODE_B`` alike, which the simulation model requires. Read straight into the lanes, the output register left the whole route from the block RAM to the lanes' logic in one path (120.2 and 134.9 MHz on seeds 1 and 2), so the word goes on into a fabric register, which the placer puts between the two.

The descriptor fetch choice starts from registers. The engine registers the tag compares of the current tree, the next tree and the tree after next a cycle early, and corrects them for the fetch and the issue move of the last cycle: a fetch marks its own buffer entry as matching, and a move turns the next tree's match into the current one and the match of the tree after next into the next one. With the compares in line, the choice mapped to 5.5 to 7.1 LUT levels depending on unrelated edits and held the engine alone to 152 to 155 MHz. A simulation check (outside ``SYNTHESIS``) compares the corrected matches with the tags wherever the choice reads them.

Out of context the placer is free to put the block RAMs anywhere, so the model store's memories land beside the engines. ``run.sh TOP SEED PLACER floorplan`` binds them first to camera 0's sites of ``flow/floorplan.py``, the engines' band memories on EBR row 22 and the model store's on row 46, so that the distance of the full design is represented. ``rtl/core/ooc/address_paths.py`` times the model store's address paths alone in a routed core. It keeps ``clk_core`` only on the store's block RAMs and on the registers that start their address paths, and reports the worst of those paths:

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
       --json build/core/ooc/detector_core-static-1-floorplan/routed.json \
       --run rtl/core/ooc/address_paths.py --log build/core/ooc/address.log

Before the read index was registered, the worst address path ran from an engine's ``fetch_index`` through the slot multiplexer to the farthest of the 24 memories, 4.6 to 5.2 ns out of context and 9.4 ns in a full-design run, where it was one of the failing ``clk_core`` paths. With the six copies an address path either ends at a copy or runs from a copy to its own four memories, 3.0 to 3.6 ns out of context. Out of context the address paths were not among the core's worst paths before or after the change, and the full design has not been placed and routed with it (``runs/core-ooc-8``).

The paths that ``runs/core-ooc-4`` left in the core are cut. The loader reads its returns through the block RAM's registers into a fabric register and judges its requests from registers a cycle ahead, the engine decides its issue a cycle ahead, each engine gets its own copy of the returned tree number, and the loader keeps its integrator's steps and its sequence check in flags (``runs/core-ooc-5``). Each change removed the path it aimed at. On ``clk_core`` the core now reaches 138.1 to 148.5 MHz on four seeds, against 132.6 to 151.1 before, a mean of 144.5 against 139.7 MHz, and it still misses 167 MHz. Its ``clk_sys`` side fell on every seed, to 127.9 to 145.0 MHz against 153.4 to 168.1, and misses 133 MHz on seeds 2 and 3, through the frame-message FIFO's write side, whose logic did not change. The next worst paths are of the same kind as the ones removed: a loader's lane push and lane-buffer count, its band write queue into the lanes' sequence flag, the dispatcher's assignment and, on ``clk_sys``, the write side of the frame-message FIFO. They carry 1.1 to 2.1 ns of logic and 4.4 to 5.9 ns of routing between cells 15 to 25 columns apart, so placement, not logic depth, now limits the core, and its figures move by up to 15 MHz between seeds and between steps that change a few registers. For the complete design, a floorplan that puts each engine's return FIFO and row memory between its bands (bands 0 to 4, the loader's two block RAMs, bands 5 to 9) would shorten the lanes' write routes, which reach all ten bands from the loader. Note that ``keep`` on a register only stops synthesis from removing it, and an equal register without ``keep`` is still merged into it, so every copy of a duplicated control needs the attribute (the engine's start and stop as well as the loader's).

The frame-message FIFO now takes its input through its registered write port, so ``message_ready`` is a register and the write enable is one gate from flops (``runs/core-ooc-7``). The ``clk_sys`` side meets 133 MHz on seeds 1 to 4 with both placers, at 162.2 to 165.2 MHz with the heap placer against 127.9 and 131.2 MHz on seeds 2 and 3 before, and at 161.0 to 179.7 MHz with the static placer. Its worst path is now the group fetch's choice mask, about 2.4 ns of logic and 3.7 ns of routing within three columns.

The enables of the engine's issue pointer and of the loader's fetch and integration counters are taken from flags instead of compares, because in the complete design each level of logic on them adds a route across the engine's spread (``runs/core-ooc-9``). The engine decodes a redirect's move of the issue pointer a cycle ahead. It keeps the issue column's compare with the strip's last column in three registers, for the current column, the next one and column 0, and a flag set at the last clock edge picks one after a move, as the buffer tags are corrected. The finished window moves at most once a beat, so its last-column and last-row compares are simply a cycle old. A split can move the strip's end in the cycle before a window finishes, but the new end lies at least two rows past the issue row, so the old and the new end give the same answer for that window. The loader keeps in flags whether the seek row is still short of the strip's first row and whether the lanes are at a word's last byte, and its lane buffers and write queues select their count's next value from both neighbours of the register. None of these changes moves a cycle: the ``throughput`` test and the 640x480 frames of ``performance`` take exactly the cycles they took before. Each flag is checked in simulation (outside ``SYNTHESIS``) against the compare it stands for wherever it is read, and ``runs/core-ooc-9`` lists the message with which each check stops ``run_tests.py frames split`` in a copy of the tree whose flag is computed wrongly.

Tests
-----

``make -C tests/unit/core`` lints the core and runs the testbench on 160x120 frames against ``model/trees.py``, with slots laid out by ``model/pyramid.py``, once with registers started at zero and once at random values. It prints one line per test and a closing count.

================  ===================================================================================
Test              Checks
================  ===================================================================================
``frames``        two frames with memory stalls and hit back-pressure, hits, lists, ends, releases
``unaligned``     every fetch of those frames covers exactly the words of one strip or of neighbouring
                  strips of one group, full odd strips alone fetch nine words and even ones eight,
                  and full even groups 19 words and odd ones 20
``abort_stale``   an abort with reads in flight, the slot released only after its last read has
                  come back, the next frame exact
``deadline``      a frame cut at 150 us counts its unfinished windows, its hits are the model's,
                  and the next frame is exact
``end_cycle``     160 frames of 24 trees that make every evaluated window a hit, ended by a deadline,
                  a cut or an abort one ``clk_sys`` cycle later each over 80 cycles, hits and unfinished
                  windows adding up to the frame's windows in every frame
``split``         idle engines split a heavy strip, the frame exact
``drop``          a dropped frame ends without evaluation, the next frame exact
``drop_burst``    a frame evaluated for 1.2 ms, its last strip alone for most of that time, ten frames
                  dropped one line apart behind it (seven with a slot, three without), every slot
                  released within 5 us of its drop, the headers in frame order with their fields, the
                  next frame exact, and three more drops queued behind a long frame that a core reset
                  removes
``drop_flood``    a frame evaluated for 3 ms and 40 frames dropped one line apart behind it (22 with a
                  slot, 18 without), every message taken and every slot released within 8 us, the
                  headers of the first 16 drops published in frame order and no later one, the next
                  frame exact
``empty_model``   a tree count of 0 makes every window a hit of score 0
``progressive``   rows become readable an eighth at a time, strips start before the frame completes,
                  and two frames are exact
``core_reset``    a core reset in mid-frame, with reads in flight dropped as the arbiter does, keeps the
                  model, and a frame offered in the first cycle after it is exact
``group_fetch``   three engines start a level together, at least one plane row of a full group is
                  fetched once for all three strips in every channel, the frame exact
``throughput``    every window runs 512 trees, engine cycles per window-tree below 4.4
================  ===================================================================================

The ``group_fetch`` test fails when the group fetch never joins requests, and ``abort_stale`` fails when the slot is released without waiting for the stopped loaders' reads. ``drop_burst`` fails when dropped frames keep their table entries, because the fourth drop's ``FRAME_START`` then waits for the first frame to end, and it fails with ``frame 51: 2 hits, expected 754`` when the second frame is evaluated while drops follow the first. ``drop_flood`` fails with ``27 messages waited longer than 800 clk_sys cycles`` when a drop that finds the header queue full keeps its table entry. Every test also runs the dispatcher's two checks of the strip lookup and the engine's check that an issue decided ahead has the room, rows and band ports of the issue phase, which stop the testbench at the first failure and print the failed check on its output. Without the hit queue's room in the decision, ``empty_model`` stops with ``tree 0 issued at row 0 column 10 without room, rows or band ports``.

The same command runs ``run_loader.py``, which places one band loader at 640x480 between a memory model and an engine model, checks every band write against the strip integral of ``model/trees.py`` and every ready-row count against the writes before it, and repeats this with random start values.

==============  ===================================================================================
Test            Checks
==============  ===================================================================================
``rate``        four strips (even, odd, 12 cells wide, and one from a split row) with words at the
                SDRAM's peak and no engine reads, every write exact, even strips above 1.9 cells
                per cycle
``contended``   the same strips with 40% of the memory cycles lost and the engine reading a random
                channel in half of its beats
``restart``     strips stopped with reads in flight, once while the engine refuses every write so
                that a fresh word waits in front of full lane buffers, each followed by an exact strip
==============  ===================================================================================

``contended`` fails when a ring row counts as ready after the first lane's last write, and ``restart`` fails when a stop and the next start leave words in the lane buffers.
