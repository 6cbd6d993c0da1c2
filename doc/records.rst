Suppression and records
=======================

``records`` keeps the hits of one camera's frames, runs non-maximum suppression once a frame's evaluation has ended, writes the frame's record set and hands it to the host side and to the monitor. Two instances are used, one per camera. Everything except the host read side runs on ``clk_core``. The results are those of the specification's section Suppression and records, and they equal ``model/records.py`` bit for bit.

Structure
---------

==============  ===================================================================================
Module          Content
==============  ===================================================================================
``hit_heap``    the controller of one hit list: admission, sift-up, sift-down and the in-place sort
``records``     the hit and end-of-frame buffers, the hit-list block RAM shared by both heaps, the
                suppression sequence, the overlap pipeline, the record memory and its publication
==============  ===================================================================================

Each camera has two hit lists, used by alternate frames, so the hits of the next frame can arrive while the previous frame is suppressed. A list is a binary min-heap of 46-bit keys. The key is ``{~score[26], score[25:0], ~level, ~row, ~column}``, so the unsigned order of keys is the hit order and the root is the last hit kept. Once a list holds 256 hits, a new hit replaces the root only if its key is greater, and ``HIT_OVERFLOW`` is set.

The core and the records unit are placed apart, so they meet at registers. Each hit is taken into an arrival register, and ``hit_ready`` comes from a flop that counts its own ready as a hit taken, because it does not look at ``hit_valid``. The two-entry hit buffer behind it therefore never overflows.

Hit-list memory
---------------

Both lists share one block RAM of 1,024 x 53 bits, which maps to three EBRs in the 1,024 x 18 mode. Port A belongs to list 0 and port B to list 1. A heap never needs to read and write in the same cycle, so one port per heap is enough, and the two heaps run at the same time.

===========  =========  ===========  =================================================================
Address 9    Address 8  Address 7:0  Content
===========  =========  ===========  =================================================================
0            list       index        heap of the list, 256 keys in bits 45:0
1            list       slot         kept records of the frame that the list is suppressing (slot < 64)
===========  =========  ===========  =================================================================

Every read passes the block RAM's output latch and one register in the heap before any logic, so a read takes three cycles. The heap reads address 0 whenever it is idle and unsorted, so a full list compares each new hit with the root without holding a copy of it. A hit that arrives within four cycles of the heap's last write waits until that write has reached the read register.

===============================================  =================================================
Operation                                        ``clk_core`` cycles
===============================================  =================================================
hit into a list of fewer than 256                2, then 5 for each level that the key rises
hit not greater than the root of a full list     3
hit that replaces the root of a full list        3, then 6 for each level that the key sinks (up to 8)
sort, for each hit                               5, then 6 for each level
===============================================  =================================================

Suppression
-----------

The end of a frame is taken once every hit of its list has entered the list. The take is decided a cycle ahead into a flop, because its terms come from the hit buffer and both heaps, and nothing can change them in that cycle: no hit of the held list is in the buffer, and only the take leaves the idle state. The list is then locked and sorted in place: the root is moved behind the heap and the last key is sifted down from the root, until index 0 holds the first hit in hit order. A dropped frame skips the sort and is published as a header alone.

Each hit in order is read from the list (5 cycles), and its corners are scaled to level-0 pixels by one multiplier, one corner per cycle (5 cycles). The box then passes the overlap pipeline alone, which gives its width, height and area without a multiplier of its own. After that pass every kept record is read from the list and compared, one per cycle. A hit that no kept record suppresses is stored as the next kept record. With 64 records kept, the next such hit sets ``RECORD_OVERFLOW`` and ends suppression.

=====  =====================================================================================
Stage  Work
=====  =====================================================================================
1      kept record from the list, with its right and bottom edges as ``x0 + width``, ``y0 + height``
2      edges of the intersection
3      width and height of the intersection, zero when negative
4      factor registers beside the multiplier, sum of both areas
5      intersection area
6      copy of the area and ``3 * inter``
=====  =====================================================================================

The suppression flag is set from the registers of stage 6 when ``3 * inter >= area_a + area_b``.

A kept record is stored as follows. Its coordinates fit 10 bits because a window's box lies inside the frame, and the 8-bit column and 7-bit row of the hit stream allow frames of at most 960 x 520 pixels. The largest box (level 10) is 160 x 320 pixels, so its area is below 2^16.

=====  ======
Bits   Field
=====  ======
9:0    x0
19:10  y0
27:20  width
36:28  height
52:37  area
=====  ======

