Flow counters
=============

``ofp_stats`` keeps a packet count, a byte count and a last-hit time for every exact entry of the four tables and for
every wildcard rule. An entry is 120 bits: 40 bits of packets, 48 bits of bytes and 32 bits of last hit, which is core
cycle [41:10] when the update was offered. Each table's 1,024 entries sit in one ``ofp_sram_1r1w`` of 1K x 120,
which is seven EBRs in 1K x 18 mode, 28 EBRs for the four tables. The 72 rule counters are split in two memories.
Their packets and last hit (72 bits) sit in an ``ofp_sram_1r1w`` of 72 x 72, two EBRs in 512 x 36 mode, and their
byte counts in 72 words of distributed RAM. The block therefore holds 30 EBRs.

Every counter change is a read-modify-write in one pipeline. Updates from the loop, host snapshots and host clears
are all operations of that pipeline, so their order on one entry is the order in which they enter it.

Clocking
--------

The counter logic runs on the divided clock from ``ofp_clock_div2``. In the ASIC build that is ``clk_core`` gated to
every second edge, and in the mapped build it is ``clk_core`` with a clock enable. The core-clock side of the block
holds the register interface and a hand-off stage.

The counter SRAMs are clocked by ``clk_core`` and are read and written only in phase-1 cycles. We keep them on the
core clock because the wrapper's latency is counted in its own clock cycles, and a wrapper on the enable-gated clock
of the mapped build would return data one divided cycle earlier than the same wrapper on the divided clock of the
ASIC build. With phase-1 accesses, read data arrives one divided cycle after the read in both builds and changes only
at the end of phase-0 cycles.

The rule byte RAM is shared core code on the divided clock. It is read into a register at the edge that ends the
phase-1 cycle after hand-off, the same edge at which the SRAMs take their read address, and written at the edge that
ends a phase-1 cycle, as the SRAMs are. Both halves of a rule counter are therefore read and written together.

The divided domain leaves reset at the end of the first phase-0 cycle after ``rst_n`` rises (``rst_n`` AND its
registered copy), so its reset also changes only at edges that the divided clock does not use.

Hand-off
--------

The loop offers at most one update every second cycle, on either phase, and is never held off. The hand-off register
feeds the divided domain and changes only at the end of phase-0 cycles.

- An update offered in a phase-0 cycle t enters the hand-off register at the end of t.
- An update offered in a phase-1 cycle t waits in a side register and enters at the end of t+1.
- A host operation enters at the end of the first phase-0 cycle p after its COUNT_SELECT write in which no update is
  offered and the side register is empty, that is with no update offered in p or p-1.

Updates therefore always have the slot, and a host operation waits for one that they leave free.

Pipeline
--------

Times are core cycles. The hand-off cycle h is t for an update offered in phase-0 cycle t, t+1 for an update offered
in phase-1 cycle t, and p for a host operation.

============  ====================================================================================
Cycle         Step
============  ====================================================================================
h+1           hand-off register valid, SRAM or rule RAM read at the end of the cycle
h+2, h+3      stage 1, read data arrives in h+3 and is registered at its end
h+4, h+5      stage 2, forwarding, modify, snapshot taken, write at the end of h+5
h+6, h+7      snapshot valid, COUNT_STATUS.done set at the end of h+6
============  ====================================================================================

An update is in the SRAM at the end of t+5 (phase-0 offer) or t+6 (phase-1 offer). A host operation's snapshot can be
read from cycle p+7. The pipeline is three divided cycles from hand-off to write (L = 3), so at most two older
operations are in flight when an operation reads its entry.

- The operation one divided cycle ahead writes after this one's read. Stage 2 compares entries and takes that
  operation's result instead of the read data.
- The operation two divided cycles ahead writes at the same edge as this one's read. The SRAM wrappers and the rule
  byte RAM all return the written data for a read meeting a write, so the read data is already current.

Operations further ahead have written before the read. Every older operation is thus seen, whatever the spacing.

Ordering on one entry
---------------------

Operations on one entry take effect in hand-off order, each on the result of all earlier ones.

- An update is counted in a snapshot if it was offered in cycle p-2 or earlier. An update offered in p+1 or later
  is not counted. No update can be offered in p-1 or p, because the host operation would not have taken that slot.
- A clear is the snapshot followed by zeroing in the same operation. Updates that enter after it count from zero, and
  updates before it are in the snapshot, so no count is lost or counted twice.
