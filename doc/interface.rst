Detector interface
==================

The vehicle controller sees the detector through an SPI register port and an active-low interrupt. You load the model and the configuration through registers, enable the cameras and the detector, and read each camera's record set when its ``READY`` bit is set. Two cameras deliver frames on their own pixel clocks and never wait for the detector. A monitor shows either camera with its boxes, and two SDRAMs, one per camera, hold the frames. This document gives what you see at the pins and registers, fully enough to verify from. The data formats are those of ``doc/spec.rst``, the package pins are in ``doc/pins.rst`` and the numeric pin timing is in ``doc/io_budget.rst``.

Ports
-----

The cameras use LVCMOS18 in bank 7. Every other port uses LVCMOS33: the oscillator, reset, host port, monitor and LEDs in bank 6, SDRAM A in banks 0 and 1, and SDRAM B in banks 2 and 3. In the table ``N`` is 0 or 1 and ``x`` is ``a`` or ``b``.

====================================================  =====  ======  ========  ==============================  ======================
Port                                                  Dir    Bank    Standard  Timed on                        In system reset
====================================================  =====  ======  ========  ==============================  ======================
``clk_osc``                                           in     6       LVCMOS33  25 MHz reference                PLL keeps running
``reset_n``                                           in     6       LVCMOS33  asynchronous                    low resets everything
``camN_pclk``                                         in     7       LVCMOS18  24 MHz, at most 26 MHz          ignored
``camN_data[7:0]``, ``camN_href``, ``camN_vsync``     in     7       LVCMOS18  rising edge of ``camN_pclk``    ignored
``camN_reset_n``                                      out    7       LVCMOS18  static                          high
``camN_pwdn``                                         out    7       LVCMOS18  static                          low
``spi_cs_n``, ``spi_sclk``, ``spi_mosi``              in     6       LVCMOS33  asynchronous                    ignored
``spi_miso``                                          out    6       LVCMOS33  rising edge of ``spi_sclk``     low
``spi_irq_n``                                         out    6       LVCMOS33  asynchronous                    high
``mon_pclk``                                          out    6       LVCMOS33  25 MHz clock                    runs
``mon_r[7:0]``, ``mon_g[7:0]``, ``mon_b[7:0]``        out    6       LVCMOS33  rising edge of ``mon_pclk``     low
``mon_hsync``, ``mon_vsync``                          out    6       LVCMOS33  rising edge of ``mon_pclk``     high
``mon_de``                                            out    6       LVCMOS33  rising edge of ``mon_pclk``     low
``led[3:0]``                                          out    6       LVCMOS33  static                          low
``sdram_x_clk``                                       out    0 to 3  LVCMOS33  100 MHz clock                   runs
``sdram_x_cke``                                       out    0 to 3  LVCMOS33  ``sdram_x_clk``                 low
``sdram_x_cs_n``, ``_ras_n``, ``_cas_n``, ``_we_n``   out    0 to 3  LVCMOS33  ``sdram_x_clk``                 high
``sdram_x_ba[1:0]``, ``sdram_x_addr[12:0]``           out    0 to 3  LVCMOS33  ``sdram_x_clk``                 low
``sdram_x_dqm[3:0]``                                  out    0 to 3  LVCMOS33  ``sdram_x_clk``                 high
``sdram_x_dq[31:0]``                                  inout  0 to 3  LVCMOS33  ``sdram_x_clk``                 high impedance
====================================================  =====  ======  ========  ==============================  ======================

Until the device is configured no output is driven, so the board's pull resistors decide the state of each camera's ``RESET_N`` and ``PWDN`` and of the SDRAM ``CKE`` at power-up.

Clock and reset
~~~~~~~~~~~~~~~

``clk_osc`` feeds the PLL, which makes ``clk_sys`` (100 MHz), ``clk_core`` (125 MHz), ``clk_pix`` (25 MHz) and the shifted SDRAM clock (``doc/clocks.rst``). ``reset_n`` does not reset the PLL, so ``mon_pclk`` and the SDRAM clocks run through a reset. ``reset_n`` is taken without filtering, and any low level resets every domain at once. The system leaves reset 3 ``clk_sys`` cycles after ``reset_n`` is high and the PLL has locked. The core and pixel domains follow within about 20 cycles and each camera domain a few PCLK periods after its clock starts, but a camera captures only once its clock has been present for 100 us. ``ID`` reads 0 while the port is in reset, so you can poll it until it reads 0x4643494E.

Cameras
~~~~~~~

