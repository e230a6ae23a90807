Clock and reset plan
====================

The board runs seven kinds of clock. The core and everything that feeds it sit on ``clk_core``. Each port's
receiver runs on its PHY's RXC, the transmitters share ``clk_tx``, and the USB FIFO bridge brings its own CLKOUT.
All of them are asynchronous to one another as far as the design is concerned. The crossings are listed in the
clock domain crossing notes.

Clocks
------

=======================  =============================  =========  ==========================================
Clock                    Source                         Frequency  Used by
=======================  =============================  =========  ==========================================
``clk_25m``              oscillator on LLC_GPLL0T_IN    25 MHz     both PLLs, the board reset counter
``clk_core``             PLL0 CLKOP                     50 MHz     the core, the core side of every FIFO
``clk_tx``               PLL0 CLKOS                     125 MHz    the four transmitters, the RX monitors
``clk_tx90``             PLL0 CLKOS2, 90 degrees        125 MHz    the four TXC ODDRX1F cells only
``clk_sdram``            PLL1 CLKOP                     100 MHz    SDRAM controller, SDRAM clock pin
``clk_sdram_capture``    PLL1 CLKOS, 216 degrees        100 MHz    SDRAM read capture
``clk_rx`` (per port)    PHY RXC on the bank's PCLKT    125 MHz    that port's receiver
``clk_usb``              bridge CLKOUT on PCLKT1_0      60 MHz     host FIFO interface
=======================  =============================  =========  ==========================================

``ofp_clocks`` is the only module with an EHXPLLL. Both PLLs run their VCO at 500 MHz with feedback from CLKOP:

- PLL0: 25 MHz x CLKFB_DIV 2 / CLKI_DIV 1 = 50 MHz on CLKOP, and 50 MHz x CLKOP_DIV 10 = 500 MHz in the VCO.
  CLKOS and CLKOS2 divide by 4 to 125 MHz. CLKOS2 is set one VCO period (2 ns) later than CLKOS with CPHASE 5
  against 4, which is 90 degrees of 8 ns.
- PLL1: 25 MHz x CLKFB_DIV 4 = 100 MHz on CLKOP, and 100 MHz x CLKOP_DIV 5 = 500 MHz in the VCO. CLKOS divides
  by 5 and sits three VCO periods (6 ns, 216 degrees) behind CLKOP.

In the mapped build the core has no gated or divided clock. The ASIC build's clock gates and the statistics
block's divide-by-two clock become enables on ``clk_core``.

I/O timing budget
-----------------

nextpnr does not time I/O, so the external interfaces rest on the budgets below. Figures marked "assumed" come
from typical data sheets and the board layout we expect, not from a measured board.

RGMII transmit. TXD and TX_CTL leave ODDRX1F cells clocked by ``clk_tx``, and TXC leaves an ODDRX1F clocked by
``clk_tx90``. The clock edge therefore sits 2 ns after each data edge at the pins, less the skew between the
two ODDR paths, and the PHY needs no transmit delay. RGMII asks for 1.0 ns of setup and 0.8 ns of hold at the
PHY (assumed from the RGMII 2.0 figures for a delayed clock), so up to 1 ns of pin and board skew is absorbed.

RGMII receive. We assume RGMII-ID PHYs that delay RXC by 2 ns (assumed), so data and clock arrive with the clock
edge in the middle of a 4 ns data eye. RXC enters on the bank's PCLKT pin and clocks the IDDRX1F cells through
the primary clock network. The insertion delay of that network adds to the 2 ns that the PHY provides, so every
receive input passes a DELAYG in ``SCLK_CENTERED`` mode that cancels it. The budget is in the I/O timing notes.

SDRAM. The SDRAM clock pin is driven by an ODDRX1F from ``clk_sdram``. Read data is captured by fabric registers
on ``clk_sdram_capture``, because each DQ pin's I/O cell already holds its output DDR register on ``clk_sdram``
and an I/O cell takes one clock only. With 4 ns from the internal clock to the SDRAM pin (assumed), 0.5 ns of board
flight each way (assumed), an access time of 6 ns and a hold of 3 ns at CAS latency 2 (assumed) and 1 ns of input
delay (assumed), read data is valid inside the FPGA from 12 ns to 19 ns after the launching edge. The middle,
15.5 ns, is 5.5 ns into the next period, and the nearest VCO step is 6 ns, so the capture clock is set to
216 degrees. The data then moves to ``clk_sdram`` 4 ns after the capture edge. nextpnr times neither the pad to
the capture register nor this transfer, so ``flow/capture_bound.py`` checks both on the routed delays (I/O timing
notes, SDR SDRAM).

USB FIFO bridge. CLKOUT enters on PCLKT1_0 and clocks the bridge's chip side, whose pins are registered in their I/O
tiles.

Resets
------

Every domain has its own reset. Both edges of a reset are taken on the domain's own clock through
``ofp_reset_sync``, and every register that feeds a FIFO pointer or a RAM uses a synchronous reset, so no reset
edge can corrupt a pointer or a committed frame. The core's ``rst_n`` is synchronous and active low.

=====================  ==========  ===========================================  =====================================
Reset                  Domain      Sources                                      Effect on the board logic
=====================  ==========  ===========================================  =====================================
board reset            clk_25m     32 oscillator cycles after configuration,    clears every FIFO pointer, through
                                   and the reset button (``btn_reset_n``)       the handshake on the RX side
``rst_core``           clk_core    board reset, PLL0 not locked, soft reset     RX readers return to the last frame
                                                                                boundary, TX writers drop their
                                                                                partial frame, lanes stall
