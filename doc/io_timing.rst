I/O timing budgets
==================

The board top has three kinds of synchronous external interface: four RGMII ports, the SDR SDRAM and the USB FIFO
bridge chip. nextpnr times paths between registers but not the pins, so each interface is budgeted here by hand
from three sets of figures: the standard or the other chip's data sheet, the board, and the FPGA. Every figure is
given with its source. A figure marked "assumed" was not read from a document here, and its row says what would
confirm it. The board figures are all assumed, because no layout exists yet.

All times are in ns. A budget adds the worst case of every figure, and a negative margin is a failure.

==================  ==========================  ========================================================
Interface           Result                      What closes it
==================  ==========================  ========================================================
RGMII receive       met, 0.58                   DELAYG on RXD and RX_CTL, confirm the centred figures
RGMII transmit      met, 0.2                    confirm two skews, PHY transmit delay off
SDR SDRAM           read met, 1.93; drive       DQ cells under their pads, confirm the enable time
                    enable met, 1.19
USB FIFO inputs     met, 1.0                    I/O registers, ``TXE#`` on the falling edge
USB FIFO outputs    met, 1.57                   I/O registers, confirm the output tCO
==================  ==========================  ========================================================

FPGA figures
------------

The interfaces differ mainly in how they clock their I/O registers, so the FPGA figures are collected here once.
None of them was found in the public documentation that we could search, so all are assumed and must be confirmed
in the ECP5 and ECP5-5G Family Data Sheet, section External Switching Characteristics, for speed grade 7.

============================  ===========  ============================================================================
Figure, speed grade 7         Value        Meaning, and the table of that section
============================  ===========  ============================================================================
Input tSU / tH                0 / 3.0      input register on a primary clock from a PCLK pin, no input delay, at the
                                           pins; general I/O pin parameters using a dedicated primary clock input
                                           without PLL
Input tSU_DEL / tH_DEL        1.33 / 0     the same with the input delay element; same table
Output tCO                    6.1          output register on a primary clock from a PCLK pin, clock pin to output pin;
                                           same table
GDDRX1 centred tSU / tHO      0.52 / 0.52  IDDRX1F with DELAYG in SCLK_CENTERED mode (GDDRX1_RX.SCLK.Centered), at the
                                           pins; generic DDR inputs
GDDRX1 aligned tDIB / tDIA    0.3 / 0.3    ODDRX1F data and forwarded clock on one SCLK (GDDRX1_TX.SCLK.Aligned), data
                                           change before and after the clock; generic DDR outputs
Primary clock skew            0.2          between two primary nets at one bank; primary clock timing
PLL jitter and phase error    0.1          sysCLOCK PLL timing
LVCMOS33 buffer in / out      1.0 / 2.5    input and output buffer delay; sysI/O buffer timing adders
============================  ===========  ============================================================================

The hold of 3.0 ns for an input register without the delay element is the clock insertion delay seen from the
pins. The clock from a PCLK pin passes the input buffer, the centre switch and the primary network before it
reaches the register, while the data reaches the register through its own I/O tile. We therefore take the
insertion delay from a PCLK pin as 3.0 ns. The input delay element exists to cancel it.

What nextpnr can tell
~~~~~~~~~~~~~~~~~~~~~

nextpnr's ECP5 model gives fixed values to the I/O tile and to the clock network. They are not characterised
delays, so nextpnr cannot give the clock insertion delay, and it cannot decide any of the budgets by itself. The
values below were read by ``flow/cdc_delays.py --io`` from the SDF of the routed run of the board logic, which the
clock domain crossing notes describe.

==============================================  ============  ========================================================
Path in nextpnr's model                         Delay         Use here
==============================================  ============  ========================================================
pad to IDDRX1F or ODDRX1F, dedicated            0.05          none, a fixed value
pad to a global buffer (DCCA)                   0.25          none, a fixed value
PLL output to a global buffer                   0.15          none, a fixed value
global buffer to any clock pin                  0             none, the network has no delay in the model
IOLOGIC clock to RXDATA, setup at TXDATA        0.5, 0.1      none, fixed values
ODDRX1F output to pad                           0.1           none, a fixed value
fabric register setup / hold                    0.00 / 0.27   none since the USB pins have I/O registers
``TXE#`` I/O register to the next-byte logic    4.66          USB ``TXE#``, half a period
``usb_data_drive`` register to the pads         3.03          USB data output enable
==============================================  ============  ========================================================