``camN_data``, ``camN_href`` and ``camN_vsync`` are sampled in the I/O registers at the rising edge of ``camN_pclk``, and the camera is expected to change them after the falling edge. ``camN_reset_n`` and ``camN_pwdn`` follow ``CONTROL`` within 100 ns of the byte that sets them and have no timing relation to the camera clock. Apart from ``CONTROL``, only a system reset changes them, back to the running state (``RESET_N`` high, ``PWDN`` low). A camera domain reset leaves them as they are.

Host port
~~~~~~~~~

The SPI inputs are oversampled on ``clk_sys`` and need no setup or hold at the pins beyond the SPI timing below. ``spi_miso`` is always driven. It is low while ``spi_cs_n`` is high, from at most 50 ns after ``spi_cs_n`` rises, and never goes to high impedance, so no other device can share the MISO line. ``spi_irq_n`` is a level, low while any ``STATUS`` bit 13:0 is set with its ``IRQ_ENABLE`` bit, and follows the register one ``clk_sys`` cycle later.

Monitor
~~~~~~~

``mon_pclk`` is ``clk_pix`` inverted. The other monitor outputs change at the falling edge of ``mon_pclk`` and a monitor samples them at its rising edge. The timing is the specification's 640x480 at 59.98 Hz with active-low syncs. In a system reset the syncs are high, ``mon_de`` is low and the colour outputs are 0. The raster restarts at the first blanking line (line 480), so the first ``mon_vsync`` pulse follows the release by 10 lines. The picture is black until the shown camera's first record set is published.

LEDs
~~~~

The LEDs are active high and have no timing relation to any other port.

=====  =====================================
LED    Lit while
=====  =====================================
0      the system is out of reset
1      camera 0 clock present (``PRESENT0``)
2      camera 1 clock present (``PRESENT1``)
3      ``DETECT_EN`` set
=====  =====================================

SDRAM
~~~~~

SDRAM A serves camera 0 and SDRAM B camera 1. The specification's part is run at 100 MHz with CAS latency 2. ``sdram_x_clk`` leaves an output DDR cell 6.0 ns after ``clk_sys``, commands and write data leave the I/O registers on ``clk_sys``, and read data are captured three cycles after the READ leaves (``doc/io_budget.rst``). In a system reset the part is deselected with ``CKE`` low, ``DQM`` high and ``DQ`` at high impedance while its clock runs. After the release the controller issues 100 us of NOP with ``CKE`` high, PRECHARGE ALL, two AUTO REFRESH and MODE REGISTER SET with 0x027 (CAS latency 2, sequential full-page bursts), and then issues a refresh every 781 cycles (7.81 us), late by at most one command. ``CKE`` stays high, address bit 12 stays low and ``DQM`` is low only for the words read or written. No single-domain reset changes the SDRAM pins.

Domain resets
~~~~~~~~~~~~~

A domain can be reset alone through ``CONTROL``, and a camera domain is also reset while its clock is lost. The sequence closes the domain's ports, holds the domain in reset for at least 16 ``clk_sys`` cycles, releases it and opens the ports again (``doc/clocks.rst``). A core or pixel sequence, and a camera sequence while the camera's clock runs, takes about 50 ``clk_sys`` cycles plus the SDRAM bursts of the domain still in flight, so at 10 MHz it has ended before your next access reaches the port. A sequence caused by a clock loss lasts until the clock has been present for 100 us, and a requested camera sequence never ends while the camera has no clock.

===================  =====================================  ===================================  =====================================
Ports                Camera N reset                         Core reset                           Pixel reset
===================  =====================================  ===================================  =====================================
Camera N inputs      ignored, and the first rising          no change, and the frame in capture  no change
                     ``VSYNC`` edge after the sequence      is published as aborted
                     starts the next frame
Sensor pins          no change                              no change                            no change
SPI                  ``FRAME_COUNTN`` refused               record windows, ``RECORD_RELEASE``   nothing refused
                                                            and model writes refused
Monitor              no change, and a shown camera keeps    no change to the picture, but its    syncs and ``mon_de`` run on, and the
                     its last published frame               boxes are lost until the next        picture is black until the next
                                                            publication                          monitor frame
SDRAM                no change                              no change                            no change
===================  =====================================  ===================================  =====================================

SPI protocol
------------

The port is SPI mode 0 (clock idle low, data sampled on the rising edge), most significant bit first. ``spi_cs_n`` low frames a transaction.

======  ========================================  ====================================================
Byte    MOSI                                      MISO
======  ========================================  ====================================================
0       command: 0x02 write, 0x03 read            0x00
1       address bits 15:8                         0x00
2       address bits 7:0                          0x00
3       write: first data byte                    turnaround byte
4 ...   write: further data                       read: data bytes, write: 0x00
======  ========================================  ====================================================

