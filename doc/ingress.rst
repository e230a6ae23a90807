Ingress and parser
==================

``ofp_ingress`` takes frames from the four port lanes and the packet-out lane, stores them in the packet buffer and
hands each frame's metadata and match tuple to the table-chain loop. It holds five lanes, a buffer writer, a header
staging RAM and the parser (``ofp_ingress_lane`` and ``ofp_parser`` are its submodules). Nothing in the unit drops a
frame. When it cannot keep up, it holds the lanes off.

Lanes and buffer writer
-----------------------

Each lane packs four lane words into one 128-bit buffer word, first byte in bits [127:120]. Bytes past the end of a
frame are zero in its last buffer word. A lane holds two buffer words, one being packed and one waiting for the
writer, and lowers its ready only when both are full, so a lane alone runs at one lane word per cycle.

The packet-out lane (lane 4) takes the header word ahead of each frame and keeps ``out_port`` from its bits [2:0].
Its frames get ``in_port`` 4. A header word that has ``po_last`` set carries no frame and is discarded. Port lanes 0
to 3 give ``in_port`` equal to the lane and ``out_port`` 7 (``PORT_TABLE``).

The lanes do not check lengths. A frame must have 1 to 2,047 bytes, the range of the length and word counters. The
port bridges and the host bridge deliver 60 to 1,534.

The writer stores one buffer word per cycle. It picks among the lanes with a waiting word in round-robin order,
starting after the lane it served last. Frame word w goes to word w mod 16 of cell w div 16 of the frame, counting
from the head cell as cell 0.

- Every lane keeps one spare cell taken from the free list in advance. ``cell_take`` pops at most one cell per cycle,
  for the lanes without a spare in round-robin order, and only while ``cell_valid`` is high.
- A word that opens a cell (w mod 16 = 0) uses the lane's spare. For w > 0 the same cycle writes the link from the
  previous cell to the new one. The last cell of a frame gets no link write.
- Five cells are therefore off the free list while all lanes are idle, one per lane.
- The buffer, link and staging writes leave registers, one cycle after the writer's choice.

A waiting word is passed over while it needs a cell and its lane has no spare, or while it is a frame's first word
and its lane has no free staging slot. Its lane then stalls once its second buffer word is full.

Header staging
--------------

The staging RAM is one ``ofp_sram_1r1w`` of 512 x 144 bits (four EBRs). Bits [143:128] are written as zero and never
read. It holds 60 slots of eight words, twelve per lane, and slot s of lane l starts at word 8 (12l + s). Each lane
fills its slots in turn.

- Buffer words 0 to 7 of a frame are written into its slot in the same cycle as into the packet buffer, so a slot
  holds the first 128 bytes, or the whole frame if it is shorter.
- A slot is taken when the writer picks the frame's first word. It can be taken again from the second cycle after
  the parser issued the read of its last staged word.
- When the last word of a frame is written, the frame enters a 64-entry order queue. The parser takes frames from
  it, so frames leave the unit in the order in which their last words were written.

Parser
------

The parser reads a frame's staged words back to back, one per cycle, and starts the next frame in the cycle after the
last read of the previous one. A header therefore takes ceil(min(length, 128) / 16) cycles. The parse stages
behind the read never hold it up while the loop takes packets.

==================  ===========  =================  ==========================================
Frame on the wire   Core bytes   Cycles per header  Cycles available at four ports' line rate
==================  ===========  =================  ==========================================
64 bytes            60           4                  8.4
128 bytes           124          8                  14.8
256 bytes or more   252 or more  8                  27.6 or more
==================  ===========  =================  ==========================================

The stages are:

- Load. Word 0 of a header clears the rest of the 1,024-bit header register, so bytes past the end of a frame
  shorter than 128 bytes read as zero.
- Stage 1. Tags, EtherType, labels and the position of the IPv4 header, whose fixed 20 bytes are selected. Every
  layer after the MAC addresses starts at byte 14 + 4j, so the selection works on 32-bit words. Bytes 34 to 109 are
  copied along for stage 2, which is where an L4 header can start. The second tag's PCP and the second label's TTL
  are taken here too.
- Stage 2. The IPv4 checks, the L4 header at ``l3_off`` + 4 IHL, the tuple and the offsets.
- Output. An eight-entry queue and the output register. The parser starts a header only while these can take every
  header already started, so the stages never stall.

``pkt_valid`` rises N + 8 cycles after the cycle with ``buf_we`` high for the frame's last word, where N is the
number of staged words, when the parser is idle and ``pkt_ready`` is high.