The routed fabric delays of the last two rows are figures of the routed netlist and enter the USB budget. The
fixed values cannot. The two routed figures are those of the full image, run 98b4309, seed 2, traced through the
SDF of its routing call from the register's clock pin to the furthest register input or pad (the routed board
logic alone had given 5.28 and 3.05 ns).

RGMII receive
-------------

Each PHY is an RGMII-ID part that delays RXC by 2 ns, so RXC arrives at the FPGA in the middle of the data eye.
RXC enters on the bank's PCLK pin, drives the primary clock network and clocks five IDDRX1F cells
(``ofp_ddr_in``) that take RXD and RX_CTL from their pads through a DELAYG each, in ``SCLK_CENTERED`` mode. Both
edges carry data, so every bit is 4 ns long.

====================================================  ==========  ======================================================
Figure                                                Value       Source
====================================================  ==========  ======================================================
RXC period                                            8.0         RGMII 2.0, timing table (Tcyc, 7.2 to 8.8)
Data valid before each RXC edge at the PHY (TsetupT)  1.2 min     RGMII 2.0, timing table, integrated delay
Data valid after each RXC edge at the PHY (TholdT)    1.2 min     RGMII 2.0, timing table, integrated delay
Board skew between RXD, RX_CTL and RXC                0.1         assumed; confirm from the layout
====================================================  ==========  ======================================================

The RGMII 2.0 figures were read from the copy of the specification's timing table in the KSZ9031RNX data sheet,
section Timing Diagrams, table RGMII v2.0 Specification. The eye at the FPGA pins is 1.1 ns on each side of the
RXC edge.

==============================================  ==========  ========  ========  ============
Check, each edge                                Available   Needed    Margin    Result
==============================================  ==========  ========  ========  ============
Setup, without a delay element                  1.1         0         1.1       met
Hold, without a delay element                   1.1         3.0       -1.9      not met
Setup, as built, DELAYG in SCLK_CENTERED mode    1.1         0.52      0.58      met
Hold, as built, DELAYG in SCLK_CENTERED mode     1.1         0.52      0.58      met
==============================================  ==========  ========  ========  ============

Without a delay element the receive budget is not met. The PHY centres RXC in the eye at the pins, but the
FPGA's own clock insertion delay moves the sampling point about 3 ns later, past the end of the eye, so each
IDDRX1F would take the following bit. nextpnr places the clock 0.2 ns behind the data and reports no problem,
because its clock network has no delay.

Each of the five inputs in ``ofp_ddr_in`` therefore passes a DELAYG with ``DEL_MODE`` set to ``SCLK_CENTERED``.
This is the arrangement for which the data sheet gives the centred receive figures, and it leaves 0.58 ns on each
side. ``DEL_VALUE`` is given as the string ``DELAY0``, because nextpnr takes a numeric ``DEL_VALUE`` in place of the
mode, and the declaration that Yosys reads sets it to the number 0. The packed netlist then holds 39 delay taps on
each of the twenty inputs. The other way is to turn off the PHY's receive delay and use ``SCLK_ALIGNED`` mode, which
we have not budgeted. Either way the data sheet figures must be confirmed, and the first board should be checked
with a sweep of the DELAYG value while frames are received.

RGMII transmit
--------------

TXD and TX_CTL leave ODDRX1F cells on ``clk_tx``, and TXC leaves an ODDRX1F on ``clk_tx90``. The PLL sets
``clk_tx90`` one VCO period (2 ns, 90 degrees) after ``clk_tx``, so each TXC edge falls in the middle of a 4 ns
data bit at our pins. The FPGA is then a transmitter with integrated delay in the terms of RGMII 2.0, and the PHY
must have its own transmit delay turned off. With it on, TXC would move another 2 ns and land on the data edges.

====================================================  ==========  ======================================================
Figure                                                Value       Source
====================================================  ==========  ======================================================
TXC delay after the data                              2.0         PLL settings, clock and reset plan
Required at our pins (TsetupT, TholdT)                1.2 min     RGMII 2.0, timing table, integrated delay
Required at the PHY pins (TsetupR, TholdR)            1.0 min     RGMII 2.0, timing table, integrated delay
Half period of ``clk_tx``                             4.0         assumed, 50 % duty from an even PLL divider
Board skew between TXD, TX_CTL and TXC                0.1         assumed; confirm from the layout
====================================================  ==========  ======================================================