Registers are little-endian, and the address increments by one after every data byte except at ``MODEL_DATA``, which keeps its address. A burst that reaches ``MODEL_DATA`` therefore stays there: its reads return 0x00 and its writes go into the descriptor. A transaction with any other command is ignored to the end of ``spi_cs_n``, and its MISO stays 0x00. A byte cut short by ``spi_cs_n`` is discarded.

A written byte takes effect within 40 ns of the rising SCLK edge of its last bit. Every register is written byte by byte as its bytes arrive, so a word written in one transaction takes effect over four bytes.

The port fetches each read byte two bytes before it sends it, so the first data byte is fetched when the address is complete. The value returned is the one at the fetch. A 32-bit register is taken whole into a snapshot when the fetch reaches the first byte of the transaction or byte 0 of the register, so a read that starts at a register's byte 0 returns all four bytes from one ``clk_sys`` cycle. A read transaction fetches two bytes beyond the last byte that you clock, and those fetches have no effect, at the record windows too (section Record windows).

Turnaround and refusal
~~~~~~~~~~~~~~~~~~~~~~

The turnaround byte is 0xA0 when the access is accepted and 0xA1 when it is refused, decided for the first address of the transaction when its address byte is complete. An access is refused when the unit behind the address is in reset (section Refused accesses) or, for a write to ``MODEL_DATA``, when the model store may not be written. Every data byte is decided again at its own address when it is fetched (a read) or written, so a reset that begins in the middle of a burst refuses the rest of it, even after an accepted turnaround. A refused read byte returns 0x00, a refused write byte changes nothing, and both set ``HOST_ERR``. The turnaround of a ``MODEL_DATA`` write only reports the store's state at that moment and sets no error. Each descriptor is decided at its own 26th byte.

SPI timing
~~~~~~~~~~

The port samples ``spi_cs_n``, ``spi_sclk`` and ``spi_mosi`` on ``clk_sys`` through two-flop synchronizers, so every level must last several ``clk_sys`` cycles. Its MISO register changes 22 to 44 ns after the rising SCLK edge at the pin, once the host has sampled, so the next bit has most of an SCLK period to reach the host. The range covers the route to the synchronizer, up to one ``clk_sys`` period of phase, and one more period when the first stage goes metastable. You must meet these figures:

=========================================================  ======
Requirement                                                Value
=========================================================  ======
SCLK period, shortest                                      100 ns
SCLK high, shortest                                        40 ns
SCLK low, shortest                                         40 ns
MOSI valid before a rising SCLK edge                       5 ns
MOSI held after a rising SCLK edge                         30 ns
``spi_cs_n`` low before the first rising SCLK edge         40 ns
``spi_cs_n`` held low after the last rising SCLK edge      40 ns
``spi_cs_n`` high between transactions                     40 ns
=========================================================  ======

SCLK must be low when ``spi_cs_n`` falls and rises. The 100 ns period also keeps every staging write and every ``COMMIT`` read at least 32 SCLK periods (3.2 us) after a ``COMMIT`` byte, which the commit relies on (section Configuration sets). After ``reset_n`` rises you must start with ``spi_cs_n`` high, because a transaction that runs across the release is framed from the first rising edge that the port sees.

SPI timing budget (10 MHz, ``clk_sys`` 100 MHz):

=====================================================  ==============
Item                                                   Value
=====================================================  ==============
SCLK period                                            100 ns
SCLK pin to the first synchronizer stage, worst        3.9 ns
Synchronizer and edge detection, worst                 40 ns
MISO output register to pad, worst (assumed)           9 ns
Board flight time (assumed)                            2 ns
Host input setup (assumed)                             5 ns
MISO valid before the next rising edge                 at least 40 ns
=====================================================  ==============

The route to the synchronizer is the routed figure of ``doc/io_budget.rst``. The synchronizer and edge detection take three ``clk_sys`` periods at most and a fourth when the first stage goes metastable.

MISO also stays valid for at least 25 ns after each rising edge, which covers any host hold time. The host port testbench (``tests/unit/host``) samples MISO 5 ns before each rising edge through a delay of 11 ns, at 40/60 and 60/40 duty, and the top-level testbench's host samples at the same point at 10 MHz. A sweep of that delay with the port alone read correctly up to 70 ns and failed from 75 ns. The ``spi_cs_n`` and MOSI figures above are derived from the synchronizers and were not swept.

Register map
------------

Addresses are byte addresses. Unlisted addresses read as 0 and ignore writes.