- A read without clear writes the entry back unchanged.
- The snapshot holds all three fields of one entry at one point of this order, so a carry never tears between the
  LO and HI words of a register pair.

Host registers
--------------

=====================  ======  ===  ===========================================================================
Register               Offset  R/W  Behaviour
=====================  ======  ===  ===========================================================================
COUNT_SELECT           0x0300  RW   write starts an operation, read returns the last accepted value
COUNT_STATUS           0x0304  R    done [0], cleared by an accepted COUNT_SELECT write
COUNT_PKT_LO, _HI      0x0308  R    snapshot packets [31:0] and [39:32]
COUNT_BYTE_LO, _HI     0x0310  R    snapshot bytes [31:0] and [47:32]
COUNT_LAST_HIT         0x0318  R    snapshot last hit
=====================  ======  ===  ===========================================================================

Every request is acknowledged in the next cycle. ``reg_error`` is set, and nothing else happens, for:

- a COUNT_SELECT write while an earlier operation has not finished (done low after an accepted select)
- a COUNT_SELECT write with wildcard [16] set and an index of ``NUM_RULES`` or more
- a write to any other offset, and a read of an offset not in the table

For a wildcard select the table field is ignored.

Reset
-----

Reset does not touch the counter memories. They are zero after configuration and keep their values through a core
reset. Operations still in the pipeline when ``rst_n`` falls are dropped, except an update whose write cycle is the
first reset cycle. An update offered in the five cycles before the first reset cycle can therefore be lost. After
reset COUNT_STATUS reads 0 and the snapshot registers read zero. The host clears a counter with a COUNT_SELECT write
that has clear [20] set, one entry per operation, so clearing everything takes 4,168 operations (4 x 1,024 flow
entries and 72 rules).

The divided clock passes every edge while ``rst_n`` is low, so the rule byte RAM writes only when ``phase`` is high,
as the SRAMs do. Without that gate a first reset cycle in phase 0 would write the bytes of a rule update whose
packets and last hit are dropped.

Limits
------

The divided clock gives one operation per two core cycles, which equals the loop's maximum update rate, so a host
operation waits while the loop offers updates. The wait is bounded by the loop itself. A context issues its next
lookup no sooner than 18 cycles (nine issue slots) after its last, so the eight contexts issue at most eight lookups
in any nine consecutive slots. Each update follows its lookup at a fixed distance and takes one phase-0 cycle, so at
least one of any nine consecutive phase-0 cycles is free. A host operation is therefore handed off no later than
the 18th cycle after its COUNT_SELECT write.

``ofp_stats`` asserts this bound in simulation (``HOST_WAIT_LIMIT``), and every testbench that builds the core runs
the assertion. The longest waits seen were 14 cycles from the write to the hand-off in the core testbench's
saturated snapshots and 10 cycles in the exactness run (seed 1). A limit of 8 made the assertion fire in the
saturated snapshots. The bound is not proved formally.

Resources and timing
--------------------

The block was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed out of context with
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --freq 67`` on seeds 1 to 3.

=================  =====  =====  =====  ===========  ===================
Release            LUT    FF     EBR    LUT RAM      Fmax (MHz)
=================  =====  =====  =====  ===========  ===================
1.1, 64 rules      2,530  1,755  28     120 DPR16X4  120.5, 117.7, 124.3
2, 72 rules        2,085  1,829  30     60 DPR16X4   125.6, 134.3, 122.7
=================  =====  =====  =====  ===========  ===================

LUT is nextpnr's TRELLIS_COMB count, which includes the LUTs used as RAM. The divided-domain paths have two core
cycles in the mapped build but are timed as single-cycle paths, so the figure is conservative.

The rule counters are split because each unit may grow by less than a tenth over release 1.1, whose counters unit had
2,567 LUT positions and 28 EBRs in the per-unit synthesis of the board. The whole 120-bit entry in distributed RAM
took 2,873 LUT positions (+11.9%), and in block RAM four more EBRs (+14%). Two EBRs in 512 x 36 mode hold 72 bits a
word, so 48 bits of each rule counter must stay in distributed RAM, which takes 60 DPR16X4 (360 LUT positions) for 72
words. The split unit has 2,147 LUT positions (-16.4%) and 30 EBRs (+7.1%) in that synthesis.