The data-to-clock uncertainty at our pins is 0.3 for two ODDRX1F outputs, 0.2 for the two primary nets and 0.1 for
the PLL, 0.6 ns in all.

==============================================  ==========  ========  ========  ============
Check, each edge                                Available   Needed    Margin    Result
==============================================  ==========  ========  ========  ============
Setup at our pins                               1.4         1.2       0.2       met
Hold at our pins                                1.4         1.2       0.2       met
Setup at the PHY, after board skew              1.3         1.0       0.3       met
Hold at the PHY, after board skew               1.3         1.0       0.3       met
==============================================  ==========  ========  ========  ============

The transmit budget is met with 0.2 ns, on assumed FPGA figures. Two of them decide it and must be confirmed: the
ODDRX1F output skew and the skew between the ``clk_tx`` and ``clk_tx90`` nets, which no data sheet table gives for
two different nets. If the second proves larger, TXC can come from ``clk_tx`` like the data, with the PHY's transmit
delay turned on, which hands the whole clock delay to the PHY.

SDR SDRAM
---------

The controller (``ofp_sdram``) runs at 100 MHz with CAS latency 2, and its command timing is described in the trace
capture notes. Every SDRAM output, the clock included, leaves an ODDRX1F on ``clk_sdram`` in ``ofp_sdram_phy``. The
clock pin rises with ``clk_sdram``, and every other output changes at the falling edge, so the SDRAM samples in the
middle of a 10 ns window. The output enable of each DQ pin follows the data through its own falling-edge
register in the logic row under the pad.

Read data is captured by two fabric registers on ``clk_sdram_capture``, which runs 6 ns (216 degrees) behind
``clk_sdram``, and then registered once on ``clk_sdram``. A DQ pin's I/O cell already holds its output DDR register
on ``clk_sdram`` and takes one clock only, so the capture cannot use the pin's own input register, and the route
from the pad to the first capture register is a fabric route that nextpnr does not time.

We take a common 32 MB, 32-bit part, the AS4C8M32SA (8M x 32). Its own table was not found, so the figures come
from two parts of the same family and generation whose tables agree.

====================================================  ==========  ======================================================
Figure                                                Value       Source
====================================================  ==========  ======================================================
Clock cycle at CAS latency 2                          10 min      AS4C4M32SA data sheet, Table 10, Electrical
                                                                  Characteristics and Recommended A.C. Operating
                                                                  Conditions, -6 and -7; AS4C32M16SB data sheet, Table
                                                                  16, the same
tAC, access time from CLK, CAS latency 2 / 3          6.0 / 5.4   same tables, -7
tOH, data output hold                                 2.5 min     same tables
tIS, address, control and data setup                  1.5 min     same tables
tIH, address, control and data hold                   0.8 min     same tables
The same for the AS4C8M32SA                           as above    assumed; confirm in its own data sheet
Board flight, each way                                0.5         assumed, as in the clock and reset plan
Board skew, SDRAM clock to the other lines            0.2         assumed; confirm from the layout
``clk_sdram`` falling edge after the rising edge      5.0 ± 0.25  assumed, PLL duty cycle; see below for an odd divider
IOLOGIC clock to the SDRAM clock at the SDRAM pin     4.0         assumed, as in the clock and reset plan
DQ input buffer                                       1.0         assumed, LVCMOS33 buffer in, FPGA figures above
Skew and phase error of the two PLL1 nets             0.3         assumed, primary clock skew and PLL jitter above
Pad to first capture register, routed                 0.86-1.24   ``flow/capture_bound.py``, run fc0195f, seed 2
Capture register to ``clk_sdram`` register, routed    0.90-1.57   the same
DQ output enable register to its pad, routed          1.34-1.56   ``flow/dq_drive_bound.py``, the same run
====================================================  ==========  ======================================================

Commands, addresses, DQM and write data change at the falling edge of ``clk_sdram`` and are sampled at the next
rising edge of the SDRAM clock, so each side has 5.0 - 0.25 (duty) - 0.3 (ODDRX1F skew) - 0.2 (board) = 4.25 ns.
``clk_sdram`` comes from a divider of 5, and if the PLL does not even out an odd divider the falling edge sits one
VCO period (2 ns) away from the middle. Both sides then still have 3.25 ns against 1.5 and 0.8 ns.