=======  =====================  ======  ===========  ================================================
Address  Name                   Access  Reset        Content
=======  =====================  ======  ===========  ================================================
0x0000   ``ID``                 R       0x4643494E   "NICF"
0x0004   ``VERSION``            R       0x00010000   release 1.0
0x0008   ``CONTROL``            RW      0x00000000   enables, sensor pins and domain resets (below)
0x000C   ``STATUS``             R/W1C   see below    sticky bits 13:0, live bits 19:16 (below)
0x0010   ``IRQ_ENABLE``         RW      0x00000000   one bit per ``STATUS`` bit 13:0, bits 15:14 kept
0x0014   ``DISPLAY``            RW      0x00000002   bit 0 camera shown, bit 1 boxes drawn
0x0018   ``COMMIT``             RW      0x00000000   write byte 0: commit, read: set number 7:0
0x001C   ``TREE_COUNT``         RW      0x00000000   staging, 12 bits, 0 to 2,048
0x0020   ``DETECT_THRESHOLD``   RW      0x00000000   staging, signed 27 bits, read sign-extended
0x0024   ``DEADLINE``           RW      0x0000FFFF   staging, microseconds, 16 bits, upper limit
0x0028   ``MODEL_INDEX``        RW      0x00000000   tree written by the next descriptor, 11 bits
0x002C   ``MODEL_DATA``         W       --           descriptor port, 26 bytes per tree, reads 0
0x0030   ``RECORD_RELEASE``     W       --           bit 0 camera 0, bit 1 camera 1, reads 0
0x0034   ``FRAME_COUNT0``       R       0            number of camera 0's newest frame started
0x0038   ``FRAME_COUNT1``       R       0            number of camera 1's newest frame started
0x0040   ``POWER_LAW``          RW      0x1000 each  staging, 80 x 16 bits, to 0x00DF
0x1000   ``RECORDS0``           R       0            camera 0 record window, 1,040 bytes of 2,048
0x1800   ``RECORDS1``           R       0            camera 1 record window, 1,040 bytes of 2,048
=======  =====================  ======  ===========  ================================================

Bits that a register does not hold read as 0 and ignore writes, so byte 1 of ``TREE_COUNT`` keeps bits 3:0 and byte 3 of ``DETECT_THRESHOLD`` bits 2:0. ``POWER_LAW`` entry ``k = 10r + c`` is at ``0x0040 + 2k``, where ``r`` counts the resampled levels 1, 2, 3, 5, 6, 7, 9, 10 and ``c`` is the channel. ``FRAME_COUNTN`` changes when a frame start reaches ``clk_sys``. It keeps its value through a camera reset until the next frame starts, and reads 0 both before the first frame and during frame 0.

``CONTROL``:

====  ======================  ==================================================================
Bit   Name                    Meaning
====  ======================  ==================================================================
0     ``DETECT_EN``           frames completed while set are evaluated
1     ``CAM0_EN``             camera 0 capture enabled, sampled at each rising ``VSYNC`` edge
2     ``CAM1_EN``             camera 1 capture enabled, sampled at each rising ``VSYNC`` edge
4     ``CAM0_SENSOR_RESET``   drives ``cam0_reset_n`` low
5     ``CAM1_SENSOR_RESET``   drives ``cam1_reset_n`` low
6     ``CAM0_POWER_DOWN``     drives ``cam0_pwdn`` high
7     ``CAM1_POWER_DOWN``     drives ``cam1_pwdn`` high
8     ``RESET_CAM0``          write 1 to reset the camera 0 domain, reads 1 while it is in reset
9     ``RESET_CAM1``          the same for camera 1
10    ``RESET_CORE``          the same for the core domain
11    ``RESET_PIX``           the same for the pixel domain
====  ======================  ==================================================================

Bits 7:0 are written by byte 0 and the reset requests by byte 1, so you write ``CONTROL`` as a word with the enable and sensor bits that you want kept. Writing 0 to a reset bit has no effect. A reset bit reads 1 from the write until its sequence has ended, and also while a camera is held for a lost clock or has had no clock since power-up. Requests for several domains in one write run side by side, and a request for a domain whose sequence is already running is absorbed by it.

``STATUS`` bits 13:0 are sticky and cleared by writing 1 to them (byte 0x000C for bits 7:0, byte 0x000D for bits 13:8). If the event that sets a bit comes in the same ``clk_sys`` cycle as your clear, the bit stays set. A clear in a later cycle removes an event that came after your read, so clear a bit before you act on it, not after. Bits 19:16 are live and ignore writes. After a system reset the register reads 0x00010000, with the ``PRESENT`` bit of each camera whose clock has run for 100 us.