The four words of a hit's record are written into the next free slot of the record set while its box is built, before the decision. Every write to the record memory passes a register first, so it lands one cycle after it is decided. A suppressed hit's words are overwritten by the next hit or cleared with the other unused slots, and nothing is written once 64 records are kept.

Publication
-----------

The record memory is 1,024 x 32 bits in two EBRs, written on ``clk_core`` and read on ``clk_sys``. It holds three record sets of 256 words and, at ``{2'b11, 3'b000, slot, word}``, eight header slots. After the last hit, the unused slots are cleared, the header is written and the set is published through a request and acknowledge pair. A set without records skips the clearing and takes no record set, because its records read as zero.

On ``clk_sys`` a published set enters a queue of six unread sets, each a header slot and a record set if it has records. A header read takes the oldest from the queue as the held set, and pulses ``unread_left`` (ORed into ``READY`` by the host port) when another set is still queued. With the queue empty, the last held set stays shown and a header read holds it again. The set being written needs a free header slot and, after a set with records, a free record set. Eight slots cover the queue, the held set and the set being written, so a slot is always found. If the queue is full, the oldest queued set without records is lost. The queue always holds one, because the set being written keeps one of the three record sets and at most two queued sets can have records. If no record set is free after a set with records, the oldest queued set with records is lost and its record set is written next. Assertions in simulation check that a full queue holds such a set and that the second rule never takes the set just published. This keeps three record sets enough, because a host that reads within the specification's reserve holds at most one set while one more with records waits, and the sys side never waits for the host. A header read takes its cycle, and a publication in the same cycle is queued one cycle later. The boxes are then sent to the monitor, each read again from the list. The list is released for its next frame only after the last box, about 3 us after publication for 64 records, and hits of that list wait in the hit buffer until then.

From the end of a frame to its publication, the worst case is 64 records kept first and every later hit compared with all of them. That case takes 238.8 us in the unit testbench, against the 0.3 ms that the specification allows for suppression.

Resources
---------

Out of context on the LFE5U-85F, speed grade 8, with ``tests/unit/records/ooc.sh SEED``. The figures below come from ``runs/periph-ooc-3``, which runs the same commands on four seeds, and the area comparison with the previous design is recorded in ``runs/records-area-1``.

==============================  ====================================
Resource                        Used
==============================  ====================================
LUT4                            1,596
CCU2C                           295
Distributed RAM (16x4)          0
Flip-flops                      1,480
EBR                             5 (3 hit lists, 2 record memory)
MULT18X18D                      2 (corner scaling, intersection)
Logic cells placed              2,372
``clk_core``, seeds 1 to 4      173.9, 173.9, 172.6, 166.7 MHz
``clk_sys``, seeds 1 to 4       163.9, 183.1, 181.5, 180.3 MHz
==============================  ====================================

With the queue of unread sets the unit takes 1,729 LUT4 and 1,534 flip-flops. Seeds 1 and 2 then reach 172.6 and 176.4 MHz on ``clk_core`` and 177.7 and 180.7 MHz on ``clk_sys``, and seeds 3 and 4 have not been run with it.

On every seed the critical path runs from a hit-list EBR output to a heap's read register or to the kept record's upper bits, 4.26 ns of clock-to-output and 1.5 to 1.7 ns of routing with no logic between. Seed 4 misses 167 MHz by 12 ps on that path. The deepest logic paths have 6 or 7 levels and at least 0.7 ns of slack.

Verification
------------

``tests/unit/records/run.sh`` generates the cases with ``make_cases.py`` and the model, and compares every published record set and box stream word for word: ordinary frames, more than 256 hits in rising order and with ties, exactly 256 and 257 hits, more than 64 records, exactly 64 records followed by suppressed hits alone and then by one more record, dropped frames behind a frame in suppression, hits of the next frame during suppression, a core reset during suppression, and random frames under random back-pressure. Its host answers ``READY`` by the interface's read procedure. Other cases delay that answer or stop it:

- a set with records followed 1 us later by a drop header, read 50 us after ``READY``
- three aborted headers in a row, then a set with records
- a set with records followed within 2 us by seven drop headers, read 50 us after ``READY``
- bursts that nobody reads until the last set is published: eight publications of records and drops, two sets with records and six drop headers, one set with records among fifteen drop headers, eight sets with records, and four random mixes of 14 publications

In the last two kinds the testbench replays the queue rules to find the sets that must be lost. A lost set must never be read, and every other set must be read in order. The script then runs the elaborated RTL in Icarus with four-state values through a full list, a sort, publication, the box stream and a host read, and fails on any unknown output, and on a run with a planted unknown score that is not caught.
