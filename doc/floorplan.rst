Floorplan
=========

The placer is left free except for 58 of the 163 block RAMs and 64 registers at the SDRAM DQ pads, which
``flow/floorplan.py`` fixes before placement (nextpnr ``--pre-place``). No region or net is constrained. The script
stops the run when the netlist lacks one of the named cells or when two of them would share a site, so a renamed
memory or register cannot silently drop out of the plan.

The LFE5U-85F has its 208 EBRs in four rows of 52, at Y 22, 46, 70 and 82 of nextpnr's grid (X 0 to 126 from left
to right, Y 0 at the top banks). The PHYs sit on the left and right edges at Y 35 to 44 (ports 0 and 2) and Y 47 to
56 (ports 1 and 3), the SDRAM and the USB bridge on the top edge.

Fixed cells
-----------

================  ====  ===  =======  ===========================================================
RAMs              EBRs  Row  X        Reason
================  ====  ===  =======  ===========================================================
TCAM slices 0-8   18    82   13-51    a compact TCAM keeps the slice reduction short and routable
TCAM slices 9-16  16    70   13-46    as above, each slice's two EBRs side by side
Port 0 TX, RX     2, 4  46   4-19     beside the port's pins, TX FIFO nearest
Port 1 TX, RX     2, 4  46   8-28     as above
Port 2 TX, RX     2, 4  46   105-120  as above
Port 3 TX, RX     2, 4  46   96-116   as above
================  ====  ===  =======  ===========================================================

========================================  ====  ===  ===========================================================
DQ pin cells                              Bits  Row  Column
========================================  ====  ===  ===========================================================
Read capture (``capture_first``)          32    2    that of its own pad, FF0 of the slice with the pad's letter
Drive enable (``dq_enable[i].oe_n_pin``)  32    3    the same, FF0
========================================  ====  ===  ===========================================================

The exact columns are in the script. Every other RAM (exact tables, counters, packet buffer, action profiles,
parser staging, host bridge and trace store) is placed freely.

Why these and no others
-----------------------

The TCAM is the one block whose spread decides whether the image routes. A search reads all 34 EBRs at once and
reduces the 17 words of 72 bits to one rule vector, and a rule write sweeps every slice. In run 21be166, seed 1 put
the 34 EBRs in rows 22 and 46 across the whole width of the die (X 8 to 114), while seeds 2 to 4 kept them within
one or two neighbouring rows. We measured the half-perimeter wirelength of the placed netlists:

======================================  ==========  ==========  ==========
Placed netlist, run 21be166             Seed 1      Seed 2      Seed 4
======================================  ==========  ==========  ==========
TCAM EBR rows, X range                  22, 46;     70, 82;     82;
                                        8-114       13-60       28-116
Wirelength of the TCAM's nets           70,141      36,750      42,783
Wirelength of all nets                  433,090     370,513     378,034
HPWL after legalisation                 549,032     446,627     463,916
Densest 8 x 8 tile window (LUTs / 512)  476         413         446
======================================  ==========  ==========  ==========

The TCAM's nets explain about half of seed 1's excess, and its densest window (TCAM, chain writer and board
registers) was 93% full. Its router stalled between 18,000 and 20,000 unrouted arcs for the last 40 minutes
before it was stopped. Fixing the TCAM where seed 2 had put it, in the left half of rows 70 and 82, takes that
placement out of the seed's hands. With the floorplan, seed 1 placed at a wirelength of 388,211 (431,366 before)
and routed in 75 minutes on a loaded machine (run 98b4309).

The ports' FIFOs are fixed for timing. Each FIFO has one side at 125 MHz (the TX FIFO's read side, the RX FIFO's
write side) and one at the 50 MHz core, so a long route belongs on the core side. The placer often did the
opposite, because the core side of a FIFO carries more nets. In run 21be166, seed 3's worst ``clk_tx`` path was the
EBR output of port 3's TX FIFO at X 84 reaching its register at X 114 (5.05 ns in the EBR and 2.41 ns of route), and
the RAMs of ports 2 and 3 sat between X 26 and X 116 on the four seeds. Row 46 lies between the two PHYs of a side,
so each port's six EBRs are placed within 28 columns of its pins.

We did not constrain the exact tables, the counters or the packet buffer. They are read by the table-chain loop
at 50 MHz, which had more than 30% margin on every seed, and fixing them would only take freedom from the placer.

The SDRAM cells are fixed because nextpnr times neither the route from a DQ pad to its first capture register
nor the one from a drive enable register to its pad, so the placer saw no cost in pulling them towards the
controller. In the first run with the RAM floorplan (commit 98b4309) every seed put the 32 capture registers
between X 52 and 69 and the enable at X 66 to 69, while the DQ pads run from X 4 to 65. The I/O timing notes give
3.7 ns for the pad-to-capture route and 2.75 ns for the enable.

Each DQ pin has its own falling-edge enable register, which holds the pad's active-low polarity and drives the
tristate input of an instantiated bidirectional buffer (``sdram_phy.dq_pads.bit_cell[i].buffer``). An inferred
tristate would get an inverter from nextpnr in front of that input, and in release 2.0 the router took the enable
of ``sdram_dq[4]`` out of its tile and back to that inverter. The script follows each enable register's output to
its pad and places the register in row 3, so it stops the run when the register drives anything but one pad's
tristate input. Every flip-flop of a logic tile shares one clock and its inversion, so these tiles can take only
other falling-edge ``clk_sdram`` registers, and the capture tiles of row 2 only ``clk_sdram_capture`` ones.

Placement
---------

The picture of seed 2 of run 98b4309, which met every clock, is ``runs/full-98b4309/placement.png``. Colours:
chain red, ingress green, egress blue, statistics yellow, rest of the core grey, board logic purple. On the lowest
seed, ``clk_tx`` rose from 123.30 to 143.93 MHz and the RX clocks from 134.43 to 150.58 MHz against run 21be166,
with the registered TX word load and counter input in the same run (runs/full-98b4309).