====  ===================  ======================================================
Bit   Name                 Set when
====  ===================  ======================================================
0     ``READY0``           camera 0 published a record set, or a header read left one unread
1     ``READY1``           camera 1 published a record set, or a header read left one unread
2     ``LOST0``            camera 0 clock lost after it had been present
3     ``LOST1``            camera 1 clock lost after it had been present
4     ``DROP0``            camera 0 frame dropped, for any reason
5     ``DROP1``            camera 1 frame dropped, for any reason
6     ``LONG0``            camera 0 lines after a complete frame
7     ``LONG1``            camera 1 lines after a complete frame
8     ``UNFINISHED0``      camera 0 published a set with unfinished windows
9     ``UNFINISHED1``      camera 1 published a set with unfinished windows
10    ``MODEL_ERR``        descriptor refused
11    ``HOST_ERR``         access refused
12    ``OVERFLOW0``        camera 0 capture FIFO overflow
13    ``OVERFLOW1``        camera 1 capture FIFO overflow
16    ``MODEL_IDLE``       no frame of either camera between its start and the end of its evaluation
17    ``CORE_RESET``       core domain in reset
18    ``PRESENT0``         camera 0 clock present
19    ``PRESENT1``         camera 1 clock present
====  ===================  ======================================================

Configuration sets
------------------

``TREE_COUNT``, ``DETECT_THRESHOLD``, ``DEADLINE`` and ``POWER_LAW`` are staging registers, which read back as written and act on nothing until they are committed. Writing any value to the byte at 0x0018 copies all of them into the committed set and increments the 8-bit set number that ``COMMIT`` reads. Writes to bytes 0x0019 to 0x001B do nothing. A ``TREE_COUNT`` above 2,048 reads back as written and is committed as 2,048.

A commit waits while a camera copies the set that it would overwrite, then makes the new set current with its number and copies the staging factors in 40 cycles. It reads the staging factors until at most 130 ``clk_sys`` cycles (1.3 us) after the ``COMMIT`` byte, and relies on the SPI timing for no staging byte to arrive before then. After a system reset the staging set and the committed set hold the reset values, and the set number is 0.

Each camera takes the current set when a frame start reaches ``clk_sys``, which is a few microseconds after the rising ``VSYNC`` edge and at most about 100 us when pixels of the previous frame still wait in the capture FIFO. The frame keeps that set to its end, also for rows resampled after the next frame has started, and its header carries the set number. A frame therefore never mixes two sets.

A frame's evaluation ends when every window is done or at its deadline, the lesser of ``DEADLINE`` and the frame period that the camera is measured to run at, less the reserve that the specification keeps for reading the records (``doc/spec.rst``, section Evaluation deadline). The reset value of 0xFFFF leaves the deadline to the period, and a smaller value can only shorten it. Windows not evaluated by then are counted as unfinished in the header.

``DETECT_EN`` is sampled when a frame completes. A frame completed while it is set is evaluated in full within its deadline. A frame completed while it is clear is published as aborted, with ``VALID``, ``ABORTED`` and ``UNFINISHED`` set and every window not evaluated counted as unfinished, so a frame during which ``DETECT_EN`` stayed clear has no record. Its image is still shown by the monitor.

``DISPLAY`` is not part of the set. The monitor reads both of its bits together when it asks for its next frame (section Monitor).

Model window
------------

Write ``MODEL_INDEX``, then stream descriptors to ``MODEL_DATA``, 26 bytes each, least significant byte first (bits 7:0 first, bits 207:200 last). A transaction that starts at ``MODEL_INDEX`` can carry the index and then the descriptors, because the address stops at ``MODEL_DATA``. When the 26th byte arrives, the descriptor is checked and written to the model store of both cameras, and ``MODEL_INDEX`` advances by one, wrapping from 2,047 to 0. You can stream any number of descriptors in one transaction.

A descriptor is refused, not written, and sets ``MODEL_ERR`` when any of its three nodes has ``ch > 9``, ``x0 > 12``, ``x1 > 12``, ``y0 > 24``, ``y1 > 24``, ``x0 > x1`` or ``y0 > y1``. It is also refused, with ``MODEL_ERR`` and ``HOST_ERR``, when its 26th byte arrives while ``DETECT_EN`` is set, ``MODEL_IDLE`` is clear or the core domain is in reset. A refused descriptor still advances the index. A transaction that ends in the middle of a descriptor discards the partial descriptor, and so does a write to either byte of ``MODEL_INDEX``.

A frame holds a pyramid slot from its start until its evaluation ends, and evaluation continues while the next frame is captured, so ``MODEL_IDLE`` is rarely set while a camera runs. To load a model, clear ``DETECT_EN``, ``CAM0_EN`` and ``CAM1_EN``, wait for ``MODEL_IDLE``, write the descriptors and enable again.

