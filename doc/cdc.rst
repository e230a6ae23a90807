Clock domain crossings
======================

Every crossing of the full image is listed below, and each one lies in the board logic. We treat every pair of clocks as asynchronous, the two PLL0
outputs included, because nextpnr does not time paths between clock domains. A single bit crosses through
``ofp_sync`` (two flops) or ``ofp_reset_sync`` (three flops and a register). A bus crosses only as a Gray code
whose steps are further apart than the skew between its bits, or as RAM contents behind such a pointer. The core
itself has one clock and no crossing.

The clock names are those of the clock and reset plan. ``clk_rx`` is the receive clock of one port, so the rows of
the ports and the counters exist four times.

Each table gives the method of a crossing and the bound on its routed delay from the source flop to the first
synchronizer flop, in ns. The bound is derived under "Bounds", and the routed delays of the full image are under
"Routed delays".

Ports
-----

The crossing copy of a FIFO pointer never jumps. It follows its own committed pointer one step at a time, so a
frame of any length moves it one Gray bit per step. Where the copy goes from a 125 MHz clock to the 50 MHz core it
steps at most once every third source clock (24 ns, against the core's 20 ns period), so the core never sees two
bits change between two of its edges.

The RX FIFO's final commit is the exception. It crosses whole, as a 12-bit pointer (``wr_shown``) held under a
two-phase toggle handshake, because a Gray copy at one step per 24 ns would reach the core word by word and split
every frame in time. The RX side changes ``wr_shown`` only in the clock in which it toggles ``shown_toggle``, and only
after the core's answer to the previous toggle has arrived. The core takes ``wr_shown`` in the clock after the
toggle leaves its synchronizer, at least two core edges after the change, so a routed delay below one core period
leaves it settled. The RX FIFO registers its EBR write address, data and enable twice, and a commit becomes final
five RX clocks after it is made, so the final commit never covers a word that has not reached the RAM.

================================  ====================  ========================================  ======
Signal                            Clocks                Method                                    Bound
================================  ====================  ========================================  ======
``rx_fifo.wr_shown``              clk_rx to clk_core    12-bit final commit, held under the       20
                                                        toggle handshake
``rx_fifo.shown_toggle``          clk_rx to clk_core    two-phase handshake request               20
``rx_fifo.taken_toggle``          clk_core to clk_rx    two-phase handshake answer                8
``rx_fifo.rd_cross_gray``         clk_core to clk_rx    12-bit Gray copy of the read commit, one  20
                                                        step per core clock at most
``frames_written_gray``           clk_core to clk_tx    8-bit Gray count of whole frames, at      300
                                                        least 15 core clocks apart
``tx_fifo.rd_cross_gray``         clk_tx to clk_core    11-bit Gray copy of the TX read commit,   24
                                                        one step per three clocks
RX FIFO RAM, 4 EBRs               clk_rx to clk_core    dual-clock EBR, read only up to the       -
                                                        final commit the core holds
TX FIFO RAM, 2 EBRs               clk_core to clk_tx    dual-clock EBR, read only after the       -
                                                        frame count has crossed
``rx_fifo.clear_req``             clk_core to clk_rx    four-phase handshake, board reset only    8
``rx_fifo.clear_ack``             clk_rx to clk_core    four-phase handshake                      20
``rx_divider[2]``                 clk_rx to clk_tx      two-flop, RXC/8 into the activity         8
                                                        monitor
``!rx_active``                    clk_tx to clk_rx      reset synchronizer, RX clock reset        8
``link_ok``                       clk_rx to clk_tx      two-flop level                            8
``partner_pause``                 clk_rx to clk_tx      two-flop level                            8
``rx_fifo.xoff``                  clk_rx to clk_tx      two-flop level                            8
``link_up_tx``, two more          clk_tx to clk_core    two-flop levels, one ``ofp_sync`` of      20
                                                        width 3
================================  ====================  ========================================  ======

The RX FIFO's clear handshake runs only after a board reset. Every other reset keeps the pointers. The three status
bits towards the core cross in one ``ofp_sync`` of width 3, but each is a level on its own and no rule relates them,
so they need no common sample.

Port counters and MDIO
----------------------

The port counters are counted in the domain of their event and reach ``clk_core`` as 32-bit Gray copies through the
board registers (``ofp_board_regs``). An event enters a count at most once every third source clock, so a copy
never changes twice between two core edges, and a read takes all 32 synchronizer outputs at one edge. The in-band
status nibble changes at most once in five RXC cycles, and the core takes it only when two samples in a row agree,
so a sample torn by the bit skew is never used. The MDIO pins are asynchronous to every clock here.

================================  ====================  ========================================  ======
Signal                            Clocks                Method                                    Bound
================================  ====================  ========================================  ======
``count_gray``, counters 0 to 4   clk_rx to clk_core    32-bit Gray copies, one step per three    24
                                                        clocks
``count_gray``, counters 5 to 7   clk_tx to clk_core    32-bit Gray copies, one step per three    24
                                                        clocks
``inband_status``                 clk_rx to clk_core    two-flop, 4 bits, taken when two samples  20
                                                        agree
RX counter clear request          clk_core to clk_rx    four-phase handshake, board reset only    8
RX counter clear answer           clk_rx to clk_core    four-phase handshake                      20
TX counter clear request          clk_core to clk_tx    four-phase handshake, board reset only    8
TX counter clear answer           clk_tx to clk_core    four-phase handshake                      20
MDIO pins                         pins to clk_core      two-flop, 4 bits                          -
================================  ====================  ========================================  ======

Host bridge
-----------

The host bridge (``ofp_host_bridge``) crosses bytes both ways through two small FIFOs in distributed RAM
(``ofp_host_cdc``), each with a Gray write pointer towards the reader and a Gray released pointer back to the writer.
Each pointer moves by at most one per clock of its own side. The pointers written on ``clk_usb`` (the inbound write
pointer and the outbound released pointer) can therefore step twice between two core edges, because 60 MHz is
faster than 50 MHz. This is safe: the earlier step is at least 16.67 ns old at the core edge, far longer than the
skew between the bits, so only the later step can be caught in flight and the core reads one of the two newest
values. Note that it breaks the rule, kept by every other copy here, that a copy changes at most one bit between two
receiving edges (see "Synchronizer model").

A RAM word is read only after the write pointer that covers it has passed two synchronizer flops and a register, so
the RAM's read path is bounded like a pointer.

================================  ====================  ========================================  ======
Signal                            Clocks                Method                                    Bound
================================  ====================  ========================================  ======
``inbound.write_gray``            clk_usb to clk_core   6-bit Gray write pointer, one step per    16.67
                                                        clk_usb at most
``inbound.released_gray``         clk_core to clk_usb   6-bit Gray released pointer, one step     20
                                                        per core clock at most
``outbound.write_gray``           clk_core to clk_usb   6-bit Gray write pointer, one step per    20
                                                        core clock at most
``outbound.released_gray``        clk_usb to clk_core   6-bit Gray released pointer, one step     16.67
                                                        per clk_usb at most
inbound RAM, 32 x 9               clk_usb to clk_core   distributed RAM, read behind the crossed  40
                                                        write pointer
outbound RAM, 32 x 8              clk_core to clk_usb   distributed RAM, read behind the crossed  33.3
                                                        write pointer
``clear_req``                     clk_core to clk_usb   four-phase handshake, board reset only    16.67
``clear_ack``                     clk_usb to clk_core   four-phase handshake                      20
``usb_ok``                        clk_usb to clk_core   two-flop level                            20
``!usb_active``, hold             clk_core to clk_usb   two-flop level                            16.67
``usb_divider[2]``                clk_usb to clk_core   two-flop, CLKOUT/8 into the bridge's      20
                                                        activity monitor
================================  ====================  ========================================  ======

Resets
------

Both edges of every reset are taken on the domain's own clock. ``board_reset`` is a flop on ``clk_25m``, loaded
from the compare of the board reset counter with its end value, so no decode glitch reaches the four
synchronizers. The PLL lock outputs and the reset button are asynchronous inputs, so their delay has no bound.

================================  ====================  ========================================  ======
Signal                            Clocks                Method                                    Bound
================================  ====================  ========================================  ======
``btn_reset_n``                   pin to clk_25m        two-flop                                  -
``board_reset``                   clk_25m to clk_core   reset synchronizer                        20
``board_reset``                   clk_25m to clk_tx     reset synchronizer                        8
``board_reset``                   clk_25m to clk_sdram  reset synchronizer                        10
``board_reset``                   clk_25m to clk_usb    reset synchronizer                        16.67
``!pll0_locked``                  PLL0 to clk_core      reset synchronizer                        -
``!pll0_locked``                  PLL0 to clk_tx        reset synchronizer                        -
``!pll1_locked``                  PLL1 to clk_sdram     reset synchronizer                        -
``usb_divider[2]``                clk_usb to clk_core   two-flop, CLKOUT/8 into the reset's       20
                                                        activity monitor
``!usb_active``                   clk_core to clk_usb   reset synchronizer, USB clock reset       16.67
PLL lock flags                    PLLs to clk_core      two-flop, LED only                        -
================================  ====================  ========================================  ======

Trace store and SDRAM controller
--------------------------------

The trace store (``ofp_trace_store``) moves records from the core to ``clk_sdram`` and readout words back, and the
SDRAM controller with its I/O cells (``ofp_sdram``, ``ofp_sdram_phy``) runs on ``clk_sdram``.

====================================  ==============================  ========================================  ======
Signal                                Clocks                          Method                                    Bound
====================================  ==============================  ========================================  ======
``cross_wr_gray``                     clk_core to clk_sdram           5-bit Gray record write pointer, one      20
                                                                      step per core clock at most
``cross_rd_gray``                     clk_sdram to clk_core           5-bit Gray record read pointer, pops at   40
                                                                      least four clocks apart
record RAM, 16 x 256                  clk_core to clk_sdram           distributed RAM behind ``cross_wr_gray``  20
``out_commit_gray``                   clk_sdram to clk_core           6-bit Gray readout commit, one step per   30
                                                                      three clocks
``out_rd_gray``                       clk_core to clk_sdram           6-bit Gray readout read pointer, one      20
                                                                      step per core clock at most
readout RAM, 32 x 32                  clk_sdram to clk_core           distributed RAM behind                    40
                                                                      ``out_commit_gray``
``ring_wr_gray``                      clk_sdram to clk_core           21-bit Gray ring write pointer, one step  80
                                                                      per burst of eight clocks
``ring_rd_gray``                      clk_sdram to clk_core           21-bit Gray ring read pointer, one step   30
                                                                      per burst, one per three clocks while it
                                                                      discards after an SDRAM reset
``readout_enable``                    clk_core to clk_sdram           two-flop level                            10
``sdram_ready``                       clk_sdram to clk_core           two-flop level                            20
capture register to ``sd_dq_in``      clk_sdram_capture to clk_sdram  same PLL, the capture clock 6 ns after    3.5
                                                                      ``clk_sdram``, a 4 ns window
====================================  ==============================  ========================================  ======

The last row is not a synchronizer. Both clocks come from PLL1 with a fixed phase, but they are two nets, so
nextpnr does not time the path. ``flow/cdc_delays.py`` holds it to 3.5 ns, and ``flow/capture_bound.py`` checks it
with the setup time added and the bound taken from the PLL settings (I/O timing notes, SDR SDRAM).

Bounds
------

- A Gray bus is safe while the skew between its bits stays below the shortest time between two of its steps. The
  skew is at most the worst delay, so the worst delay is held below the step interval: 24 ns for a copy that steps
  every third 125 MHz clock, 20 ns for one that steps at most once per core clock, 16.67 ns for one stepped on
  ``clk_usb``, 300 ns for the TX frame count. The trace ring's read pointer steps once per burst while records are
  read out, but every third ``clk_sdram`` clock while it discards the ring after an SDRAM reset, so its bound is
  30 ns, while the write pointer keeps the burst's 80 ns.
- A bus held under a handshake changes only with its request toggle and is taken at least two receiving edges
  after the toggle, so one receiving period bounds its worst delay (20 ns for ``rx_fifo.wr_shown``).
- A level or a handshake needs no bound for its correctness, since its delay only adds latency. We hold it to one
  period of the receiving clock so that the latencies stated in the interface hold.
- A distributed RAM read needs its data settled before the reader can see the word. The pointer reaches the reader
  no earlier than two receiving periods after the write, so that is the bound, counted from the RAM output.
- A dual-clock EBR has no timing arc from its write port to its read port in nextpnr's model, so no routed figure
  exists for it. The reader sees a word no earlier than two receiving clocks after its write, by the same pointer
  argument.
- A pin or a PLL lock is asynchronous to everything and has no bound.

Synchronizer model
------------------

With ``OFP_SYNC_MODEL`` defined, the first flop of ``ofp_sync`` takes each bit that changed since its previous
edge either at this edge or at the next one, chosen at random per bit. A bus that changes more than one bit
between two receiving edges can then be sampled as a value it never held, which is the failure that the Gray
copies above avoid. The model is for simulation only. The flops carry ``async_reg`` so that the tools keep them
apart from other logic.

The model is pessimistic for the two host bridge pointers written on ``clk_usb``. When such a pointer steps twice
between two core edges, the model can keep the first step's bit and take the second, which gives a value the
pointer never held (3 after 0, 1, 2, or 0 after 1, 2, 3), while the hardware can only miss the second step. A
testbench that writes the inbound FIFO on every ``clk_usb`` edge can therefore fail in the model without a fault in
the design.

Routed delays
-------------

nextpnr reports the worst path between each pair of clocks in its log, but it neither constrains these paths nor
lists them per crossing. ``flow/cdc_delays.py`` reads the delays of the routed netlist from the SDF that nextpnr
writes for it, traces every path from a clocked output to a clocked input through the combinational cells, and
keeps those whose two clocks differ. It groups them by the synchronizer they enter, prints the worst delay of each
group against the bound of its row. It fails when a crossing ends anywhere but in a first synchronizer flop or a
listed RAM read, when a group exceeds its bound, when a listed row is missing from the netlist, or when the SDF has
a line it cannot parse. The delay counts from the source flop's clock pin, so it includes the clock-to-output time,
and it leaves out the setup time of the synchronizer flop. Pins that belong to a clock (RGMII, SDRAM, USB) are I/O
paths, which the I/O timing budgets cover, and only the asynchronous pins and PLL lock outputs count as sources
here.

.. code-block:: sh

   python3 flow/cdc_delays.py build/pnr-2/routed.sdf --io

The routing call of every seed writes its SDF (``build/pnr-N/routed.sdf``), and ``make release-timing`` runs the
script on that of the committed seed. Given a routed netlist instead, the script writes the SDF beside it with
nextpnr. ``--io`` adds the routed pin-to-register and register-to-pin delays that the I/O timing budgets use.

The figures below are those of the release 3.0 image, commit f6ca7fc, routed again on all four seeds and read by
the script of commit 674663d (runs/cdc-ring).

=====================================  ===========================================
Result of ``flow/cdc_delays.py``       Release 3.0, seeds 1 to 4
=====================================  ===========================================
crossing paths, groups                 2,600 paths in 54 groups on every seed
unlisted, missing or over the bound    none
worst synchronizer path                3.09 ns (RX FIFO ``sync_taken``, bound 8 ns)
tightest bound                         3.5 ns (SDRAM capture transfer, 1.30 to
                                       1.38 ns)
ring read pointer                      1.30 to 1.61 ns against 30 ns
worst RAM read path                    14.48 ns against 40 ns (inbound host RAM)
asynchronous inputs                    PLL lock up to 9.01 ns, MDIO up to 6.68
                                       ns, button up to 4.11 ns, no bound
=====================================  ===========================================

The script was seen to fail on bad input. ``flow/test_cdc_delays.py`` (``make flow-test``) gives it a small SDF in
which a 40 ns path into the ring read pointer's synchronizer is reported over its 30 ns bound. On the SDF of run
98b4309, a copy with the bound of the RX write pointer cut to 1 ns and the ``sync_ready`` row removed reported one
row over its bound and one unlisted group, status 1. On the SDF of the routed board logic alone, which lacks the trace store and the SDRAM, it reported the 11 missing rows,
status 1. Earlier, a small test design whose crossings end in plain flops gave 6 unlisted groups, and an SDF cut
short with a stray line stopped at that line, each with status 1.

What the figures leave out:

- The paths inside a dual-clock EBR, which have no arc in nextpnr's model.
- The write-to-output time of a distributed RAM, which nextpnr does not model either. The RAM rows count from the
  RAM output, and their bounds leave tens of ns for it.
- The setup time of the first synchronizer flop, which is zero in the model.
