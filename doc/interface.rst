Detector interface
==================

The vehicle controller sees the detector through an SPI register port, an interrupt and the record memories. This document gives what you see at the pins and registers, fully enough to verify from.

Pins
----

The pin plan, with package pins, banks and I/O standards, is in ``constraints/pins.rst`` and ``constraints/detector.lpf``.

SPI protocol
------------

The port is SPI mode 0 (clock idle low, data sampled on the rising edge), most significant bit first, at up to 10 MHz. ``SPI_CS_N`` low frames a transaction.

======  ==========================  ====================================================
Byte    MOSI                        MISO
======  ==========================  ====================================================
0       command: 0x02 write, 0x03 read    0x00
1       address bits 15:8           0x00
2       address bits 7:0            0x00
3       write: first data byte      read: turnaround byte
4 ...   write: further data         read: data bytes
======  ==========================  ====================================================

The address increments by one after every data byte, except at ``MODEL_DATA``, which is a port and keeps its address. Registers are little-endian. A transaction with any other command is ignored to the end of ``SPI_CS_N``.

The turnaround byte is 0xA0 when the access is accepted and 0xA1 when it is refused, because the unit behind the address is in reset or the access is not allowed. A refused read returns 0x00 bytes, a refused write changes nothing, and both set ``HOST_ERR``.

MISO changes a short time after the port detects the rising edge of SCLK, once the host has sampled, so the next bit has nearly a whole SCLK period to reach the host. The port oversamples SCLK, MOSI and CS_N on ``clk_sys`` through two-flop synchronizers.

SPI timing budget (10 MHz, ``clk_sys`` 100 MHz):

==================================================  ===========
Item                                                Value
==================================================  ===========
SCLK period                                         100 ns
SCLK high and low, shortest (40/60 duty, assumed)   40 ns
Synchronizer and edge detection, worst              30 ns
MISO output register to pad, worst (assumed)        9 ns
Board flight time (assumed)                         2 ns
Host input setup (assumed)                          5 ns
MISO valid before the next rising edge              at least 54 ns
==================================================  ===========

Register map
------------

Addresses are byte addresses. Unlisted addresses read as 0 and ignore writes.

=======  =====================  ======  ===========  ================================================
Address  Name                   Access  Reset        Content
=======  =====================  ======  ===========  ================================================
0x0000   ``ID``                 R       0x4643494E   "NICF"
0x0004   ``VERSION``            R       0x00010000   release 1.0
0x0008   ``CONTROL``            RW      0x00000000   see below
0x000C   ``STATUS``             R/W1C   0x00000000   see below
0x0010   ``IRQ_ENABLE``         RW      0x00000000   bit per ``STATUS`` bit 15:0
0x0014   ``DISPLAY``            RW      0x00000002   bit 0 camera shown, bit 1 boxes drawn
0x0018   ``COMMIT``             RW      0x00000000   write: commit staging, read: set number 7:0
0x001C   ``TREE_COUNT``         RW      0x00000000   staging, 0 to 2,048
0x0020   ``DETECT_THRESHOLD``   RW      0x00000000   staging, signed 27 bits, sign-extended
0x0024   ``DEADLINE``           RW      0x00007530   staging, microseconds, 16 bits (30,000)
0x0028   ``MODEL_INDEX``        RW      0x00000000   tree written by the next descriptor, 11 bits
0x002C   ``MODEL_DATA``         W       --           descriptor port, 26 bytes per tree
0x0030   ``RECORD_RELEASE``     W       --           bit 0 camera 0, bit 1 camera 1
0x0034   ``FRAME_COUNT0``       R       0            camera 0 frame number
0x0038   ``FRAME_COUNT1``       R       0            camera 1 frame number
0x0040   ``POWER_LAW``          RW      0x1000 each  80 x 16 bits, to 0x00DF, staging
0x1000   ``RECORDS0``           R       --           camera 0 record set, 1,040 bytes
0x1800   ``RECORDS1``           R       --           camera 1 record set, 1,040 bytes
=======  =====================  ======  ===========  ================================================

``POWER_LAW`` entry ``k = 10r + c`` is at ``0x0040 + 2k``, where ``r`` counts the resampled levels 1, 2, 3, 5, 6, 7, 9, 10 and ``c`` is the channel.

``CONTROL``:

====  ===============  ==================================================================
Bit   Name             Meaning
====  ===============  ==================================================================
0     ``DETECT_EN``    frames completed while set are evaluated
1     ``CAM0_EN``      camera 0 capture enabled
2     ``CAM1_EN``      camera 1 capture enabled
8     ``RESET_CAM0``   write 1 to reset the camera 0 domain, reads 1 until the sequence ends
9     ``RESET_CAM1``   the same for camera 1
10    ``RESET_CORE``   the same for the core domain
11    ``RESET_PIX``    the same for the pixel domain
====  ===============  ==================================================================

``STATUS`` bits 15:0 are sticky and cleared by writing 1. Bits 31:16 are live.

====  ===================  ======================================================
Bit   Name                 Set when
====  ===================  ======================================================
0     ``READY0``           camera 0 published a record set
1     ``READY1``           camera 1 published a record set
2     ``LOST0``            camera 0 clock lost
3     ``LOST1``            camera 1 clock lost
4     ``DROP0``            camera 0 frame dropped
5     ``DROP1``            camera 1 frame dropped
6     ``LONG0``            camera 0 lines after a complete frame
7     ``LONG1``            camera 1 lines after a complete frame
8     ``UNFINISHED0``      camera 0 frame ended with unfinished windows
9     ``UNFINISHED1``      camera 1 frame ended with unfinished windows
10    ``MODEL_ERR``        descriptor refused
11    ``HOST_ERR``         access refused
12    ``OVERFLOW0``        camera 0 capture FIFO overflow (never in normal operation)
13    ``OVERFLOW1``        camera 1 capture FIFO overflow
16    ``MODEL_IDLE``       model store writable
17    ``CORE_RESET``       core domain in reset
18    ``PRESENT0``         camera 0 clock present
19    ``PRESENT1``         camera 1 clock present
====  ===================  ======================================================

``SPI_IRQ_N`` is low while any ``STATUS`` bit 15:0 is set with its ``IRQ_ENABLE`` bit.

Model window
------------

Write ``MODEL_INDEX``, then stream descriptors to ``MODEL_DATA``, 26 bytes each, least significant byte first (bits 7:0 first, bits 207:200 last). When the 26th byte arrives the descriptor is checked and written, and ``MODEL_INDEX`` advances by one. A refused descriptor is not written, sets ``MODEL_ERR`` and still advances the index. A transaction that ends in the middle of a descriptor discards the partial descriptor.

Where requests meet
-------------------

=====================================================  ===============================================================
Case                                                   Outcome
=====================================================  ===============================================================
Model write while ``DETECT_EN`` set or a frame is       refused, ``MODEL_ERR`` and ``HOST_ERR`` set
in evaluation
Record read while suppression publishes                the host reads the set it holds, never a mix
Header read                                            holds the newest set until ``RECORD_RELEASE`` or the next header read
Display select written mid-frame                       takes effect at the monitor's next frame start
Sticky bit cleared in the cycle it is set again        the bit stays set
Host access to a domain in reset                       refused (turnaround 0xA1)
Staging written while a camera copies the set          the copy takes the committed set, so the write has no effect until ``COMMIT``
=====================================================  ===============================================================