Parse rules
-----------

- The destination MAC address is in bytes 0 to 5, the source in bytes 6 to 11 and the type in bytes 12 and 13.
- A type of 0x8100 or 0x88A8 is a VLAN tag. The first tag gives ``vlan_vid`` and ``vlan_pcp``, the second
  ``vlan_inner_vid``. A tag type after two tags is contradictory. ``eth_type`` is the type after the tags and
  ``type_off`` is 12, 16 or 20.
- With ``eth_type`` 0x8847 or 0x8848, labels start at ``type_off`` + 2 and end at the first label with the
  bottom-of-stack bit, at most three. Three labels without it are contradictory. The tuple's label fields come from
  the top label. If the high nibble of the byte after the bottom label is 4, IPv4 starts there. Otherwise the frame
  has no L3 header, which is not contradictory.
- With ``eth_type`` 0x0800, IPv4 starts at ``type_off`` + 2, and a version other than 4 is contradictory.
- IPv4 is contradictory when IHL is below 5, when the total length is below 4 IHL, or when ``l3_off`` plus the total
  length exceeds the frame length. ``ip_frag`` is set by MF or a non-zero fragment offset. With a non-zero fragment
  offset there is no L4 header. The header checksum is not checked.
- Protocol 6 is TCP (20 bytes, data offset of at least 5), 17 is UDP (8 bytes) and 1 is ICMP (4 bytes, type in
  ``l4_src`` [7:0] and code in ``l4_dst`` [7:0]). An L4 header that does not fit inside the IPv4 total length, or a
  TCP data offset below 5, is contradictory. Other protocols have no L4 header.
- Fields of absent layers are zero. ``ipv4_valid`` is set whenever IPv4 was parsed, also behind labels.

The metadata carries the head cell, the frame length in bytes, ``in_port``, ``out_port``, ``bad``, the offsets
and two fields of the inner headers. ``type_off`` is always set. ``mpls_off``, ``l3_off`` and ``l4_off`` are zero
when the layer is absent, and ``l4_off`` is set only when ``l4_kind`` is not ``L4_NONE``.

===============  =====  ===============================================================================
Field            Bits   Value
===============  =====  ===============================================================================
``inner_pcp``    3      PCP of the second tag, byte 18 [7:5], with two tags, else zero
``second_ttl``   8      TTL of the second label, byte ``type_off`` + 9, with two or three labels, else zero
===============  =====  ===============================================================================

Retire needs these two after a pop, because a push then copies the PCP or TTL of the tag or label that the pop
uncovers, and an MPLS TTL decrement acts on the uncovered label. With them in the metadata, retire never reads the
frame from the buffer. The tuple carries only the outer tag's PCP and the top label's TTL.

A contradictory header sets ``bad``. Its tuple is then zero except ``in_port``, and all four offsets, ``inner_pcp``
and ``second_ttl`` are zero, so that nothing about a dropped frame depends on how far its parse went.

Reset
-----

``rx_ready``, ``po_ready`` and ``cell_take`` are low while ``rst_n`` is low. A reset drops every partial frame and
every frame not yet taken on ``pkt_ready``, and empties the staging slots and the lanes' spare cells. The egress
free list restarts with every cell in the same reset, so no cell is lost. In the first cycle after reset the lanes
take words again, and each lane takes a new spare cell in the cycles that follow.

Out-of-context figures
----------------------

``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static
--freq 67``, with the ``rtl/ecp5`` SRAM wrapper:

=========  =================  ==========  =====  ====
Seed       Fmax after route   LUT4        FF     EBR
=========  =================  ==========  =====  ====
default    83.3 MHz           5,107       4,718  4
2          81.5 MHz           5,107       4,718  4
3          77.2 MHz           5,107       4,718  4
=========  =================  ==========  =====  ====

The LUT4 count includes 500 LUTs of distributed RAM (the order queue and the parser's output queue) and 308 carry
LUTs. The paths that limit the clock are the writer's lane choice and the parser's stage 2.

The parser alone, with the PCP and TTL fields of release 3, reached 85.87 to 86.87 MHz on seeds 1 to 3 with 2,960
TRELLIS_COMB and 2,418 FF, against 78.31 to 83.31 MHz for release 2.0 (run record "Out-of-context runs of the
table-chain loop and the parser, release 3"). Its worst path is stage 1's selection of the IPv4 header in both.