Read data is referred to the internal ``clk_sdram`` edge that launches the SDRAM clock edge after the READ. At CAS
latency 2 the data is valid at the SDRAM from tAC after that edge until tOH after the next one. At our pads that
is from 4.0 + 0.5 + 6.0 + 0.5 = 11.0 ns to 4.0 + 0.5 + 10.0 + 2.5 + 0.5 = 17.5 ns, and the capture edge sits at
10 + 6 = 16.0 ns. Both clocks come from PLL1 and reach their registers through the same kind of network, so their
insertion delays cancel except for the 0.3 ns of skew and phase error. The route from the pad to the first capture
register (r) must therefore satisfy 11.0 + 1.0 + r + setup <= 16.0 - 0.3, so r <= 3.7 ns. Its hold side has
17.5 + 1.0 - 16.0 - 0.3 = 2.2 ns before any route, so no route can break it.

The capture register hands its data to ``clk_sdram`` at the next edge of that clock, 10 - 6 = 4 ns after the
capture edge. Two clock nets drive the two registers, so nextpnr does not time the path. We hold the clock-to-output
time, route and setup to 4.0 - 0.5 = 3.5 ns, which leaves 0.5 ns for the skew between the nets, the phase error
and the jitter of PLL1. ``flow/capture_bound.py`` reads both PLL1 phases from ``ofp_clocks``, so a changed phase
moves both bounds, and it fails when any of the 32 bits of either path is over its bound or when it does not find
exactly 32.

============================================  =========  ======  ======  =======
Check                                         Available  Needed  Margin  Result
============================================  =========  ======  ======  =======
Command and write data setup at the SDRAM     4.25       1.5     2.75    met
Command and write data hold at the SDRAM      4.25       0.8     3.45    met
Read data, pad to first capture register      3.7        1.24    2.46    met
Read data hold at the first capture register  2.2        0.27    1.93    met
Capture register to ``clk_sdram`` register    3.5        1.57    1.93    met
DQ drive enable on for the first write word   2.75       1.56    1.19    met
============================================  =========  ======  ======  =======

The routed figures are those of seed 2 of run fc0195f (runs/full-fc0195f). The floorplan holds every capture
register under its own pad, so the pad route takes at most 1.24 ns where run 98b4309 needed 3.65 ns.

The drive enable switches at the same falling edge as the first write word, which leaves its ODDRX1F in the I/O
tile. We take the buffer's enable time as equal to its output time (assumed), so the enable may reach its pad up to
the 2.75 ns of setup margin after that edge. Each DQ pin has its own pair of enable registers, both holding the
pad's active-low polarity. The floorplan places the falling-edge one in the logic row under the pad, and it drives
the tristate input of an instantiated bidirectional buffer (BB) with no cell between.

An inferred tristate gets an inverter from nextpnr in front of that input, because the pad's T is active low. In
release 2.0 the floorplan placed that inverter beside its register, and on seed 2 the router still took the enable
of ``sdram_dq[4]`` out of the tile and back to it, 2.73 ns in all. Without the inverter the enables reach their pads
1.34 to 1.56 ns after their edge on seed 2 and 1.34 to 1.62 ns over the four seeds of run fc0195f. The register pair
itself is a half-period path that nextpnr times (0.89 to 1.54 ns against 5 ns over the four seeds).

The enable register cannot go in the pad's I/O tile. That tile's tristate register shares the output clock and its
inversion with the ODDRX1F, so it could only switch on the rising edge, which would drive the bus half a period
before the first word and release it half a period after the last. nextpnr accepts a falling-edge register beside
an ODDRX1F, but packs it as a rising-edge one without a warning.

``flow/dq_drive_bound.py`` (``make dq-drive``) reads the SDF of the routing call. It fails when an enable reaches
its pad later than 2.75 ns after its edge, when anything but a falling-edge ``clk_sdram`` register drives a pad's
tristate input or one register drives two pads, when the write data does not come from the ODDRX1F of the pin's own
tile, or when it does not find all 32 pins. Its self-test (``make dq-drive-test``) feeds it made-up SDF files with
each of these faults, an inverter before the pad among them. On the routed SDF of release 2.0's seed 2, with the
pads renamed to the present cells, it fails on all 32 pins for the inverter.

The controller leaves CAS latency + 9 clocks between a read and the next write, so the bus turnaround itself is
not tight.

USB FIFO bridge
---------------

The bridge chip runs its synchronous 245 FIFO mode on its own 60 MHz CLKOUT, which enters on PCLKT1_0 and drives
the primary clock network. ``ofp_host_usb`` registers every pin in its I/O tile, and the packed netlist of the routed
run shows each of these registers there:

