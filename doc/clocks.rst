Clock and reset plan
====================

The detector runs on six clocks. One PLL (EHXPLLL, lower-left corner) makes the four internal clocks from the 25 MHz oscillator on pin W2, the PLL's own input pin, and each camera brings its pixel clock on a primary clock pin of bank 7. Logic is kept to one clock per unit wherever possible, and every path between clocks goes through one of the crossings listed below.

Clocks
------

=====================  =========  ========================  ===========  ============================================
Clock                  Frequency  Source                    Constrained  Logic
=====================  =========  ========================  ===========  ============================================
``cam0_pclk``          24 MHz     pin N6 (PCLKT7_0)         26 MHz       camera 0 input registers and capture
``cam1_pclk``          24 MHz     pin K4 (PCLKT7_1)         26 MHz       camera 1 input registers and capture
``clk_sys``            100 MHz    PLL CLKOP                 100 MHz      SDRAM, arbiter, extraction, resampler, writers, frame control, host port
``clk_core``           125 MHz    PLL CLKOS                 125 MHz      band loaders, engines, dispatchers, model store, suppression, box store
``clk_pix``            25 MHz     PLL CLKOS2                25 MHz       monitor timing and overlay
``clk_sdram_shift``    100 MHz    PLL CLKOS3                100 MHz      SDRAM clock output cells only
=====================  =========  ========================  ===========  ============================================

The camera clocks are constrained at 26 MHz, the top of the range that the specification allows for a drifting camera, so that a camera running fast still meets timing.

PLL settings
~~~~~~~~~~~~

The VCO runs at 500 MHz: the 25 MHz reference is divided by 1 (``CLKI_DIV``) and compared with CLKOP divided by 4 (``CLKFB_DIV``), and CLKOP itself is the VCO divided by 5.

============  =======  =========  =============================
Output        Divider  Frequency  Phase
============  =======  =========  =============================
CLKOP         5        100 MHz    reference
CLKOS         4        125 MHz    aligned with CLKOP
CLKOS2        20       25 MHz     aligned with CLKOP
CLKOS3        5        100 MHz    ``SDRAM_SHIFT_STEPS`` x 0.25 ns after CLKOP
============  =======  =========  =============================

The shift of CLKOS3 is the parameter ``SDRAM_SHIFT_STEPS`` of ``clock_generator``, in eighths of the 2 ns VCO period. Its default of 24 steps (6.0 ns, three VCO periods) is the phase that the SDRAM timing budget in ``doc/io_budget.rst`` chooses.

Although ``clk_sys``, ``clk_core`` and ``clk_pix`` come from one VCO, the design treats them as unrelated, so every path between them is a crossing.

Crossings
---------

Every crossing uses one of four forms: an asynchronous FIFO with Gray pointers (``async_fifo``), a two-flop synchronizer (``cdc_sync``) on a level or on a request and acknowledge, a pulse carried as a toggle (``cdc_pulse``), or a dual-clock block RAM whose banks change hands through a handshake. Multi-bit data that is not in a FIFO is held stable by its sender from before the request until the acknowledge is seen, so it is never sampled while changing.

