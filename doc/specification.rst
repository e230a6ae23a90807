Specification
=============

The image holds one OpenFlow match-action slice of the switch ASIC on an LFE5U-85F, with four gigabit RGMII ports,
a USB FIFO bridge to the host and a trace store in SDR SDRAM. The slice (``ofp_core``) runs on ``clk_core`` at
50 MHz and is written once for two builds. The ASIC build uses behavioral SRAM and TCAM macros, real clock gates and
the divided statistics clock. The mapped build uses block RAM wrappers, a TCAM made of RAM slices and clock enables.
Everything else is the same source. The ordering rules below live in that shared source and not in a wrapper.

This note describes the design as built, unit by unit, and derives its sizes and margins. The ports, registers,
host messages, trace records and the outcome of requests that meet on one resource are in the interface notes. We
read the RTL in ``rtl/core`` and ``rtl/board`` for the timelines given here.

================================================  ===========  ==========================================
Unit                                              State        Where
================================================  ===========  ==========================================
Ingress lanes, buffer writer, staging, parser     built        ``ofp_ingress``
Table-chain loop, exact tables, table writer      built        ``ofp_chain``
Wildcard search in the TCAM wrapper               built        ``ofp_tcam``, both builds
Retire, action execution, queues, egress lanes    built        ``ofp_egress``
Flow counters on the divided clock                built        ``ofp_stats``
RGMII ports, MACs and speed bridges               built        ``ofp_port``
Host FIFO bridge and register master              built        ``ofp_host_bridge``
Board registers, port counters, MDIO master       built        ``ofp_board_regs``, ``ofp_mdio``
Trace record writer                               built        ``ofp_trace``
SDR SDRAM controller and trace store              built        ``ofp_trace_store``, ``ofp_sdram``
================================================  ===========  ==========================================

Frames
------

Frame lengths are given with the FCS on the wire and without it in the core.

===============================  ===========  ================  =========================================
Frame                            On the wire  In the core       Reason
===============================  ===========  ================  =========================================
shortest received                64 bytes     60 bytes          Ethernet minimum
longest received                 1,538 bytes  1,534 bytes       two tags, three labels, 1,500-byte payload
longest sent, after edits        1,546 bytes  1,542 bytes       two pushes add 8 bytes
shortest sent, after edits       64 bytes     60 bytes          pops are padded with zero bytes
===============================  ===========  ================  =========================================

The RX bridge drops frames outside 64 to 1,538 bytes and frames with a bad FCS, and counts them. The transmitter
regenerates the FCS. A frame that two pops shrink below 60 core bytes is padded with zeros to 60 by its egress lane.
The ingress lanes themselves accept 1 to 2,047 bytes and check nothing, since only the bridges feed them.

Ingress and parser
------------------

Each of the five lanes (four ports and packet-out) packs four 32-bit lane words into a 128-bit buffer word. A
round-robin writer stores one buffer word per cycle into the packet buffer, and the first eight buffer words of each
frame also go into the header staging RAM (512 x 144 bits in four EBRs, 60 slots of eight words). The parser reads
a header back at one staged word per cycle. A header takes ceil(min(length, 128) / 16) cycles. It then runs two
parse stages and an output queue that do not stall the read. ``pkt_valid`` rises N + 8 cycles after the last word of
a frame was written, where N is the number of staged words. Packets leave the unit in the order in which their last
words were written. Nothing in the core ingress drops a frame. Lanes are held off instead. The unit is described in
detail in the ingress and parser notes.

Parse rules
~~~~~~~~~~~

The parser, the reference model and this note agree on these rules.

- Destination MAC in bytes 0 to 5, source in 6 to 11, type at byte 12.
- A type of 0x8100 or 0x88A8 is a VLAN tag. The first tag is the outer one (``vlan_vid``, ``vlan_pcp``), the second
  gives ``vlan_inner_vid``. A third tag type is contradictory. ``eth_type`` is the type after the tags, at
  ``type_off`` = 12 + 4 x ``vlan_count``.
- With ``eth_type`` 0x8847 or 0x8848, labels start at ``type_off`` + 2 and end at the bottom-of-stack label, at most
  three. Three labels without bottom of stack are contradictory. The label fields of the tuple come from the top
  label. IPv4 follows the bottom label when the high nibble of the next byte is 4, and otherwise there is no L3
  header, which is not contradictory.
- With ``eth_type`` 0x0800, IPv4 starts at ``type_off`` + 2, and a version other than 4 is contradictory.
- IPv4 is contradictory when IHL is below 5, when the total length is below 4 x IHL, or when ``l3_off`` plus the
  total length exceeds the frame. ``ip_frag`` is MF or a non-zero offset, and a non-zero offset means no L4 header.
  The header checksum is not checked.
- Protocol 6 is TCP (20 bytes, data offset of at least 5), 17 is UDP (8 bytes) and 1 is ICMP (4 bytes, type in
  ``l4_src`` [7:0], code in ``l4_dst`` [7:0]). An L4 header that does not fit inside the IPv4 total length is
  contradictory. Other protocols have no L4 header.
- Absent fields are zero. ``ipv4_valid`` is set when IPv4 was parsed, behind labels too.
- A contradictory header sets ``meta.bad``. Its tuple keeps ``in_port`` alone, with every other field and every
  offset zero, however far the parse had gone. The chain gives it verdict PARSE without a lookup.

Exact tables
------------

Each of the four tables has 1,024 slots in two banks of 512 (``ofp_chain_table``). A slot holds a 144-bit key in a
PDPW16KD bank (512 x 36, four wide), a valid bit in distributed RAM outside the key RAM (16 words of 32 bits per
bank), and a 36-bit instruction in a 1K x 36 SRAM. The table is a four-way cuckoo table. Host software places each
key in one of its four candidate slots and moves keys when all four are taken. Keys of one table are unique, and at
most one candidate hits.

The key of a lookup in table t is ``key_select(profile[t], tuple) & mask[t]`` (``ofp_pkg``). The four key
profiles place the tuple fields below, and the bits marked zero are always zero. Profile 3 has ``l4_dst`` and no
``l4_src``.

Profile 0:

===========  ========================================
Key bits     Tuple field
===========  ========================================
[143:141]    ``in_port``
[140:139]    ``vlan_count``
[138:127]    ``vlan_vid``
[126:124]    ``vlan_pcp``
[123:76]     ``eth_dst``
[75:28]      ``eth_src``
[27:12]      ``eth_type``
[11:0]       zero
===========  ========================================

Profile 1:

===========  ========================================
Key bits     Tuple field
===========  ========================================
[143:141]    ``in_port``
[140:129]    ``vlan_vid``
[128:113]    ``eth_type``
[112:81]     ``ip_src``
[80:49]      ``ip_dst``
[48:41]      ``ip_proto``
[40:39]      ``l4_kind``
[38:23]      ``l4_src``
[22:7]       ``l4_dst``
[6:1]        ``ip_dscp``
[0]          ``ip_frag``
===========  ========================================

Profile 2:

===========  ========================================
Key bits     Tuple field
===========  ========================================
[143:141]    ``in_port``
[140:139]    ``mpls_count``
[138:119]    ``mpls_label``
[118:116]    ``mpls_tc``
[115]        ``mpls_bos``
[114:67]     ``eth_dst``
[66:51]      ``eth_type``
[50:19]      ``ip_dst``
[18:0]       zero
===========  ========================================

Profile 3:

===========  ========================================
Key bits     Tuple field
===========  ========================================
[143:141]    ``in_port``
[140]        ``ipv4_valid``
[139:128]    ``vlan_vid``
[127:112]    ``eth_type``
[111:80]     ``ip_dst``
[79:48]      ``ip_src``
[47:40]      ``ip_proto``
[39:34]      ``ip_dscp``
[33:32]      ``ip_ecn``
[31:16]      ``l4_dst``
[15:0]       zero
===========  ========================================

The tuple is 302 bits. The packet record's digest takes it zero-padded to 320 bits, as below, and slice k is
bits [32 k + 31 : 32 k].

===========  ==================================================
Bits         Field
===========  ==================================================
[319:302]    zero
[301:299]    ``in_port``
[298:251]    ``eth_dst``
[250:203]    ``eth_src``
[202:201]    ``vlan_count``
[200:189]    ``vlan_vid``, outer tag
[188:186]    ``vlan_pcp``, outer tag
[185:174]    ``vlan_inner_vid``
[173:158]    ``eth_type``, after the tags
[157:156]    ``mpls_count``
[155:136]    ``mpls_label``, top label
[135:133]    ``mpls_tc``, top label
[132]        ``mpls_bos``, top label
[131:124]    ``mpls_ttl``, top label
[123]        ``ipv4_valid``
[122:117]    ``ip_dscp``
[116:115]    ``ip_ecn``
[114:107]    ``ip_ttl``
[106:99]     ``ip_proto``
[98:67]      ``ip_src``
[66:35]      ``ip_dst``
[34]         ``ip_frag``, MF or a non-zero offset
[33:32]      ``l4_kind``, 0 none, 1 TCP, 2 UDP, 3 ICMP
[31:16]      ``l4_src``, ICMP type in [7:0]
[15:0]       ``l4_dst``, ICMP code in [7:0]
===========  ==================================================

A lookup's candidates come from four H3 hashes of 9 bits. Hashes 0 and 1 index bank 0 (slot = hash), and hashes 2
and 3 index bank 1 (slot = 512 + hash). Bit i of the key, when set, XORs row i of matrix h into hash h.

The matrices are generated by ``model/gen_hash.py``, which writes ``rtl/core/ofp_hash_pkg.sv`` and serves the
reference model and host software. Row i of matrix h is the top 9 bits of output 144 h + i + 1 of a 64-bit xorshift
generator (shifts 13, 7 and 17) started from the seed 0x5A0FF00DC0DE2026 (output n is the state after n steps from
the seed). The package is regenerated rather than edited, and a model test checks that its rows match the
generator.

Wildcard rules
--------------

The 72 wildcard rules are shared by all four tables and tagged by table. A search key is the 146-bit
``{table, key}``. The lowest matching rule index wins, so rules 64 to 71, which release 2 added, are the lowest
priorities. A rule with no care bit in its 144-bit key part is a table-miss entry, and a packet-in frame whose last
hit was one carries reason 0. The rule number is 7 bits wherever it appears.

The mapped TCAM has 17 slices. Slice s is addressed by key bits [9s+8:9s] (the top slice padded with zeros) and holds
512 words of 72 bits in two EBRs, one bit per rule, so the 72 rules use every column. A search is one read of all
34 EBRs, an AND of the 17 words with the 72-bit rule valid vector, and a 72-to-7 priority encode in nine groups of
eight, registered at T+5. A match comes ``TCAM_LATENCY`` (5) cycles after the search in both builds.

A rule write rewrites its bit in all 512 words of all 17 slices by read-modify-write. Sweep reads go out only in
cycles with ``issue_phase`` low, one word every two cycles, and each write-back follows its read by two cycles, which
keeps a search and a sweep write of the same word apart. The sweep takes 1,024 cycles plus the two-cycle
write-back. While it runs, the rule's RAM bit is masked and a 146-bit ternary compare against the new
value and care mask stands in for it. The mask is lifted in the same cycle as the last write-back, and a search in
the next issue cycle reads the finished column. A search in the cycle after ``write_valid`` therefore sees the new
rule in both builds, and a search in the same cycle sees the old one. A delete only clears the rule's valid bit.

The table writer accepts rule writes and deletes ``RULE_WRITE_INTERVAL`` (1,088) cycles apart. That leaves 62 cycles
beyond the sweep. The same interval is used in both builds, and the ASIC macro's early ``write_ready`` is ignored.

Table-chain loop
----------------

The loop holds eight packet contexts in a ring in arrival order. A lookup takes one issue slot of two cycles. The
writer's slot probe takes the issue slot first, then the oldest waiting context. The step registers advance at
the end of a cycle with ``phase`` low, and the TCAM search falls in a cycle with ``phase`` high. The timeline of one
lookup, with T the search cycle, is:

==========  ==========================================================================================
Cycle       Step
==========  ==========================================================================================
T-3         issue select
T-2         key select by the table's profile and mask
T-1         four H3 hashes, bank read addresses registered
T           TCAM search, key and valid bit of candidates 0 and 2
T+1         key and valid bit of candidates 1 and 3
T+3, T+4    144-bit compares in nine 16-bit chunks, one cycle each for the two candidate pairs
T+5         four candidate hits and the TCAM match registered (the writer's probe result)
T+6         exact hit over wildcard hit, instruction address registered
T+7         exact instruction read (SRAM), rule instruction word read (distributed RAM)
T+10        instruction registered
T+11        action profile read
T+12        counter update offered to the statistics block
T+14        action merge, next table or end of chain
T+15        earliest retire, or the issue select of the next table's lookup
==========  ==========================================================================================

A table step therefore takes 18 cycles, and a packet with n lookups holds its context for about 18 n + 3 cycles
from arrival to retire. Decisions retire in arrival order at the head of the ring.

A read of an exact table in cycle X sees a write of the same cycle. The key banks and the instruction SRAMs take
their read address at the end of cycle X and pass a write of the same word through. The valid bits sit in
distributed RAM and are sampled at the end of cycle X + 1, before a write in that cycle lands, which gives the same
result.

- The chain starts at table 0 with an empty action set.
- Neither an exact nor a wildcard hit gives verdict MISS, even if the set already holds an output.
- The instruction's clear-actions empties the set, then write-actions merges its action profile
  (``merge_actions`` in ``ofp_pkg``).
- A goto continues at ``goto_table``, which must be higher than the current table. The table writer refuses any other
  goto at commit with ``COMMIT_ERR_GOTO``, and the loop ends such a chain with verdict GOTO, a counted drop, should
  one be met. A chain therefore has at most four lookups.
- A packet-out frame with ``out_port`` 0 to 3 skips the lookup and gets an action set with output to that port. It
  counts nothing.

Each lookup counts a lookup for its table. A hit also counts a match and offers one flow counter update: the
instruction's counter index for an exact hit, the rule number for a wildcard hit. The update adds one packet and
the frame length in core bytes, and sets the last hit to ``cycle[41:10]``.

Instructions and action profiles
--------------------------------

An instruction word (36 bits) holds goto valid, goto table, clear-actions, write-actions, a 9-bit profile index, a
10-bit counter index and 12 spare bits. The counter index lets a cuckoo move keep its counters. Exact instructions sit
in 1K x 36 per table, and the 72 rule instructions in distributed RAM beside a table-miss flag. The 512 action
profiles of 288 bits sit in one SRAM of eight EBRs. A profile holds any subset of the action set, 277 bits, and its
layout is in the interface notes. ``profile_actions`` in ``ofp_pkg`` takes the action set out of the profile word.

Action set
----------

The action set holds an output, the drop action, pop and push of VLAN and MPLS with the EtherType of an MPLS pop,
both TTL decrements, one slot per set-field type, and the DSCP and ECN slot. A set-field slot is a valid bit and the
value at the field's own width: ETH_DST 48, ETH_SRC 48, VLAN_VID 12, VLAN_PCP 3, MPLS_LABEL 20, MPLS_TC 3, IP_SRC
32, IP_DST 32, L4_SRC 16 and L4_DST 16, 240 bits with the valid bits. The set is executed at retire in the order of
"OpenFlow Switch Specification 1.3", section 5.10: pops, pushes and TTL decrements first, then every set-field.

- Pop VLAN removes the outer tag, if there is one.
- Pop MPLS removes the top label, if there is one. When it was the bottom of stack, the EtherType becomes
  ``pop_mpls_type``.
- Push MPLS is skipped with three labels. It inserts a label ahead of the stack and sets the EtherType to 0x8847. The
  new label has label 0, TC 0, bottom of stack only when there was no label, and its TTL is copied from the top
  label left after the pop, else from IPv4, else 64.
- Push VLAN is skipped with two tags. It inserts a tag at byte 12 with TPID 0x8100, and VID and PCP copied from the
  outer tag left after the pop, else zero.
- Decrement MPLS TTL acts on the top label after pushes and pops, and does nothing without a label.
- Decrement IPv4 TTL acts on the IPv4 header if there is one, and does nothing otherwise.
- A TTL of 0 or 1 met by either decrement gives verdict TTL, a counted drop. This takes precedence over a drop
  action and over a missing output.
- Every set-field of the set is applied. ETH_DST and ETH_SRC are bytes 0 to 5 and 6 to 11. VLAN_VID and VLAN_PCP act
  on the outer tag that the frame leaves with, a pushed one included, and MPLS_LABEL and MPLS_TC on the top label,
  a pushed one included, so both fields of one tag or label can be set together. IP_SRC and IP_DST act on the IPv4
  header and L4_SRC and L4_DST on a TCP or UDP header, wherever the parser found them, as the TOS byte is. A
  set-field for a header that the frame does not carry is a no-op: a tag or label that none is left of after the
  pops and pushes, an IPv4 header that the parser did not find, and ports without TCP or UDP. A fragment with a
  non-zero offset has no L4 header.
- Set DSCP and set ECN write the TOS byte, byte 1 of the IPv4 header, wherever the parser found that header (behind
  up to two tags and three labels, for any IHL). The new byte holds the set DSCP or the old one in [7:2] and the set
  ECN or the old one in [1:0]. Without an IPv4 header both are no-ops.
- Output to port 0 to 3 enqueues to that port, output to port 4 to the host queue. Ports 5 to 7, no output, or the
  drop action give verdict DROP.

Checksums are updated by the method of RFC 1624 (HC' = ~(~HC + ~m + m')), once per checksum, with every term of
the frame's edits joined in one sum. No checksum is recomputed over the payload.