Record windows
--------------

The window at ``RECORDS0`` or ``RECORDS1`` shows one set in the specification's layout (a 16-byte header, then 64 records of 16 bytes). Records past the record count read as zero, and window offsets 1,040 to 2,047 read as zero. Sets are published in frame order, dropped frames included, and every publication sets ``READY0`` or ``READY1``. A published set is unread until a header read holds it.

A header read, which is a read transaction whose address is window offset 0, holds the oldest unread set, or the newest set when none is unread, even if it stops before the turnaround. The set stays held, and every read of that window returns it, until you write its bit of ``RECORD_RELEASE`` or start the next header read. A header read that leaves another set unread sets ``READY`` again. Without a hold, reads return the oldest unread set, else the newest, which can change between two bytes. A header whose flags are all zero (``VALID`` clear and no drop reason) means that nothing is published: before the camera's first publication and after a core reset until the next one.

Each camera keeps up to six unread sets, and three record sets are shared by the set being written, the held set and the unread sets with records. A publication that finds six sets unread loses the oldest unread set without records. There always is one, because the set being written keeps one of the three record sets and at most two unread sets can have records. A publication with records that finds no record set free loses the oldest unread set with records. A lost set is never shown, and the frame numbers of the sets that you read show the gap. In normal operation a frame's evaluation ends at least the specification's reserve before the next frame's, so sets with records are published at least that far apart, and a host that reads each set within the reserve loses no set with records. Sets without records (drops and aborts) take no record set, so a burst of them never replaces an unread set with records, only the oldest unread sets without records. Sets are published in frame order, so the headers of frames dropped while an older frame is evaluated wait for that frame's set. Up to 16 of them wait, and a further drop in that time loses its header, which the frame numbers show as well.

A burst that runs into a window from a lower address, for example from the end of ``RECORDS0`` into ``RECORDS1``, reads that window without a hold, and so do the two bytes fetched ahead at the end of every read. A read that runs past the end of a window therefore never holds or releases a set of the next one.

To read a camera's records after an interrupt:

#. Read ``STATUS``.
#. Write the ``READY`` bits that you saw back to ``STATUS`` to clear them.
#. Read the 16-byte header from offset 0, which holds the oldest unread set.
#. Read the records that the header counts from offset 16, or read all 1,040 bytes from offset 0 in one transaction instead of steps 3 and 4.
#. Write the camera's bit of ``RECORD_RELEASE``.

Repeat the steps while ``READY`` is set. A set published after step 2, or left unread by step 3, sets ``READY`` again, so none is missed. With no set unread, step 3 holds the newest set again, which its frame number shows. A full set takes 1,044 bytes, 0.84 ms at 10 MHz.

Cameras
-------

A frame starts at a rising ``VSYNC`` edge while its camera is enabled, and frame numbers count the frame starts, dropped frames included, from 0 after the system reset or a requested camera reset, also one requested while the clock is lost. A clock loss alone does not restart them, so you can count the frames missed during the loss. Clearing ``CAMN_EN`` lets the frame in progress run to its end and starts no new one. A ``VSYNC`` edge during a frame drops that frame with ``DROP_SHORT`` and, if the camera is still enabled, starts the next frame one ``clk_sys`` cycle later.