=============================  ================  ================  ====================================  ====================================
Crossing                       From              To                Form                                  Place
=============================  ================  ================  ====================================  ====================================
Camera pixels and markers      camera            ``clk_sys``       async FIFO in block RAM, 1,024 words  ``cam_capture``
Capture enable                 ``clk_sys``       camera            two-flop synchronizer                 ``cam_capture``
Camera clock toggle            camera            ``clk_sys``       two-flop synchronizer                 ``cam_capture``
Capture overflow               camera            ``clk_sys``       pulse as toggle                       ``cam_capture``
Camera domain reset            ``clk_sys``       camera            reset synchronizer, 3 stages          ``cam_capture``
SPI inputs                     pins              ``clk_sys``       two-flop synchronizer                 ``host_port``
Model store writes             ``clk_sys``       ``clk_core``      dual-clock block RAM, written idle    ``model_store``
Frame messages                 ``clk_sys``       ``clk_core``      async FIFO, 16 entries                ``detector_core``
Freed slots                    ``clk_core``      ``clk_sys``       async FIFO, 4 entries                 ``detector_core``
Band read commands             ``clk_core``      ``clk_sys``       async FIFO, 8 entries                 ``band_loader``
Band read data                 ``clk_sys``       ``clk_core``      Gray-pointer FIFO without full flag   ``band_loader``, ``return_fifo``
Loader activity                ``clk_core``      ``clk_sys``       two-flop synchronizer, one bit each   ``group_fetch``
Record publication             ``clk_core``      ``clk_sys``       dual-clock block RAM and handshake    ``records``
Set being written              ``clk_sys``       ``clk_core``      two-flop synchronizer, 5 bits         ``records``
Monitor pixels                 ``clk_sys``       ``clk_pix``       async FIFO, 128 words                 ``monitor``
Monitor frame request          ``clk_pix``       ``clk_sys``       four-phase handshake                  ``monitor``, ``monitor_reader``
Monitor box bank request       ``clk_pix``       ``clk_core``      four-phase handshake                  ``monitor``, ``box_store``
Box table                      ``clk_core``      ``clk_pix``       dual-clock block RAM, banks held      ``box_store``
Reset pin and PLL lock         pins              every domain      reset synchronizer, 3 stages          ``reset_control``
Domain resets                  ``clk_sys``       every domain      reset synchronizer, 3 stages          ``reset_control``
Domain reset state             every domain      ``clk_sys``       two-flop synchronizer                 ``reset_control``
Core reset copies              ``clk_core``      ``clk_core``      reset synchronizers, two per chain    ``camera_chain``
System reset copies            ``clk_sys``       ``clk_sys``       reset synchronizers, 2 stages         ``camera_chain``, ``detector_top``
Sys half reset copies          ``clk_sys``       ``clk_sys``       reset synchronizers, 2 stages         ``camera_chain``, ``detector_top``
=============================  ================  ================  ====================================  ====================================

The model store is written only while no frame is in evaluation (``MODEL_IDLE``), so the engines never read a word while it changes. The loader activity bits only steer which group fetch is served first and never select data, so a bit seen one cycle late costs at most one fetch of a strip alone.

The frame-message FIFO is built with a registered write port (``async_fifo`` with ``REGISTERED_WRITE``), because a write enable made from the decoded read pointer and frame control's handshake limited the core's ``clk_sys`` side (``runs/core-ooc-7``). Its ``write_ready`` is a register, and each message passes through a stage of two registers before it is written. The room is judged from a registered decode of the synchronized read pointer, so the write enable is one gate from two flops. You should allow for these differences from the other FIFOs:

- A message is written one ``clk_sys`` cycle after it is accepted, so it reaches ``clk_core`` one ``clk_sys`` cycle later than through a direct write port. The two synchronizer stages on ``clk_core`` follow as before.
- An entry freed on the read side is seen on the write side one ``clk_sys`` cycle later, and the FIFO and its stage hold 18 messages.
- ``write_ready`` is low in reset and rises in the second cycle after ``write_rst`` ends.

The Gray pointers and their synchronizers are those of every ``async_fifo``, so the pointer skew and arrival bounds of the crossing report apply unchanged. ``flow/check_crossings.py`` fails when a file under ``rtl/`` instantiates a crossing primitive and its module is missing from this table.

Constraints and crossing checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraint file sets the clock frequencies and nothing else. nextpnr takes no path exceptions from it. It accepts ``BLOCK ASYNCPATHS`` and ``BLOCK RESETPATHS`` without a warning and still times every path, and its ``set_false_path`` has no effect, so the file carries no BLOCK line. Reset paths are timed like data as a result. A reset register that drives the asynchronous reset input (``LSR``) of flip-flops on its own clock is checked against that clock, which covers the release of every synchronized reset.

Between two clocks nextpnr times a path only when it traces both clocks through logic to one common net. The PLL outputs and the camera clock pins share no such net, so nextpnr treats every pair of the design's clocks as unrelated. It prints the longest path of each pair (``Max delay posedge $glbnet$clk_sys -> posedge $glbnet$clk_core``) and checks none of them. The timing check fails a run in which nextpnr relates two clocks, because its hold check then adds the clock-to-clock delay with the wrong sign (``tests/flow/test_hold_planted.py``).

``flow/crossing_report.py`` judges the crossings instead. Routing writes its report with ``--detailed-timing-report``, which gives for every register input the earliest and latest arrival from each launching clock, with clock-to-output, logic and routing included. The script finds the first flip-flop of every synchronizer (``meta`` of ``cdc_sync`` and every stage of ``reset_sync``) and every block RAM with two clocks in the routed netlist. It gives each to the row of the table above whose place is the innermost listed module around it and whose clocks match, and it fails when:

- a row has no synchronizer or block RAM in the netlist, or a synchronizer or dual-clock block RAM belongs to no row,
- the latest arrival at a first flip-flop exceeds one period of the faster of its two clocks, or of the capturing clock for a pin,
- the skew of a Gray pointer, the latest arrival of any bit less the earliest arrival of any bit, exceeds that bound,
- any other register input reached from another clock (FIFO storage read, data held by a handshake, a reset from another domain) exceeds that bound.

A crossing inside a block RAM has no fabric path and is listed without a delay. The arrivals come from nextpnr's own delay model, so the report shares its gaps: the global clock networks are modelled without delay and so without skew, and the multiply inside a ``MULT18X18D`` is not timed. ``make pnr`` runs the report after the timing check and writes it to ``crossings.txt`` beside the routed design, and ``make crossing-report SEED=n`` runs it alone.

Resets
------

The reset pin and PLL lock reset every domain at once. Each reset is asserted asynchronously and released through a three-stage synchronizer on its own clock, so every domain leaves reset on a clock edge of its own. The sequencer on ``clk_sys`` waits for each domain to leave reset before it opens that domain's ports, because the slower clocks release last.

The system reset and each chain's two core reset copies leave their synchronizers through a global buffer (``reset_buffer``, a ``DCCA``), so that their thousands of flip-flop loads do not take fabric routing. After synthesis, ``flow/split_resets.py`` moves every other load of these resets, such as a LUT input, back to the synchronizer's output, because nextpnr's global router takes the wires into a LUT that a neighbouring input then cannot reach.

No reset or control register serves units placed far apart. Every unit that resets synchronously takes its own copy of the reset from a two-stage synchronizer beside it, and every control or status bit that runs between units is registered at the receiving unit:

================================  ===========================  ==============================================================
Copy                              Source                       Units
================================  ===========================  ==============================================================
System reset, 2 stages            ``rst_sys``                  each fork, extraction, resampler, pyramid and RGB writer, each SDRAM channel
Core sys half reset, 2 stages     ``sys_half_reset[2]``        each chain's detector core and suppression, separately
Pix sys half reset, 2 stages      ``sys_half_reset[3]``        monitor, and each monitor port beside its SDRAM channel
Core busy, registered             ``reset_busy[2]``            each chain's frame control
Core busy, message valid          ``reset_busy[2]``            each chain's frame control, one gate before its message valid register
Port closes, registered           ``ports_closed[3:2]``        each SDRAM channel, monitor
Idle flags, registered            ``ports_idle``               sequencer
================================  ===========================  ==============================================================

The system reset copies release two ``clk_sys`` cycles after ``rst_sys``. Capture passes no camera event before the host has enabled the camera, so nothing reaches these units in those cycles. Synthesis merges registers that compute the same value, so every copy is written in an ``always_ff`` block of its own that carries ``(* keep *)``, as are the synchronizers inside ``reset_sync``. A keep on the variable alone does not stop the merge.

A domain can also be reset alone. The sequencer in ``reset_control`` runs these steps for it:

#. It closes the domain's arbiter ports and shows the domain busy to the host port.
#. It waits 4 cycles, so that the ports' registered copies of the close have taken effect and the last accepted burst is counted, and then until the bursts already in flight on those ports have finished.
#. It holds the domain and the ``clk_sys`` halves of its crossings in reset for at least 16 cycles.
#. It releases the domain and waits until the release is seen on ``clk_sys``, and 8 cycles more.
#. It releases the ``clk_sys`` halves, waits 4 cycles for the units' two-stage copies of that release, and then opens the ports and clears busy. The core's ``message_ready`` rises three cycles after the release, two cycles before busy clears and three before frame control's registered copy of busy.

The monitor's reads in flight are counted by its two ports beside the SDRAM channels. Each port's busy flag is a register and reaches the monitor through one more, so it is raised while the port still holds a credit, a cycle before the channel accepts the command, and the sequencer counts a burst accepted in the last open cycle. A grant that reaches a port after its channel has closed is never issued and does not hold the sequence (``doc/sdram.rst``, section Monitor port).

A core reset with no burst in flight takes about 45 ``clk_sys`` cycles from the request to the open ports, within the 64 that the specification allows after the longest burst.

============  ====================================  ======================================================
Domain        Reset alone by                        Held until
============  ====================================  ======================================================
cam0, cam1    clock loss or ``CONTROL.RESET_CAMn``  the camera clock is present again and 16 cycles passed
core          ``CONTROL.RESET_CORE``                16 cycles passed
pix           ``CONTROL.RESET_PIX``                 16 cycles passed
============  ====================================  ======================================================

A camera without a clock stays in reset, because its synchronizer cannot release without clock edges, so the sequencer keeps the camera busy until the clock returns.