- The data inputs and ``RXF#`` are taken on the rising edge, behind a DELAYG in ``SCLK_ZEROHOLD`` mode (59 taps in
  the packed netlist).
- ``TXE#`` decides in the same clock whether the chip took the byte on the bus, so it is taken on the falling edge,
  without delay, and reaches the next-byte registers in half a period.
- ``RD#``, ``WR#``, ``OE#``, ``SIWU#`` and the write data leave output registers. The logic reads fabric copies of
  ``RD#`` and ``WR#``.
- The output enable of the data bus (``usb_data_drive``) is the one fabric register, because a single net drives
  all eight pins and an I/O register can drive only its own pin.

The chip figures are those assumed in the interface document, section "Host messages", "Bridge chip timing". The
timing table of the FT245 synchronous FIFO mode in the data sheet of the part fitted would confirm them.

====================================================  ==========  ======================================================
Figure                                                Value       Source
====================================================  ==========  ======================================================
CLKOUT period                                         16.67       chip
``RXF#``, ``TXE#``, read data valid after CLKOUT      1.0 to      assumed, as in the interface document
                                                      7.15
``RD#``, ``WR#``, ``OE#``, write data setup / hold    8.0 / 0     assumed, as in the interface document
Board flight, each way                                0.5         assumed, as in the interface document
Insertion delay from PCLKT1_0 to a register           3.0         assumed, FPGA figures above
CLKOUT duty cycle                                     50 %        assumed; the falling-edge ``TXE#`` register needs it
====================================================  ==========  ======================================================

The chip launches and samples on its own CLKOUT, which reaches our pin 0.5 ns later. The inputs therefore keep their
1.0 to 7.15 ns window at our pins, and an output must reach the chip 8 ns before its next edge. An output path, from
the CLKOUT pin through the clock network, the register and the output buffer, must stay under
16.67 - 8.0 - 0.5 - 0.5 = 7.67 ns. Note that the interface document gives 8.2 ns, which leaves out the flight of
CLKOUT itself.

With the registers in the I/O tile the pin figures of the data sheet apply directly, and no placement can change
them. The falling edge of CLKOUT reaches our pin 8.33 ns after the rising edge. ``TXE#`` is valid there from 7.15 ns
after the rising edge until 1.0 ns after the next one.

==============================================  ==========  ========  ========  ============
Check                                           Available   Needed    Margin    Result
==============================================  ==========  ========  ========  ============
Data, ``RXF#`` setup, I/O register with delay   9.52        1.33      8.19      met
Data, ``RXF#`` hold, I/O register with delay    1.00        0         1.00      met
``TXE#`` setup, falling-edge I/O register       1.18        0         1.18      met
``TXE#`` hold, falling-edge I/O register        9.34        3.0       6.34      met
``TXE#`` register to the next-byte registers    8.33        4.66      3.67      met
Outputs, I/O register (tCO 6.1)                 7.67        6.10      1.57      met
Data output enable, on before the first write   24.34       8.53      15.81     met
Data output enable, off before ``OE#``          16.67       8.53      8.14      met
==============================================  ==========  ========  ========  ============

The ``TXE#`` path inside the FPGA is the routed 4.66 ns from its I/O register to the furthest next-byte register
(a fabric register with no setup in the model), against half a period. nextpnr's log lists no falling-edge path for
``clk_usb``, so the figure is read from the SDF. A CLKOUT duty cycle of 45 % would leave the ``TXE#`` setup 0.35 ns.

The data output enable switches on one clock before the first ``WR#`` low and off with the last ``WR#`` low, and
``OE#`` can go low one clock after that at the earliest. Its path is 3.0 ns (insertion) plus 3.03 ns (routed) plus
2.5 ns (output buffer), and the chip drives the bus no earlier than one clock after it is released. Each direction
therefore has a spare clock. A register in the I/O tile for each pin would need ``usb_data_drive`` split into one
bit per pin in the board top and the host bridge.

Open items
----------

These changes are needed to close the budgets.

- PHY set-up: the PHY's transmit delay must be off and its receive delay on. The MDIO master can set both, or the
  straps can.
- Board top and host bridge: one output enable per USB data pin, so that the enables can sit in the I/O tiles.
- CLKOUT duty cycle: the falling-edge ``TXE#`` register assumes 50 %, to be confirmed in the chip's data sheet.
- Every assumed figure above is confirmed in its document, in particular the ECP5 pin figures, on which the RGMII
  and USB results rest.