A frame is complete when its last line of exactly ``2W`` bytes ends (the specification's Camera interface). Lines after that set ``LONGN`` and the ``LONG`` flag of the next frame's header. A ``LONG`` flag still waiting for its header is kept through a camera reset. A dropped frame sets ``DROPN`` when the drop reaches ``clk_sys`` and is published as a header alone with its drop reason. A frame that still waits for a pyramid slot when its first cell row reaches the pyramid writer is dropped with ``DROP_SHORT`` as well, and no cell of it is written to any pyramid slot (the specification's Pyramid slots).

A camera clock is lost when no edge has been seen for 2.0 us. ``PRESENT`` then clears, ``LOST`` is set, the frame in progress is dropped with ``DROP_LOST``, and ``FRAME_COUNTN`` is refused. The clock is present again after 100 us of steady edges, and capture resumes at the next rising ``VSYNC`` edge after the sequence ends. A ``VSYNC`` that is already high then is not a frame start. ``LOST`` is not set at power-up for a camera whose clock has never been present. A requested camera reset drops the frame in progress with ``DROP_LOST`` as well.

The cameras are never stalled. Each camera's pixels cross to ``clk_sys`` through a FIFO of 1,024 words that carries the frame events in order with the pixels and keeps two words for events, so 1,022 pixels can wait. The FIFO overflows only if the extraction is held for more than about 6,000 ``clk_sys`` cycles (``doc/extract.rst``), which normal traffic never does. An overflow sets ``OVERFLOWN`` and drops the frame with ``DROP_LINE``.

Monitor
-------

The monitor shows the newest frame of the selected camera whose records are published, with the boxes of that set if ``DISPLAY`` bit 1 is set, and black where no such frame exists. It asks for its next frame at the start of its vertical blanking (line 480), once the previous image has been fetched, and takes both ``DISPLAY`` bits and the newest frame at that moment for the frame that starts 41 lines later. A ``DISPLAY`` write during the blanking therefore takes effect one frame later. A camera whose clock is lost keeps its last published frame on the monitor.

Refused accesses
----------------

A domain reset requested through ``CONTROL``, or a camera clock loss, makes the addresses of that domain refuse host accesses from the cycle after the request until the sequence ends. The first access decided in the cycle after the sequence ends is accepted.

=====================================  ==================================  ===========================================
Address                                Refused while                       Behaviour when refused
=====================================  ==================================  ===========================================
``RECORDS0``, ``RECORDS1``             core domain in reset                reads 0x00, writes ignored, ``HOST_ERR``
``RECORD_RELEASE``                     core domain in reset                no release, ``HOST_ERR``
``MODEL_DATA`` (each descriptor)       core domain in reset                not written, ``MODEL_ERR`` and ``HOST_ERR``
``FRAME_COUNT0``                       camera 0 domain in reset            reads 0x00, writes ignored, ``HOST_ERR``
``FRAME_COUNT1``                       camera 1 domain in reset            reads 0x00, writes ignored, ``HOST_ERR``
all other registers                    never                               --
=====================================  ==================================  ===========================================

A pixel domain reset refuses nothing at the port, because ``DISPLAY`` is held in the port itself.

After a core reset both record windows read as zero until their next publication, and a held set is released. Each frame that was in capture or in evaluation is then published again, oldest first, as a header with ``VALID``, ``ABORTED`` and ``UNFINISHED`` set, every window unfinished and no record.

Where requests meet
-------------------

The tables give the outcome wherever two requests can meet on one address or resource. The Test column names the top-level scenario (``tb/detector_tests.svh``) or unit testbench that checks the case, and "none" where no test does.

Record sets:

====================================================  ==============================================================  ============================
Case                                                  Outcome                                                         Test
====================================================  ==============================================================  ============================
Set published while you read a held set               the held set is kept and read whole                             ``hold``,
                                                                                                                      ``tests/unit/host``
Set published while you read without a hold           bytes fetched after the publication come from the new set if    none
                                                      no other set was unread
Header fetched in the cycle of a publication          the hold takes effect first, and the publication follows one    none
                                                      cycle later and leaves its set unread
Header fetched while a set is held                    the held set is released and the oldest unread set, else the    ``tests/unit/host``
                                                      newest, is held
Header fetch leaves another set unread                ``READY`` is set again                                          ``tests/unit/host``,
                                                                                                                      ``tests/unit/records``
Set published within microseconds of the previous     both stay unread, and header reads hold them in frame order     ``tests/unit/records``
Set published while six sets are unread               the oldest unread set without records is lost                   ``tests/unit/records``
Set with records published with no record set free    the oldest unread set with records is lost                      ``tests/unit/records``
Read runs past the end of a window into the next      the next window is read without a hold, and no set is held or   ``tests/unit/host``
                                                      released
``RECORD_RELEASE`` in the cycle of a publication      both take effect, and reads then return the new set             none
Both cameras publish in the same cycle                ``READY0`` and ``READY1`` are both set, and you may read        none
                                                      either set first
Sticky bit set in the cycle of your clear             the bit stays set                                               ``tests/unit/host``
Core reset while you hold a set                       the hold ends and the window reads zero until the next          none
                                                      publication
====================================================  ==============================================================  ============================

Configuration and model:

====================================================  ==============================================================  ============================
Case                                                  Outcome                                                         Test
====================================================  ==============================================================  ============================
``COMMIT`` during a frame                             the frame keeps its set and the next frame takes the new one    ``commit``, ``boundary``
``COMMIT`` within 100 us of a ``VSYNC`` edge          the frame takes whichever set is current when its start         ``tests/unit/host``
                                                      reaches ``clk_sys``, whole, and its header names that set
Both cameras start frames together                    their factor copies run one after the other, both within 1 us   ``tests/unit/host``
``DEADLINE`` written while a frame is captured        the frame keeps the deadline of the set that it took at its     none
                                                      start
``DETECT_EN`` changed while a frame is captured       the value at the frame's completion decides                     none
Model write with ``DETECT_EN`` set                    refused with ``MODEL_ERR`` and ``HOST_ERR``, the index          ``model_refused``,
                                                      advances                                                        ``tests/unit/host``
Model write while a frame holds a slot                refused with ``MODEL_ERR`` and ``HOST_ERR``, the index          ``model_refused``,
                                                      advances                                                        ``tests/unit/host``
Model write while the core domain is in reset         refused with ``MODEL_ERR`` and ``HOST_ERR``, the index          ``tests/unit/host``
                                                      advances
Descriptor accepted in the cycle a frame starts       written, and used by that frame                                 none
``MODEL_INDEX`` written within a descriptor           the partial descriptor is discarded                             ``tests/unit/host``
Transaction ends within a descriptor                  the partial descriptor is discarded                             ``descriptor_range``,
                                                                                                                      ``tests/unit/host``
====================================================  ==============================================================  ============================

Resets:

====================================================  ==============================================================  ============================
Case                                                  Outcome                                                         Test
====================================================  ==============================================================  ============================
Host access to a domain in reset                      refused (turnaround 0xA1, ``HOST_ERR``)                         ``tests/unit/host``
Reset begins within a read or write burst             later bytes at the domain's addresses are refused, also after   none
                                                      an accepted turnaround
Access decided in the first cycle after a sequence    accepted                                                        ``tests/unit/host``
``RESET_CAMN`` in the middle of a frame               the frame is dropped with ``DROP_LOST`` and the next frame is   ``resets`` (the number only)
                                                      number 0
Clock lost in the middle of a frame                   the frame is dropped with ``DROP_LOST``, ``LOST`` is set, the   ``unplug``
                                                      other camera carries on, and the frame numbers continue
Clock lost during a ``FRAME_COUNTN`` read             bytes fetched after the loss read 0x00 with ``HOST_ERR``        none
``RESET_CAMN`` while that camera has no clock         the domain stays in reset until the clock is present again,     ``tests/reset_control``
                                                      and the next frame is number 0
``VSYNC`` edge during a camera reset                  ignored, and the first edge after the sequence starts a frame.  none
                                                      A ``VSYNC`` edge less than 2 us after the ``RESET_CAMN`` byte
                                                      may still start a frame, which the reset then drops with
                                                      ``DROP_LOST``.
``RESET_CORE`` while frames are evaluated             each is published as aborted, oldest first, ahead of later      ``resets``
                                                      frames
Frame start in the cycle in which a core reset        the frame is captured and evaluated as usual, after the         ``tests/frame_control``
begins                                                announcements of the aborted frames
Reset requested while its sequence runs               absorbed by the running sequence                                none
System reset during a transaction                     the transaction is lost                                         none
Pixel reset during a monitor frame                    syncs run on, and the picture is black until the next monitor   ``resets``
                                                      frame
====================================================  ==============================================================  ============================

Cameras and monitor:

====================================================  ==============================================================  ============================
Case                                                  Outcome                                                         Test
====================================================  ==============================================================  ============================
Both cameras complete frames together                 each camera's chain runs alone, and only the ``STATUS``         none
                                                      register and the host port are shared
``CAMN_EN`` cleared during a frame                    the frame runs to its end, and no new frame starts              none
``DISPLAY`` written during a monitor frame            shown from the next frame if written before the monitor asks    ``tests/monitor``
                                                      for it at line 480, else one frame later
Shown camera loses its clock                          its last published frame stays on the monitor                   none
Newer frames published while the monitor reads        the frame read is kept until it is fetched, and its boxes are   ``overload``
                                                      those of its own set
====================================================  ==============================================================  ============================

Pyramid slots:

====================================================  ==============================================================  ============================
Case                                                  Outcome                                                         Test
====================================================  ==============================================================  ============================
Frame starts while every slot of its camera is        the oldest frame in evaluation is preempted and published with  ``overload``
evaluated                                             ``VALID``, ``ABORTED`` and ``UNFINISHED``
Frame starts while no slot is free but one drains     the frame waits for that slot and preempts nothing, and if its  ``overload``,
                                                      first cell row reaches the pyramid writer first it is dropped   ``tests/frame_control``,
                                                      with ``DROP_SHORT``, published as a header alone and written    ``tests/unit/pyramid``
                                                      into no slot
Frame ends in the cycle in which a slot becomes free  the frame is dropped without a slot, and the slot stays free    ``tests/frame_control``
for it                                                for the next frame
====================================================  ==============================================================  ============================
