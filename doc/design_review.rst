Design review
=============

The plan was reviewed before any design work by working concrete cases through it. Each row below is a fault that
was shown with a failing case, together with the fix that went into the plan and the test or run that covers it.
Rows R15 to R19 were found later by reading the plan again, and rows R20 to R23 by the line-rate testbench, the
board testbench and the trace replay. They went through the same treatment. The fix of R22 changes the plan's RX
crossing, so it was reviewed the same way, by working cases through the new handshake, and rows R24 and R25 are its
findings. The release 2 change (DSCP and ECN set-field, 72 wildcard rules) was reviewed against the release 1
specification in the same way, and rows R26 and R27 are its findings. The release 3 change (set-field by field type)
was reviewed against the release 2 specification and RTL, and rows R28 to R32 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The RX FIFO's committed pointer jumped by a whole frame at each commit, so its Gray copy changed several bits at
       once (0 to 16 flips two bits, 100 to 117 three), and a 1,536-word FIFO wraps with three bits changing. A
       sample taken mid-change lets the core read uncommitted or rolled-back words as a frame.
     - critical
     - RX FIFO of 2,048 words (8 KB, four EBRs). Every multi-bit crossing is a one-step Gray code or a handshake.
       The RX commit first crossed as a Gray copy stepping one word at a time and now crosses whole under a
       handshake (R22).
     - ``tb/run.sh top``, every case, with ``ofp_sync`` taking the old or new value of each changing bit at random.
       ``tb/run.sh stress``, case ``rx_wrap`` (frame lengths chosen to cross the wrap on every port).
       ``tb/run.sh units``, RX FIFO bench. ``make model``, RX crossing model and its copies. Crossing list and
       routed delays in the clock domain crossing notes, checked on the release seed by ``flow/cdc_delays.py``.
   * - R2
     - Header staging of 72 bits per cycle needs 7 to 8 cycles for a 64-byte frame against 8.4 available (95 %), and
       15 cycles for a 128-byte header against 14.8 at 128-byte line rate.
     - high
     - Staging 144 bits wide in four EBRs: 4 cycles for a 64-byte frame, 8 for a 128-byte header. The rate table
       gained a 128-byte row.
     - ``make rates``: 100,000 frames on four ports at 64 bytes through two tables, 128 bytes, and 256 bytes
       through four tables, with the trace on (runs/rates).
   * - R3
     - The host overwrites a valid exact slot at cycle w. A packet that read the old key at w-2 hits and reads the
       new instruction at w+4 (wrong port or goto), and its count lands on the new flow. About 18 % of evictions of a
       line-rate flow catch a packet. Slot-indexed counters lose counts on a cuckoo move.
     - high
     - A write into a free slot is one cycle. A write into a valid slot with another key clears valid, waits until
       every packet that may have read the old entry has retired, then writes key, instruction and valid together.
       The instruction carries a 10-bit counter index, so moves keep their counters.
     - ``tb/run.sh exact`` (colliding keys written into valid slots under traffic), cases ``replace_exact`` and
       ``cuckoo_move``, ``make model`` (``table_write``, ``tw_no_drain``), ``tb/run.sh core`` (case ``replace``:
       every write offset and both phases, no old-key packet takes the new instruction).
   * - R4
     - A TCAM rule write sweeps 512 words over about 1,030 cycles. Mid-sweep a key can match a mix of old and new
       rule, while the ASIC macro shows the new rule after a few cycles, so about 120 packets at line rate differ
       between the builds.
     - critical
     - The new rule takes effect in the cycle after the write in both builds. The mapped build masks the rule's RAM
       bit during the sweep and a 146-bit ternary compare of the new value stands in. Rule writes are paced by
       ``RULE_WRITE_INTERVAL`` in the shared core.
     - ``tb/run.sh tcam`` (random overlapping rules, writes racing searches), ``tb/run.sh exact``, case
       ``replace_rule``, ``make model`` (``tw_early_unmask``, ``tw_short_interval``), ``tb/run.sh core`` (case
       ``rule``, including writes at 1,087 and 1,088 cycles).
   * - R5
     - The counter read-modify-write forwarded only to the next update, with a read latency of 2 to 3 divided
       cycles. Two updates of one entry 4 core cycles apart lose an increment, a host clear 2 cycles after an update
       is overwritten by old+1, and a 48-bit counter read as two words tears at a carry.
     - high
     - Every update still in the pipeline is forwarded to a later one of the same entry. Reads and clears are
       operations in the same pipeline, and a read takes a snapshot of the whole entry.
     - ``make model`` (``counter_pipeline`` and its four mutants). ``tb/run.sh core`` (case ``counters``: same-entry
       updates 2 and 4 cycles apart, table 0 and 1 back to back, clears 0 to 8 cycles after an update, a
       carry-crossing read).
   * - R6
     - A core soft reset cleared the core-side RX read pointer while a link-down port kept its commit, so the lane
       read old words as frames. A core reset mid-egress moved the TX write pointer, and stale words left with a
       fresh FCS.
     - critical
     - A one-sided reset never clears a crossing FIFO's pointers. That side drops its uncommitted frame, returns to
       its last commit and waits for the other side. The TX FIFO is store-and-forward, 4 KB in two EBRs.
     - Case ``tb_reset`` (core reset in mid-traffic), ``tb/run.sh exact`` (resets with an access in the first cycle
       after). ``tb/run.sh stress``, cases ``reset_each``, ``reset_board``, ``reset_tx`` and ``sdram_power_up``:
       each domain alone with one port link-down and another mid-transmit and an access in the first cycle after.
       The USB domain: case ``tb_usb_cut``.
   * - R7
     - USB ``CLKOUT`` stops with 600 of 1,000 bytes of a packet-out received. After reconnect the deframer takes the
       next register write and packet-out as the tail, sends a mixed frame with a valid FCS and then decodes data
       as commands.
     - critical
     - Messages carry a sync byte, a length and a CRC, and a bad or cut message is dropped and counted. A USB reset
       drops the partial message. Outstanding reads get an abort, and a soft reset is acknowledged before it is
       asserted.
     - Case ``tb_usb_cut`` through the USB pins (``CLKOUT`` stopped mid-packet-out and mid-read, a register access
       in the first cycle after). ``tb/run.sh units``, host bridge cases ``cut_packet_out``, ``cut_read`` and
       ``cut_outbound``.
   * - R8
     - PAUSE headroom of 3.3 KB against 3.4 KB free above XOFF in a 6 KB FIFO left 55 bytes, before 100 m of cable
       (125 bytes) and PHY latency.
     - medium
     - 8 KB RX FIFO, XOFF at 4 KB, XON at 2 KB. The need is 3.6 KB with cable and PHY latency marked as assumed. Our
       own PAUSE is sent while a received PAUSE holds us.
     - ``tb/run.sh stress``, case ``pause_headroom``: 1,534-byte frames with the core held off for 150 us, no drop
       behind a compliant partner.
   * - R9
     - A table-3 entry with goto 3 loops for ever. In-order retire backs up all 8 contexts, every lane is held off
       and every port stays in XOFF.
     - high
     - The table writer refuses a goto that is not higher at commit. The loop ends such a chain with a counted drop.
       The reference model does both.
     - Case ``goto_refused``, model test ``test_loop_drops_a_goto_that_is_not_higher``, ``tb/run.sh core`` (case
       ``goto``: same table, lower table and from table 3 refused with their error).
   * - R10
     - The trace held only ingress offers and table commits. A received PAUSE fills a TX FIFO and drops frames at
       enqueue in hardware, while a replay in simulation drops nothing. Host stalls and link changes do the same.
     - medium
     - Records also cover the boundary events that change the core's behaviour, each with its cycle and a sequence
       number, and an overflow leaves a gap record. The specification states what a trace reproduces and its cost
       against 280 MB/s.
     - ``make replay``: a core-level capture drives both builds of the core and reproduces every record, stamps
       included, and so does the board-level capture of ``tb/stress`` (runs/replay).
   * - R11
     - A VLAN pop and an MPLS pop shrink a 64-byte frame to 56 bytes, and two pushes grow a 1,538-byte frame to
       1,546. The former 1,536-byte receive limit refused legal 1,538-byte frames.
     - medium
     - Egress pads to 64 bytes. Receive accepts 64 to 1,538 bytes, egress sends up to 1,546, and the buffers are
       sized for it.
     - Cases ``vlan_mpls_min``, ``vlan_mpls_max`` and ``short_frames``.
   * - R12
     - A link that returns at 100 Mb/s has a live RXC but no matching TXC, so the port is silently dead.
     - medium
     - Ports run at 1000 Mb/s only, and any other in-band speed counts as link down.
     - ``tb/run.sh stress``, case ``link_speed``: the PHY model reports 100 Mb/s, the port shows link down, and it
       rejoins at 1000 Mb/s.
   * - R13
     - An asynchronous reset cannot load the RX write pointer from the committed pointer while the RX clock is
       stopped.
     - medium
     - The load is clocked, in every cycle of the RX reset after RXC returns and before the reset is released.
     - Case ``tb_link``, ``tb/run.sh stress``, case ``link_loss`` (RXC stopped mid-frame on each port at line
       rate).
   * - R14
     - TTL behaviour at 0 and 1, and which TTL is decremented with MPLS present, was not stated.
     - low
     - The specification fixes which TTL each action decrements, and expiry is a counted drop.
     - Case ``ttl``, model test ``test_ttl_expiry_and_decrement``.
   * - R15
     - A reset asserted asynchronously lands at an arbitrary point of a clock cycle. A FIFO pointer can capture half
       an increment, and an EBR write enable can be cut mid-cycle, which corrupts a committed frame or a counter that
       must survive the reset.
     - high
     - Reset assertion is synchronized to each domain's clock like its release, and the registers of FIFO pointers
       and RAM write ports use synchronous resets.
     - Cases ``tb_reset`` and ``tb_link``, ``tb/run.sh exact``. ``make check-resets`` fails on any asynchronously
       set or reset flop or latch in the mapped design.
   * - R16
     - A wildcard rule is replaced at cycle w. A packet whose search at w saw the old rule reads the rule's
       instruction 7 cycles later, when the new instruction is already written, so it leaves by the new rule's
       actions and goto.
     - high
     - The rule's instruction is written exactly the search-to-instruction-read distance (7 cycles) after the TCAM
       write, so each search pairs with the instruction of the rule it saw.
     - ``make model`` (``tw_rule_instr_early``, ``tw_rule_instr_late``), ``tb/run.sh exact``, case
       ``replace_rule``, ``tb/run.sh core`` (case ``rule``: TCP packets at every offset from the write, both phases).
   * - R17
     - Changing only the instruction of a live exact flow went through clear, drain and write, so every packet of
       the flow in that window missed and was dropped or sent to the table-miss rule.
     - medium
     - A write with the same key into a valid slot replaces the instruction word in place, in one cycle, and valid
       stays set.
     - ``make model`` (``tw_no_in_place``), case ``replace_instruction``, model test
       ``test_instruction_race_gives_either``, ``tb/run.sh core`` (case ``in_place``: no packet misses).
   * - R18
     - A PHY reports link down in its in-band status. The in-band decoder sat inside the RX link reset, so once held
       in reset it could never see the link come back, and the port stayed down for good.
     - high
     - The decoder sits outside the link reset and is reset only with the RX clock reset, when RXC is lost.
     - Case ``tb_link`` (in-band link down and back on one port under traffic). ``tb/run.sh stress``, case
       ``link_loss``: in-band link down with RXC running on each port in turn at line rate.
   * - R19
     - Separate egress-stall records, one per stalled cycle or per stall, overload the SDRAM at line rate behind a
       received PAUSE, on top of 190 MB/s of packet records.
     - medium
     - An egress lane starts a frame only when the TX FIFO has room for all of it, and the packet record carries
       the frame's egress start cycle. No stall record is written.
     - SDRAM budget in the specification. ``make replay``, board-level capture of four ports at line rate behind
       the partners' PAUSE: no record lost, 153.2 MB/s written (runs/replay). Its replay fails (R22).
   * - R20
     - RXC stops and returns. For the four or five RXC edges before the clock reset arrives, the receiver runs on
       its old state, and a stale frame whose FCS passes by chance is committed and crosses to the core.
     - high
     - An RX commit becomes final five RXC cycles after it is made, and only final commits cross. The clock reset
       undoes every commit that is not final, with its counter events, and counts the frame in RX_LINK_DROPS.
     - ``tb/run.sh stress``, case ``stale_commit`` (RXC stopped right after a frame's last FCS byte).
   * - R21
     - A TX reset alone restarted the RX clock monitors on ``clk_tx``, so every port showed link down for about
       1 us, lost the frame being received and discarded the frames waiting in its TX FIFO.
     - medium
     - The RX clock monitors and the TX-side link state restart only with the board reset.
     - ``tb/run.sh stress``, case ``reset_tx``.
   * - R22
     - The RX FIFO offered each word to the core as its crossing copy covered it, one every 24 ns, so every frame
       reached its lane with gaps that no record gives, and a board-level trace could not be replayed. A core side
       that waited for a frame boundary of the copy held full-size frames up to 9 us and sent PAUSE at line rate.
     - medium
     - The final commit crosses whole, as a pointer held under a two-phase toggle handshake. The pointer is always a
       frame boundary, so frames reach the lane whole, at most 150 ns after the commit is final.
     - ``make replay``, board-level capture: 8,118 of 8,118 records replayed on both builds (runs/replay). Case
       ``tb_basic`` through the pins with seeds 1 and 4 to 6: no PAUSE. ``tb/run.sh units``, RX FIFO bench.
   * - R23
     - The reset synchronizers configured deasserted, so each domain ran from its power-up state until its reset
       arrived. The SDRAM controller issued PRECHARGE and REFRESH inside its 200 us wait, and the USB strobes were
       low for four ``CLKOUT`` edges.
     - medium
     - Each reset flop holds "released" and configures to zero, so every reset is asserted from configuration. The
       USB strobe registers configure high.
     - Every board case drives the SDRAM model from power-up (``tb/run.sh top``), ``tb/run.sh stress``, case
       ``sdram_power_up``, and the chip model's strobe checks.
   * - R24
     - A link reset with RXC running takes hold in the clock in which the receiver hands over a frame's last word
       and commit, registered before the reset. The in-band decoder can do this when a frame interrupts a run of
       link-down status bytes, so the first idle byte after it completes the run. The FIFO rolled the frame back,
       while its good-frame event went on to the counters, so a whole, checked frame was lost and counted as
       received.
     - low
     - A commit in the first clock of a link reset is kept, with its counter event. A clock reset still undoes it
       when it is stale.
     - ``tb/run.sh units``, RX FIFO bench, link reset in the clock of a commit.
   * - R25
     - The handshake's round trip was given as 112 ns, which holds only without routing. With both toggles at their
       routed bounds it is 140 ns, and the latency to the core was understated.
     - low
     - The specification gives 140 ns with the bounds, and shows that commits of legal frames are at least 576 ns
       apart, so a commit never waits for the handshake.
     - ``tb/run.sh units``, RX FIFO bench, latency from final commit to first word. ``flow/cdc_delays.py`` holds
       both toggles and the pointer to their bounds.
   * - R26
     - The counter block sized its rule counter array at the next power of two of the rule count. With 72 rules that
       is 128 words of 120 bits, 240 DPR16X4 against 120 in release 1, and words 72 to 127 can never be read or
       written. The counters unit would grow by about 30%, against the limit of a tenth.
     - serious
     - The array holds exactly 72 words. Had the per-unit synthesis shown a growth of 10% or more, the rule counters
       would have moved into block RAM.
     - ``make unit-stats``, cells per unit of release 1.1 and release 2 (runs/release-2.0/units.md): the counters
       unit with the rule counters split takes 2,147 LUT positions against 2,567 and 30 EBRs against 28.
       ``tb/run.sh top``, case ``tb_rules72`` on both builds: rule 71 updated, read and cleared, rule 72 refused.
       ``tb/run.sh core``, case ``rule_counters`` on both builds: rules 6 and 71 updated 2 and 4 cycles apart,
       cleared, carried and cut by core resets, each entry read whole from its two memories.
   * - R27
     - Push MPLS, set IP_SRC and the IPv4 TTL decrement on an untagged frame take all four descriptor patches
       (EtherType, two address words, TTL). A set DSCP needs a fifth, because the TOS byte shares a word with none of
       them, which would grow the descriptor from three rows of 144 bits to four. The plan's recheck looked only at
       the packet buffer's read port and missed the queue loader and the lane turnaround, where a 64-byte frame has
       3.6 cycles of slack.
     - minor
     - The TOS edit is a compact field (valid, byte and halfword), and the descriptor stays at three rows because the
       frame's cells and last input and output words are derived from the lengths in the lane's preparation cycle.
       The specification derives the worst edit set and shows that the descriptor carries it.
     - ``tb/run.sh top``, case ``tb_tos_headers`` on both builds: the worst edit set on UDP and TCP frames. Case
       ``tb_tos_mixed`` on both builds: the specification's worst edit set on a frame with a tag and two labels.
       ``make rates``: four ports of 64-byte frames through two tables with the TTL, DSCP and ECN edits on every frame
       (runs/rates).
   * - R28
     - Four ports of 64-byte frames, each a label swap on a two-label stack (pop, push and MPLS TTL decrement) or a
       pop and a push of two VLAN tags. Retire read buffer word 1 for the second label's TTL or the inner tag's PCP,
       and such a decision took at least 9 cycles (IDLE, PLAN, READ, three WAIT, EXEC, SUM, FOLD), so retire carried
       at most 5.56 Mpps against 5.95. The contexts filled and the ports sent PAUSE. The fault dated from release 1,
       and no rate run had tags or labels.
     - serious
     - The parser puts the inner tag's PCP and the second label's TTL into the packet's metadata, and retire never
       reads the buffer. The specification derives 5 cycles per decision, 6 when a held-off drop ends while the next
       decision waits, against 8.4.
     - ``ofp_retire`` asserts at most 8 cycles of its own per decision in every testbench that runs the core, seen
       to fail on a planted 9-cycle decision. ``tb/run.sh top``, case ``tb_setfield_headers`` on both builds: label
       swaps and two-tag pops with push. ``make rates``, cases ``rate64_swap`` and ``rate64_tags`` (runs/rates).
   * - R29
     - The packet record had 4 spare bits. Replacing the set-field bit and 4-bit type by ten valid bits frees 5 and
       needs 10, so the record was one bit short, and the pending store grew from 142 to 147 bits, over its 144-bit
       EBRs.
     - serious
     - The ingress wait count gives up its top bit (23 bits, modulo 2^23). The pending store keeps 143 bits in its
       four EBRs, and the last table and table-miss flag move into the LUT RAM beside the path bits.
     - ``tb/run.sh top``, cases ``tb_setfield_rewrite``, ``tb_setfield_headers`` and ``tb_setfield_chain`` on both
       builds, each record file through ``model/check_trace.py``, with all ten valid bits set in the worst descriptor
       frames. ``make replay``, port 2's profile sets all ten types.
   * - R30
     - Nine profile staging words from 0x230 reach 0x250, but COMMIT is at 0x244 and COMMIT_STATUS at 0x248. Writing
       staging word 5 would have issued a commit with an undefined op.
     - serious
     - Staging words 5 to 8 are at 0x24C to 0x258, after COMMIT_STATUS.
     - ``tb/run.sh core``, case ``staging`` on both builds: the nine words written and read back, the accepted count
       unchanged until COMMIT, and the profile applied by a lookup. Two planted decode faults fail it.
   * - R31
     - The plan's 64-byte rate run used the router rewrite, which has two IPv4 checksum terms and no L4 update or
       address placement. The 12-term sums and the field placement were never run where retire and the lanes are
       tightest, and all ten set-fields need no push, so a 64-byte tagged and labelled UDP frame can carry them at
       line rate.
     - serious
     - The 64-byte rate run carries all ten set-fields, both TTL decrements, DSCP and ECN on tagged and labelled UDP
       frames, beside the R28 action sets.
     - ``make rates``, case ``rate64_fields`` at 100,000 frames per port (runs/rates). A 4,000-frame version runs in
       ``tb/run.sh stress``.
   * - R32
     - The plan counted 167 EBRs and left out a fifth pending-store EBR.
     - minor
     - The pending store needs no fifth EBR. The memory plan is 170, and the image takes 168, because release 2.0's
       synthesis kept only three of the profile memory's four EBRs (bits 90 to 143 were never read) and release 3
       reads all eight.
     - ``make unit-stats``, cells per unit of release 2.0 and release 3 (runs/release-3.0/units.md).