- The IPv4 header checksum takes the TTL terms ~{TTL, protocol} and {TTL', protocol}, the TOS terms ~{0x00, TOS}
  and {0x00, TOS'}, and the two halfwords of the old and the new address of IP_SRC and of IP_DST, up to 12 terms.
  The TOS terms are added whenever set DSCP or set ECN acts, also when the byte keeps its value, and the address
  terms whenever the slot is valid, also when the address keeps its value.
- The TCP or UDP checksum takes the address terms of IP_SRC and IP_DST, which the pseudo-header covers, and the
  terms of the old and the new L4_SRC and L4_DST, up to 12 terms, each whenever its slot is valid. It ignores TTL and TOS. A received UDP checksum of
  zero means that the sender computed none, so it stays zero. An update that gives a UDP checksum of zero sends
  0xFFFF instead, as RFC 768 requires. A TCP result of zero is sent as zero.
- An ICMP checksum covers no pseudo-header and is not touched by an address change.

The edits (offsets, inserted words, new field values and checksum deltas) go into the frame's descriptor, and the
egress lane applies them while it streams the frame. A packet-in frame gets the same edits in the host lane.

Merging
~~~~~~~

Write-actions merges a profile into the set field by field (``merge_actions``), as section 5.10 requires for every
type. An output replaces the earlier output, the pop, push and decrement flags accumulate, and a pop MPLS brings its
EtherType. A set-field replaces only the slot of its own type, and DSCP and ECN each have their own slot too. If
table 0 sets VLAN_VID and table 1 then sets IP_DST, both are applied. If table 0 and table 2 both set ETH_DST, the
value of table 2 is applied. The merge is a select per slot on the added profile's valid bits, with no decode of a
field type. Clear-actions empties every slot.

Retire
~~~~~~

Retire executes one decision at a time in two stages. Stage A plans the pops and pushes, executes the action set
and sums the checksum terms. Stage B checks the queue's share and writes the three descriptor rows. Both stages
work from the decision alone. The parser puts the second tag's PCP and the second label's TTL into the packet's
metadata (``inner_pcp``, ``second_ttl``), because a push after a pop copies them, so retire never reads the buffer.

Each stage spends one cycle in each of its states, except where it waits.

=====  ======================================  ======  =====================================================
Stage  States of one decision                  Cycles  Waits
=====  ======================================  ======  =====================================================
A      IDLE (takes it), PLAN, EXEC, SUM, FOLD  5       in FOLD until stage B is idle, which hands it over
B      ADMIT, ROW1, ROW2, IDLE                 4       none, the frame is queued
B      ADMIT, DROP, IDLE                       3       in DROP while the packet buffer holds ``drop_ready`` low
=====  ======================================  ======  =====================================================

EXEC forms four sums of four terms (IP_SRC, IP_DST, the TTL and TOS terms, the ports), SUM adds three of them for
each checksum, and FOLD folds both to 16 bits, so the twelve-term sums need no stage of their own. Stage B is idle
again 4 cycles after a hand-off, and stage A is back in FOLD 5 cycles after it at the earliest, so stage B never
holds stage A by itself. A decision therefore takes 5 cycles, and retire carries 10 M decisions/s when the chain
offers them back to back. The one longer case is a drop that the packet buffer holds off until the next decision is
already waiting in FOLD. The drop's last DROP cycle then no longer overlaps stage A, and that next decision takes 6
cycles of its own. The worst case is 6 cycles per decision, against 8.4 at four ports of 64-byte frames.

``ofp_retire`` asserts in simulation that no decision takes more than 8 cycles of its own, so every testbench that
runs the core checks the bound. A decision's own cycles are counted from the cycle that takes it (``dec_valid`` and
``dec_ready``) to the cycle that hands it to stage B, both included. The cycles in which stage A waits in FOLD while
stage B is in DROP with ``drop_ready`` low are left out, and idle cycles without a decision belong to none.
``worst_decision_cycles`` holds the largest count since reset for the testbenches to report.

Egress descriptor
~~~~~~~~~~~~~~~~~

Retire writes each frame's edits as a descriptor of three rows of 144 bits into the queue unit's descriptor RAM.
Each edit is a field that the lane places by an offset it already has, so every edit has a fixed place and the
descriptor carries any legal action set.

=================================================  ======  =========================================================
Field                                              Bits    Placed at, filled by
=================================================  ======  =========================================================
``eth_dst``, ``eth_src`` with valid bits           98      input bytes 0 to 11, set-field of ETH_DST and ETH_SRC
``ip_src``, ``ip_dst`` with valid bits             66      bytes 12 to 19 of the IPv4 header, set-field of IP_SRC
                                                           and IP_DST
``l4_src``, ``l4_dst``, valid bits, ``l4_half``    40      bytes 0 to 3 of the TCP or UDP header, set-field of
                                                           L4_SRC and L4_DST
``tos``, ``tos_valid``                             9       byte 1 of the IPv4 header, set DSCP and set ECN
``ip_ttl``, ``ttl_valid``                          9       byte 8 of the IPv4 header, IPv4 TTL decrement
``l3_half``                                        5       the IPv4 offset, which places the four fields above
``etype``, ``etype_valid``, ``mpls_half``          22      the final EtherType, push MPLS or pop of the bottom label,
                                                           and the place of the label
``vlan_tci``, ``vlan_mask``, ``ins_vlan``          33      the pushed tag's TCI, or the bits of the outer tag kept
                                                           that VLAN_VID and VLAN_PCP replace
``mpls_label``, ``mpls_mask``, ``ins_mpls``        65      the pushed label, or the bits of the top label kept that
                                                           MPLS_LABEL, MPLS_TC and the MPLS TTL decrement replace
``del_vlan``, ``del_mpls``                         2       pop VLAN, pop MPLS
``ip_csum``, ``l4_csum``                           48      the joined IPv4 header update and the TCP or UDP update
``length``, ``total``                              22      the received and the edited length
``reason``, ``in_port``, ``table_id``              7       the packet-in header word
``spare``                                          6       zero
=================================================  ======  =========================================================

The fields take 426 of the 432 bits. The worst action set is all ten set-fields, set DSCP and set ECN, both TTL
decrements, and a pop and a push of each kind on a TCP frame that has two tags and two labels. It fills every field
above except the two masks, and none twice. A pushed tag or label takes its set-fields into ``vlan_tci`` or
``mpls_label``, and a tag or label already in the frame takes them through its mask, so the two users of each field
exclude each other. The
MPLS TTL decrement of a label already in the frame is the TTL byte of ``mpls_mask``. The descriptor therefore stays
at three rows. The queue loader keeps its three row reads and each lane its preparation cycle, so a 64-byte frame
still leaves a lane 3.6 cycles of slack. The fourth row address of each cell stays unused.

The tag that the frame leaves with is at input byte 12, or 16 after a pop of one of two tags, and the top label
kept is at the label offset, or four bytes later after a pop. ``l3_half`` is the IPv4 offset divided by two and
``l4_half`` the L4 offset divided by two. Both offsets are even, because the EtherType offset is 12, 16 or 20 and
each label and IHL word is four bytes. The egress lane derives the frame's cells and its last input and output words
from ``length`` and ``total`` in its preparation cycle. It writes every field value into its input word before the
edit window, as the TOS byte is written, and only the two checksum updates stay in the window. The mask and value of
each input word are formed one word ahead and registered, so the placement adds one AND-OR to the input word.

Table writes
------------

The host stages a key, mask, instruction and profile in registers and then writes COMMIT. One commit runs at a time.

- ``COMMIT_EXACT_WRITE``. The writer first probes the slot through the lookup pipeline. The probe takes an issue
  slot and reads the slot's valid bit and key like a lookup, and its result reaches the writer at T+5. A slot that is
  not one of the key's four candidates gives ``COMMIT_ERR_INDEX``, and a goto that is not higher gives
  ``COMMIT_ERR_GOTO``. Then:

  - free slot: key, instruction and valid bit are written in one cycle, at T+6 of the probe
  - valid slot with the same key: only the instruction word is replaced, at T+6, and valid stays set
  - valid slot with another key: valid is cleared at T+6, and the writer drains the loop before it writes key,
    instruction and valid in one cycle. It waits until retire has taken the decision of every context that had
    arrived before T+6, and writes two cycles after the last of those handshakes, two cycles after the clear at the
    earliest. COMMIT_STATUS.busy is high while it waits, and any commit in that time gets ``COMMIT_ERR_BUSY``.

- ``COMMIT_EXACT_DELETE`` clears the valid bit at T+6 of its probe.
- A rule write or delete with a rule number of 72 or more gets ``COMMIT_ERR_INDEX`` and changes nothing.
- ``COMMIT_RULE_WRITE`` issues the TCAM write in the second cycle after the COMMIT write. The rule's instruction word
  is written 7 cycles after the TCAM write, the distance from a search to its rule instruction read, so the first
  search that sees the new rule is also the first that reads its instruction. Rule writes and deletes closer than
  ``RULE_WRITE_INTERVAL`` get ``COMMIT_ERR_BUSY``.
- ``COMMIT_RULE_DELETE`` removes the rule for searches from the cycle after its TCAM write.
- ``COMMIT_PROFILE`` writes the 288-bit profile in one cycle.

A delete needs no drain, because the slot can only be written again through a later probe, and the probe issues
behind every packet that read the old entry. Those packets read their instruction at T+7 at the latest, before the
probe's own write at T+6 of a later issue slot. A replacement needs the drain for the up to two packets issued right
behind its probe, which read the old key before the valid bit falls.

After a core reset the writer clears the valid bits, one 32-bit word per cycle over 17 cycles. Lookups and commits
wait for that, and a COMMIT written in the first cycle after reset is answered once the clear is done.

Counters
--------

Per-flow counters are 40-bit packets, 48-bit bytes and a 32-bit last hit, 120 bits in 1K x 126 per table (seven
DP16KD at 1K x 18). The 72 rule counters hold the same fields in two memories of exactly 72 words: packets and last
hit (72 bits) in two DP16KD of 512 x 36, and bytes (48 bits) in distributed RAM. Both have the read and write cycles
of the flow counters. Release 1 kept its 64 rule counters whole in distributed RAM. At 72 words that grew the unit's
LUTs by 11.9%, and a whole entry in block RAM grew its EBRs from 28 to 32, both beyond the tenth that release 2
allows, while the split costs two EBRs (+7%) and fewer LUTs (runs/release-2.0/units.md). Every array is sized by the
rule count and not by the next power of two, which would add 56 words that no rule number reaches. Per-table lookup
and match counters are 48-bit registers in the table writer. The statistics block (``ofp_stats``) runs on the divide-by-two
clock in the ASIC build and on clock enables in the mapped build. Its inputs change only at edges that end cycles with ``phase`` low.

The loop offers at most one update every second cycle, always in a cycle with ``phase`` high, and it cannot be
held off. The block takes one operation per divided cycle through a hand-off register that changes only at the end
of phase-0 cycles. An update offered in a phase-1 cycle waits one cycle in a side register. A host snapshot or clear
(COUNT_SELECT) is handed off in the first phase-0 cycle with no update offered and none waiting.

A host operation is handed off no later than the 18th cycle after its COUNT_SELECT write. Eight contexts at one
lookup per 18-cycle table step offer updates in at most eight of any nine hand-off slots, so one of any nine is
free. The statistics notes derive this, and ``ofp_stats`` asserts it in simulation.

An operation reads its entry at the end of its hand-off cycle, and writes it two divided cycles later. The
operation one ahead of it is forwarded from the modify stage, and the one two ahead writes in the same edge as the
read, which the memories return as the new value. These are the only forwarding paths, and together they cover all
updates still in the pipeline. The ordering rules that follow are what the counter model checks.

- Operations on one entry take effect in hand-off order, each on the result of all earlier ones.
- A snapshot holds all three fields of the entry at its point in that order. No carry tears between LO and HI.
- A clear is a snapshot followed by zeroing in the same operation. Updates handed off after it count from zero.
- Counter values are 40 and 48 bits, which wrap after 51 hours of one flow at 5.95 Mpps and after 6.5 days at four
  ports' line rate. The last hit wraps after 24.4 hours.

The counter block's own notes give the cycle-level hand-off and its reset behaviour.

Packet buffer and queues
------------------------

The packet buffer is 2,048 words of 128 bits (32 KB in 16 EBRs), in 128 cells of 16 words (256 bytes). A frame
starts at word 0 of its head cell, and its cells are chained in a 128 x 7 link RAM. A received frame needs at most
six cells. The free list hands cells out in order from a counter after reset and needs no fill phase.

Retire executes the action set and writes the frame's descriptor. Five descriptor queues (four ports and the host)
hold frames by head cell. A queue admits a frame while its depth plus the frame's own cells stays within its QUOTA.
Otherwise the frame is dropped at enqueue with verdict QUEUE, or HOST for the host queue, which is how a full
packet-in buffer forces a drop. Default quotas are 24 cells for each port and 16 for the host. A queue's depth falls
when its lane reads the frame's last buffer word, up to about 16 lane words before the frame's last word leaves the
lane.

The buffer has one read port shared round robin by the five egress lanes. Each lane waits at most five cycles for
a buffer word of 16 bytes, which gives at least 1.28 Gb/s per lane. A lane holds at most two buffer words, so while
the lanes compete it can leave cycles without a word inside a frame. An egress lane starts a frame only when
``tx_space`` covers the whole edited frame, and the TX FIFO stores the frame whole before sending it, so these gaps
never reach the wire. The host lane has no space check.

Speed bridges
-------------

Each port has an RGMII receiver and MAC on its PHY's RXC, an RX FIFO into the core, a TX FIFO out of it, and a
transmitter on ``clk_tx``. The ports run at 1000 Mb/s only, and any other in-band speed counts as link down.

RX FIFO. 2,048 words of 36 bits in four EBRs (8 KB). The RX side writes one word every four RX clocks and commits a
frame only after a good FCS and a legal length. A bad frame is removed by moving the write pointer back to the last
commit. The final commit (see RXC return) reaches the core whole, as a 12-bit pointer held in a register under a
two-phase handshake:

- The RX side loads the register with the final commit and toggles its request, but only once the core has answered
  the previous toggle and only when the final commit has moved.
- The core sees the toggle through a two-flop synchronizer, takes the register in the next core clock and answers by
  copying the toggle, which reaches the RX side through its own synchronizer.
- The register holds still for at least two core clocks before the core takes it, so its routed delay to the core
  must stay below one core period (20 ns).

The pointer the core holds always lies on a frame boundary, so the core side reads only whole frames and offers each
one to its lane at one word per cycle, with no gap while ``rx_ready`` is high. A round trip of the handshake takes
112 ns without routing (up to three core edges to the synchronizer output, one more to take the register, up to
three RX edges back) and 140 ns with both toggles at their routed bounds (Clock domain crossings). Commits of legal
frames are at least 576 ns apart (64 bytes and the preamble), so the handshake is idle whenever a commit becomes
final. The core then holds the new pointer at most 108 ns later and offers the frame's first word at most 150 ns
later. The read commit crosses back to the RX side as a Gray copy that steps once per core clock at most.

PAUSE. XOFF is sent when the FIFO holds 4 KB and XON when it falls to 2 KB. The headroom above XOFF must absorb what
arrives before the partner stops:

=================================================  ===========
Item                                               Bytes
=================================================  ===========
our own frame in flight (1,546 + 20)               1,566
our PAUSE frame (64 + 20)                          84
the partner's frame in flight (1,538 + 20)         1,558
partner response time, 1,024 bit times             128
100 m of cable both ways, assumed                  125
PHY latency both ways, assumed                     100
total                                              3,561
free above XOFF                                    4,096
margin                                             535
=================================================  ===========

The total counts preamble and gap bytes, which the FIFO does not store, and is an upper bound. A full FIFO drops
the frame and counts it. Received PAUSE frames stop our data frames and are not forwarded, and our PAUSE frames
are still sent while we are paused.

A received PAUSE frame loads the port's partner timer about 50 ns after its last byte, and the timer counts 64 RXC
cycles per quantum. IEEE 802.3 annex 31B forbids a start before the pause time is up and sets no bound after it.
A frame that waits in the TX FIFO leaves the ODDR at most 130 ns after the pause time ends: 58 ns until the
timer's output falls (with RXC 2 ns into the byte, as RGMII-ID gives), up to two ``clk_tx`` cycles plus the
crossing's routed delay of at most 8 ns through the synchronizer, and six ``clk_tx`` cycles from there to the
ODDR. The board testbench's synchronizer model can add one more cycle. A PAUSE frame of our own that is due or
under way goes first and adds up to 672 ns.

TX FIFO. 1,024 words of 36 bits in two EBRs (4 KB), store-and-forward. A frame leaves only when all of it is in the
FIFO, and a stall or reset upstream cannot cut a frame on the wire. Two frames of 1,542 bytes take 3,084 bytes. While
one of them goes out (12.4 us at 1,566 wire bytes), the lane refills the next one at 160 MB/s or more in 9.6 us, so
back-to-back full-size frames keep line rate.

Link loss. An activity monitor on ``clk_tx`` holds a port's RX domain in reset when its RXC stops, and the in-band
decoder holds the rest of the RX domain in reset when the PHY reports link down. The decoder itself is reset only on
RXC loss and sees the link return. The write pointer is loaded from the commit in each cycle of the reset once
RXC runs again, the partial frame is lost and committed frames stay. The receiver's outputs in the first clock of a
link reset were registered before it, so a commit that arrives in that clock ends a whole, checked frame and is
kept, with its counter event. Egress frames for a port without link are
discarded at its TX bridge and counted, and the buffer keeps draining. The core is not reset for any of this.

RXC return. The monitor's verdict reaches the RX domain through a three-flop reset synchronizer and its output
register, so when RXC returns after a stop the receiver still runs on its old state. The RX FIFO sees the clock reset
on the fifth returning edge, or on the sixth when the first flop resolves late. A frame committed on those edges can
be a stale one whose FCS passes by chance, so the FIFO keeps two commit pointers:

- The provisional commit moves with each good frame, and an aborted frame rolls the write pointer back to it.
- The final commit is the provisional one delayed by five RX clocks. Only the final commit reaches the core, through
  the handshake.
- The clock reset loads the provisional commit from the final one, which undoes every commit not yet final. The
  link reset does not, because the RX clock runs on and its pending commits are sound.

A commit made on the first returning edge would be final on the seventh, one edge after the latest arrival of the
reset, so no commit made after RXC returns reaches the core. The frame's counter events pass through the same five
stages and are dropped with its commit. The cost is that a good frame that ended just before RXC stopped is lost
too. It is always kept when RXC stops 9 or more RX clocks after the edge that took its last FCS byte, and may be lost
when the stop comes sooner. Such a frame is counted in RX_LINK_DROPS, and so is a partial frame cut by either reset.
The RX FIFO counts the outcomes that the clock reset clears before they are final, the one arriving in that clock
included, and the receiver reports a frame it was in when its reset took hold. Both are counted on RXC, which is
running again whenever a reset takes hold. The monitor counts a stop after 33 ``clk_tx`` cycles
without a change of RXC divided by eight, so a stop shorter than 220 ns is never seen and the receiver simply
continues, while one longer than 280 ns always is.

FIFO depths
~~~~~~~~~~~

=============================  ===========================  ==================================================
FIFO                           Depth                        Sized by
=============================  ===========================  ==================================================
RX FIFO, per port              8 KB, 2,048 x 36             XOFF at 4 KB plus 3.6 KB of headroom
TX FIFO, per port              4 KB, 1,024 x 36             two edited frames of 1,542 bytes
header staging                 60 slots of 128 bytes        twelve frames per lane waiting for the parser
parser order queue             64 frames                    more than the 60 staging slots
host crossings                 32 bytes each way            one byte per core cycle against 40 MB/s
packet-out store               4 KB, 1,024 x 35             a 1,534-byte frame while the next one arrives
trace readout buffer           2 KB, 512 x 32               four readout messages of 128 words
record FIFO                    128 records, two EBRs        12 records in the longest SDRAM pause
=============================  ===========================  ==================================================

The line-rate testbench (``tb/run.sh stress``, case ``pause_headroom``) holds the core off two ports for 150 us under
1,534-byte frames. Behind a partner that obeys our PAUSE no frame is dropped. Behind one that ignores it, the
overflow drops equal the frames missing at the output. Frame lengths that put commits within three words of the RX
FIFO wrap (case ``rx_wrap``, about 25 per port in 300 frames) lose and tear nothing under the synchronizer model.

Host bridge
-----------

The host bridge (``ofp_host_bridge``) carries framed messages over the 8-bit, 60 MHz FIFO bridge: register reads and
writes, packet-out, responses, aborts, packet-in and trace readout. Each message has a sync byte, a type, a length
and a CRC, and a bad or cut message is dropped and counted. Register requests become 32-bit transactions on the
core's register bus, one at a time. The formats and the rules for drops and resets are in the interface notes. The
bridge chip carries up to 40 MB/s, shared by both directions. The chip and not the bridge sets the rates.

After a USB reset the rest of a cut outbound message never reaches the pins. Every byte in the outbound crossing
carries a flag for the sync byte of a message. After the reset the USB side rewinds to the oldest byte that the chip
has not taken, and when that byte is not a sync byte it discards bytes, including those the framer pushes later, up
to the next sync byte. No write phase starts until then. The host therefore receives the cut message short and
rejects it by its CRC, and the next message starts cleanly with its sync byte.

Trace and SDRAM
---------------

The trace writer (``ofp_trace``) sits in the core, and the trace store (``ofp_trace_store``) with its SDRAM
controller on the board. Their detail is in the trace notes.

The core offers one 256-bit record per cycle at most on ``trace_valid``, and the board does not hold it off. Records
are 32 bytes, and the formats are in the interface notes.

- One packet record per decision, offered when the frame's fate is settled. Its stamp is the frame's egress start
  cycle, or the cycle a dropped frame's verdict was known, and it also gives the cycle the decision left the chain,
  the record and per-port sequence numbers, the ports, the verdict, the table path, the edits and a digest of the
  tuple.
- One record for each boundary event that changes the core's behaviour and no packet record fixes: an accepted
  commit, any other register write, a packet-out arrival with the lane's gaps, a packet-in frame with the host's
  stalls, and a change of link or PAUSE state.
- An egress lane starts a frame only with room for the whole frame in the TX FIFO, so a started frame is not
  stalled. The egress start cycle in the packet record therefore fixes when its lane was busy, and no egress-stall
  record is written.
- A link and PAUSE record enters the writer's event queue at most once every 64 cycles, and a change in between
  updates the waiting record. These inputs act on the bridges and not on the core, and merging loses nothing a
  replay needs.
- A refused COMMIT write changes no table and leaves no record, so each register write gives at most one record.
- A record that cannot be taken is counted, and a gap record with the count follows.

What a trace reproduces. A simulation of ``ofp_core`` reproduces the decisions, counter values, egress frames,
packet-in frames and the trace itself, stamps included, when it is given the trace and the bytes of each port's
frames in order, and when every frame reached its lane without gaps between its words. It then drives the core as
follows:

- the first word of each frame in the cycle that its packet record gives (stamp - word 3 - bits [22:0]), and the
  rest of the frame one word a cycle while ``rx_ready`` is high. ``rx_ready`` does not depend on ``rx_valid``, so the
  core takes the first word in that cycle, because everything before it was the same
- each register write at the stamp of its configuration record, and each COMMIT write at the stamp of its commit
  record less word 3
- ``tx_space`` of a port open only in the stamp cycle of each of its packet records with a sent frame, so every
  egress start falls on its recorded cycle
- ``pi_ready`` high from the stamp of each packet-in record until the frame's last word, after the recorded number
  of stall cycles
- the link and PAUSE inputs one cycle before the stamp of each link record

``tb/replay`` does exactly this on both builds. A core-level capture of 80,000 cycles, four lanes of 64-byte frames
at line rate with PAUSE holding each TX FIFO for 4,000 cycles in every 20,000, gave 11,343 records (9,048 packet
records, 471 of them dropped at a full queue), and the replay gave the same 11,343 records bit for bit, with the
lane cycles taken from the records alone. On the board the RX FIFO offers only whole frames (Speed bridges), so a
board capture replays too: four ports of 64-byte frames at line rate behind the partners' PAUSE gave 8,118 records,
and both builds replayed all of them bit for bit (runs/replay).

What it does not reproduce:

- Stalls inside a packet-in frame. The record keeps how many cycles ``pi_ready`` was low and not which ones. Where
  they fell changes the other lanes' turns at the buffer read port, so the egress start cycles move. The core-level
  capture therefore lets the host stall only ahead of a header.
- Gaps inside a packet-out frame, for the same reason, although nothing yet drives packet-out in the replay.
- Register reads, which are not recorded, and anything after a record that was lost (a gap record).
- The bridges and the ports, which are outside the core.


SDRAM budget. The part is 32-bit SDR at 100 MHz, 400 MB/s at the pins. The customer's usable figure of 280 MB/s is
the budget. We check the worst case against it, with these assumed part figures: four banks of 2 KB rows, CAS
latency 3, 2 cycles each for precharge, activate and write recovery, 4,096 refreshes in 64 ms at 9 cycles each.

================================================================  ==========  ============================
Traffic                                                           MB/s        Basis
================================================================  ==========  ============================
packet records, 64-byte frames at line rate on four ports         190.5       5.95 M records/s
register writes, the host's whole bus (15 + 16 bytes a write)     41.3        1.29 M records/s at 40 MB/s
link and PAUSE records, one per 64 cycles                         25.0        0.78 M records/s
total with the host writing registers                             256.8       92 % of 280
packet records, link records and trace readout at 40 MB/s         254.8       91 % of 280
================================================================  ==========  ============================

Register writes are the worst use of the host bus, at 1.03 record bytes per bus byte. Packet-out gives 0.89
(a packet-out record and a packet record per 72-byte message), packet-in 0.44 and readout reads 0.98. The
host cannot write registers and read out at full rate together, because the bus is shared.

In cycles of the 100 MHz clock the worse case needs 64.2 M data cycles, 0.8 M for row changes (6 cycles per 2 KB
row) and 0.6 M for refresh, 66 % of the clock. With readout, the blocks of 512 bytes cost 11 cycles each to turn
the bus around, 0.8 M cycles. Against the 280 MB/s budget the margin is 23 MB/s. Without the rule that an egress
lane starts only with room for the whole frame, stall records behind a received PAUSE would add up to 5.95 M
records/s (190 MB/s), which does not fit.

A 32 MB part holds 1,048,576 records, which fill in 0.18 s at the worst packet rate and read out in 0.85 s over the
bridge.

The record FIFO holds 128 records in two EBRs. The longest SDRAM pause is a readout block with its turnaround and a
refresh, 148 cycles of 100 MHz, in which at most 12 records arrive.

Resets
------

Each domain has its own reset. Assertion and release are both synchronized to the domain's clock, and the registers
of FIFO pointers and RAM write ports have synchronous resets. Every reset is asserted from configuration until its
release, because its flops configure to "not released", so no domain runs from its power-up state. The USB strobes
are high from configuration. No reset edge can then leave a pointer half-updated or
cut a RAM write. No port accepts a transfer while the logic behind it is in reset.

====================  ========================================================================================
Reset alone           What it does
====================  ========================================================================================
board                 clears all FIFO pointers (the RX side through a handshake) and all domains
core (``rst_core``,   clears the loop, queues, free list, registers and staging, empties the exact tables
soft or PLL0)         (valid bits cleared over 17 cycles) and the rules. Counter memories keep their values.
                      RX readers return to the last frame boundary, TX writers drop their partial frame. An
                      outstanding register request is answered with an abort, and a packet-out frame cut by the
                      reset is offered again from its header word. The core's lane handshakes are cleared by
                      the reset. The bridges hold ``rx_valid``, ``tx_ready``, ``po_valid`` and ``pi_ready`` low and
                      ``tx_space`` at zero during it, and issue no register request, so no word moves.
TX (``rst_tx``)       transmitters idle, a frame being sent is cut and sent again from its start, TX readers
                      return to the last frame boundary. The RX clock monitors and the link state on ``clk_tx``
                      restart only with the board reset, so no port loses its link.
RX clock              that port's RX domain and in-band decoder, after RXC loss
RX link               that port's receiver, its write pointer loaded from the commit, its partner PAUSE timer
                      cleared. Committed frames stay.
USB (``rst_usb``)     the partial inbound message is dropped and counted. A checked register request still runs.
                      Its answer becomes an abort only when the reset takes hold before the framer has taken the
                      answer, which a packet-in or readout message in progress can delay past the core's answer.
                      The core is not touched.
SDRAM                 the controller restarts its initialization. The store drops the ring and the record FIFO
                      and stores the gap record of information 0x002 with their count first. Records offered
                      meanwhile wait in the record crossing, where an overflow leaves a gap record of 0x001.
====================  ========================================================================================

The line-rate testbench (``tb/run.sh stress``, cases ``reset_each``, ``reset_board``, ``reset_tx`` and
``reset_usb``) resets each domain alone in mid-traffic, with one port link-down and another transmitting, and makes
an access in the first cycle after each reset. In ``reset_usb`` CLKOUT stops in a packet-out and in a register write
being taken in and in a read answer going out, and the accesses go through the USB pins.

A soft reset is requested by writing CONTROL bit 0. The core acknowledges the write first, then raises
``soft_reset_req``, and the board holds ``rst_core`` for 16 cycles. A register request waiting in the bridge is
issued in the second cycle after a core reset ends and reaches the core in the third, behind the board's register
stage. What an access in the first cycle after each reset returns is in
the interface notes.

Rates
-----

Line rate at four ports is 5.95 Mpps for 64-byte frames (8.4 core cycles per packet), 3.38 Mpps for 128 bytes
(14.8) and 1.81 Mpps for 256 bytes (27.6). The slice must hold line rate through two-table chains at 64 bytes and
through four-table chains at 256 bytes.

=======================================  ==============  ==============  ==============
Case, use of the capacity                64 B            128 B           256 B
=======================================  ==============  ==============  ==============
parser, 4 or 8 cycles per header         48 %            54 %            29 %
lookups, two tables, of 25 M/s           11.9 M, 48 %    6.76 M, 27 %    3.62 M, 14 %
lookups, four tables, of 25 M/s          23.8 M, 95 %    13.5 M, 54 %    7.25 M, 29 %
contexts, two tables, of 8               4.6, 58 %       2.6, 33 %       1.4, 18 %
contexts, four tables, of 8              8.9, over       5.1, 63 %       2.7, 34 %
buffer writes, of 50 M words/s           23.8 M, 48 %    27.0 M, 54 %    29.0 M, 58 %
counter updates, two tables, of 25 M/s   11.9 M, 48 %    6.76 M, 27 %    3.62 M, 14 %
counter updates, four tables             23.8 M, 95 %    13.5 M, 54 %    7.25 M, 29 %
trace, packet records, of 280 MB/s       190.5, 68 %     108.1, 39 %     58.0, 21 %
=======================================  ==============  ==============  ==============

Buffer writes peak at 31.1 M words/s (62 %) for 1,525-byte frames, which need 96 words each. The trace peaks at
256.8 MB/s (92 %) with the host's records and link records added, as derived above. Counter updates equal the
lookups that hit, and the row assumes every lookup hits.

We measured these cases in simulation with the line-rate testbench (``make rates``, record in runs/rates), 100,000
frames each on four ports with drifting RXCs, the trace on and the SDRAM model connected. Every frame is IPv4, and
its chain decrements the TTL and sets DSCP and ECN, so every frame carries the TOS edit and the joined checksum
update. Every port kept line rate with no loss: 1.488 Mpps per port at 64 bytes through two tables, 0.845 Mpps at
128 bytes through two tables and 0.453 Mpps at 256 bytes through four tables.

The context rows follow from the loop timeline. A packet holds its context for about 18 n + 3 cycles. Eight
contexts therefore carry 10.3 Mpps of two-table chains and 5.3 Mpps of four-table chains. Four-table chains of 64-byte
frames (23.8 M lookups/s) exceed the contexts and are not required. The counter block takes one operation per
divided cycle for all tables together. Updates use as many slots as lookups hit. Beyond these rates the core holds
the lanes off, the RX FIFOs fill and the bridges send PAUSE.

Memory plan
-----------

The customer's estimate is 152 EBRs. We keep it as the estimate and plan 170 of the device's 208, because five units
need more than the estimate gives them.

==========================================  ========  ====  ===========================================
Unit                                        Estimate  Plan  Use
==========================================  ========  ====  ===========================================
header parser                               2         4     staging, 512 x 144 bits
exact-match lookup, four tables             32        32    4 tables x 2 banks x 4 EBRs of 512 x 36
wildcard search                             34        34    17 slices x 2 EBRs of 512 x 36
action set                                  10        16    instructions 4 x 2, profiles 8
flow and table counters                     28        30    4 tables x 7 EBRs of 1K x 18, rule counters 2
packet buffer and queues                    20        20    buffer 16, descriptors and links 4
ports and speed bridges, four               16        24    per port RX 4, TX 2
host bridge                                 4         4     packet-out store 2, trace readout 1, spare 1
trace and SDRAM controller                  6         6     pending store 4, record FIFO 2
total                                       152       170
==========================================  ========  ====  ===========================================

The differences are +2 for 144-bit staging (two EBRs give only 72 bits a cycle), +2 for the instruction memories
(4 x 1K x 36 needs eight EBRs, and the counter index made them 36 bits), and +8 for the ports (8 KB RX FIFOs for the
PAUSE headroom, 4 KB TX FIFOs for store-and-forward), +2 for the 72 rule counters of release 2 (below), and +4 for
the 288-bit action profiles of release 3, which hold one slot per set-field type. 170 EBRs are 81.7 % of the device.
The image takes 168 after placement. The counters use the 30 of their row, and the trace writer's pending store
stays at four EBRs, because its extra bits went into LUT RAM. The rest of the plan's margin is that of the host
bridge's spare EBR and the packet buffer unit, which takes 19 of its 20.
The synthesis report is compared with this plan at each full run, and no unit is padded or trimmed to meet it.

Protocol models
---------------

Three Murphi models in ``model/protocol`` check the table-write protocol and the counter pipeline, cycle by cycle,
and the RX FIFO crossing, at the smallest size at which requests collide. ``make model`` runs them with rumur and
fails if any fails, times out after five minutes or cannot run. It also runs copies with one fix removed each, and fails unless each copy is
caught by the check that the fix serves. The run record is kept with the runs.

Table writes (``table_write.m``). One table slot that is a candidate of two keys (candidate 0 of key A, read at T,
and candidate 1 of key B, read at T+1), one wildcard rule, two packet contexts, the probe, the host with one commit
outstanding, and both TCAM builds side by side. The commit, probe result, acknowledge, drain and TCAM write are
messages, and one that arrives in a state that does not expect it is an error. The checks are:

- data: an exact hit uses the instruction written for its key, and a rule hit uses the instruction of the rule
  contents its search saw
- the RAM-slice TCAM answers each search like the behavioral macro, through the whole sweep
- ownership: with the writer idle the slot holds what the host was last told, and a live flow whose key stays in the
  slot never misses
- order and deadlock: one commit at a time, a drain finishes within a fixed bound whatever the traffic (14 cycles
  in the model), the writer always returns to idle, and no state is stuck

The counter model (``counter_pipeline.m``) has the side and hand-off registers, the two pipeline stages, the
forward flag, the memory with its write-first read, and a reference that applies each operation at hand-off. Three
entries (table 0 index 0, table 1 index 0 and rule 0) and counts modulo 3 are enough for all spacings of updates,
snapshots and clears to meet. It checks that each snapshot equals the reference at its hand-off, that memory equals
the reference when the pipeline is empty, that a snapshot only answers a request, and that a host operation waits no
more than the bound below.

What we had to decide while writing them:

- Valid bits, keys and exact instructions are written first in their cycle, as the reads see them, while the rule
  instructions in distributed RAM are read before the write. The delay of 7 is exact. Both 6 and 8 are caught.
- The drain waits for the contexts that hold the loop when the valid bit falls. Waiting also for later ones never
  ends under traffic and is caught. The model frees a context at its last table read, while the RTL waits until
  retire has taken its decision. That is later, which lengthens the drain but reads nothing more, and it ties the
  write cycle to the decision handshake, whose cycle the packet records of the trace also give.
- A delete needs no drain, because a later write goes through a probe behind all readers of the old entry.
  Without the probe's place in the pipeline it would need one. A delete followed two cycles later by a write of
  another key then gives a packet that read the old entry the new instruction.
- A host counter operation waits for a hand-off slot with no update. A loop that offered updates in every slot
  would make the wait unbounded, and the model shows it. When the loop leaves a free slot after at most three busy
  ones, the wait is at most four divided cycles, and a bound of three is caught. The RTL loop leaves one of any nine
  slots free, which gives the bound of 18 cycles stated under Counters. That bound rests on the loop timeline and a
  simulation assertion, not on the model.

What they leave out: more than one table and gotos (a goto only issues the context again, into another table's
memories), the goto, index and opcode refusals, profile writes, the valid-bit clear after reset, the other 31 slots of
a valid word (the writer rewrites the word from its probe and refuses commits while it drains), the sweep shortened
to three words and the rule interval to 10 cycles, retire moved up to one cycle after the instruction read (nothing
reads the tables later), and packet and byte fields beside the packet count. The loop's eight contexts are cut to
two, which is enough for a reader behind the probe and a new one to meet.

RX crossing (``rx_crossing.m``). The RX FIFO of ``ofp_rx_fifo`` cut down to two words with two-bit pointers, frames
of one or two words, a commit delay of two RX clocks and the two-stage EBR write pipeline. The RX side and the core
side are separate rules, so the two clocks interleave freely and either one can stop. The four synchronizers of the
final-commit and clear handshakes are modelled flop by flop, with a first flop that takes a changed input at this
edge or the next. In the first core clock after a load the core samples each bit of ``wr_shown`` from its old or
new value. The receiver writes, commits, aborts and meets a full FIFO, and the link reset, an RXC stop with its
old-state edges and clock reset, the core reset and the board reset with its clear come at any time. A reference
keeps the committed frames in order with their age since the commit, and every word in the RAM, in the write
pipeline and in the core's output buffer carries the frame and place it was written for. The checks are:

- the core takes only words of committed frames whose commit is final, and never a word of a frame that was
  aborted, refused, undone, committed on old state after RXC returned or cut by a clear
- words reach the lane in order, each frame once between core resets, and a frame cut by a core reset again from
  its first word
- the RX side never writes into a word that the core has not released by its read commit
- the pointer the core holds lies on a frame boundary and covers only final frames
- a clock reset undoes exactly the commits that are not final yet, and no stale commit survives it
- progress: a waiting final commit reaches the core within six core clocks that each follow an RX clock, counted
  from the core's previous take, and no state is stuck

The model passes (see the protocol model run record) and found no fault in the RTL's protocol. What we had to decide for it:

- A first synchronizer model let a change arrive at any later edge and lost a level that returned before it
  arrived. It reported a board reset whose clear request never reached the RX side. A two-flop synchronizer cannot
  lose a level that holds over two of its edges, so the model now follows the flops, and a change arrives two or
  three receiving edges later however the clocks interleave.
- The board reset must outlast the synchronizers. With two core clocks of board reset the core can see the
  acknowledge of the previous clear, leave its own clear before the RX side has cleared, and take a pointer and
  words from before the reset. Three clocks pass, and the board holds the reset for 64.
- The board reset must also keep the RX domain in reset until its clear has settled, which the activity monitor
  does by waiting for 64 RXC cycles. Without that, a frame that the receiver began before the clear is committed
  after it and reaches the core short.
- Two board resets close together, with RXC stalled at the end of the first clear, can let the core leave its
  clear a few clocks before the RX side clears again. This is harmless because the RX side cannot load a new final
  commit in the edges before its clear, and the model checks it through the words and the pointer rather than
  through the order of the two clears.
- The receiver can hand over a commit in the first clock of an RX reset, because its outputs were registered
  before it, and the FIFO keeps it. The clock reset must then still hold in that clock, so that a commit made
  there on old state is undone. With a clock reset of a single clock the model commits a frame over the words of
  undone ones. The RTL's clock reset holds for tens of RX clocks, and the model assumes it covers that first clock.
- A commit is final three RX clocks after it (six in the RTL), because the clock reset loads the commit that the
  end of the pipeline held before that clock. A clock reset one edge later than the RTL's five or six (here two or
  three) keeps a stale frame.

What it leaves out: the Gray copy of the read commit, which the model replaces by a value that moves toward the
read commit by any number of words at an RX clock (so neither its single steps nor its jump to zero at a board
reset are checked), frame data, outcomes and counters, XOFF and frames of three words. The same model with four
words and three-bit pointers passes as well, but it takes 15 minutes on four threads, so ``make model`` runs the two
words and the four-word run is kept by hand in the run record.

Disagreements
-------------

These points differ between the RTL, this note and the plan. This note states what the documents require.

- The plan puts a table step at about 12 cycles. The RTL takes 18. The contexts and not the issue slots therefore
  limit the loop, as the rate table shows. Both required cases still fit.
- The plan gives 25 M counter updates per second per table. The RTL's counter block takes one operation per divided
  cycle for all tables, 25 M/s in total. The required cases fit at 48 %.
- The RX FIFO's final commit crosses whole under a handshake, not as a Gray copy that steps one word per RX clock
  as the plan says. Such a copy cannot step faster than once every third RX clock, because the core must never see
  two steps between its edges, and a frame read behind it either reaches its lane with gaps that no trace record
  gives or waits for the whole walk of the copy, up to 9 us for a full-size frame, which sent PAUSE at line rate
  (runs/tb_basic-seed4).