``rst_tx``             clk_tx      board reset, PLL0 not locked                 transmitters idle, TX readers return
                                                                                to the last frame boundary, RX
                                                                                monitors restart
RX clock reset         clk_rx      RXC inactive, seen by the monitor on         in-band status decoder, and the
                                   ``clk_tx`` (this includes ``rst_tx``)        RX link reset below
RX link reset          clk_rx      RX clock reset, or in-band status other      receiver idle, write pointer loaded
                                   than link up at 1000 Mb/s full duplex        from the commit, partner PAUSE
                                                                                timer cleared
``sys_sdram``          clk_sdram   board reset                                  clears the trace store's crossing
                                                                                pointers and its SDRAM ring
``rst_sdram``          clk_sdram   board reset, PLL1 not locked                 SDRAM controller held with CKE low,
                                                                                then its power-up wait. Trace store
                                                                                as in the interface notes
``rst_usb``            clk_usb     board reset, CLKOUT inactive                 USB side of the host bridge idle,
                                                                                strobes high
PHY reset pins         clk_core    board reset                                  held low for 2^19 core cycles
                                                                                (10.5 ms) after the board reset
=====================  ==========  ===========================================  =====================================

Configuration state. An ECP5 flop takes the value of its REGSET setting at configuration, one for SET and zero
for RESET, and the same setting selects what its LSR input loads. Yosys sets REGSET to SET when a flop's initial
value is one and to RESET otherwise (the TRELLIS_FF mapping of ``synth_ecp5``), so a flop with a synchronous reset to
one also configures to one. The design instantiates no GSR or SGSR cell, so every flop's GSR setting resolves to
DISABLED (the ``ecp5_gsr`` pass) and nothing resets the fabric after configuration. We rely on this as follows:

- Every flop that carries a reset, from the board reset counter through the synchronizers to the registered
  ``rst_*`` and ``sys_*`` outputs and the ports' local copies, holds "released" and configures to zero. Each
  domain is therefore in reset from configuration until its own release has passed its synchronizer, whether its
  clock runs yet or not. A domain never runs from its power-up state.
- The USB strobes RD#, WR#, OE# and SIWU# leave I/O registers whose initial value is one, so they are high from
  configuration, before the first ``CLKOUT`` edge.
- The SDRAM controller's CKE register configures to zero and stays low until ``rst_sdram`` ends. The controller
  then waits 200 us with NOP commands, so no other command reaches the part before its power-up wait is over.

We took the REGSET and GSR behaviour from the Yosys ECP5 cell library and pass reference. In the netlist of
``make synth`` the four strobe registers have REGSET SET, every flop named ``*released`` has REGSET RESET, and all
have GSR DISABLED. We assume that nextpnr keeps a flop's REGSET when it packs the flop into an I/O register.
Nothing here was checked on a device.

Normal start-up runs as follows. The board reset is asserted from configuration and held for 32 oscillator cycles
(1.28 us). That is long against the three-flop synchronizers of
every running domain. The core and TX domains leave reset when PLL0 has locked, and the RX FIFOs finish their
clear handshake as soon as each RXC runs. A port joins when its RXC has run for 16 changes of RXC/8, which changes
every four RXC cycles (64 RXC cycles, 512 ns, plus the synchronizers), and its PHY has reported link at 1000 Mb/s
full duplex in four idle bytes in a row.

Soft reset. The core raises ``soft_reset_req`` only after it has acknowledged the CONTROL write on its register
bus. The board then holds ``rst_core`` for 16 core cycles, starting in the cycle after it sees the request.

Link loss. The monitor counts a port's RXC as stopped when RXC/8 has not toggled for 32 ``clk_tx`` cycles
(256 ns). The RX domain is then held in reset, which the in-band decoder shares only in this case. When RXC
returns, the reset is still asserted for as long as the monitor needs to count the clock as running, and in every
one of those cycles the write pointer is loaded from the committed pointer. The partial frame is lost, the
committed frames stay, and the receiver starts again at the next preamble. When only the in-band status drops,
the decoder keeps running and its status holds the rest of the RX domain in reset, so the port rejoins as soon
as the PHY reports link again. The core is never reset for either.

Rules for one-sided resets:

- A reset on one side of a FIFO never clears that FIFO's pointers. The side drops its uncommitted frame, returns
  to its last commit and waits for the other side. Only the board reset clears pointers.
- The RX FIFO clears its RX side through a four-phase handshake started by the core side, because the RX clock
  may be absent during a board reset. Until the RX side has answered, the core side treats the FIFO as empty.
- No lane moves a word while the logic behind it is in reset. ``rx_valid`` and ``tx_ready`` are low and
  ``tx_space`` is zero during ``rst_core``.
- A TX reset in the middle of a frame cuts that frame on the wire, so the partner drops it on its FCS. The frame
  is sent again from its start after the reset. TX_FRAMES counts a frame once its last FCS byte is in the TX MAC's
  output register, from where it reaches the pins whatever the reset does, so a cut frame is never counted.
- The register stage in front of the core's register port drops a request that it holds in a cycle with
  ``rst_core`` high, so no request reaches the core in reset. The host bridge answers it with an abort, as for any
  request outstanding at a core reset.

Weak points
-----------

- When RXC stops, the RX domain's reset can only be taken once RXC returns. For the two RXC cycles before the
  synchronizer asserts it, the receiver runs on with the state it had when the clock stopped. A frame can only be
  committed in that window if its FCS check passes by chance (about one in 2^32).
- The RX capture margin depends on the clock insertion delay noted in the I/O timing budget.
