Interface
=========

The core (``ofp_core``) runs on ``clk_core`` at 50 MHz. Everything that reaches it from the ports, the host bridge and the
trace store passes through the ports below, and the boundary trace of the exactness run records exactly these ports.
Every input is synchronous to ``clk_core``. The board logic does all clock crossing.

Core boundary
-------------

Frames on the lanes carry no FCS. Bytes are in network order, so the first byte of a frame is in bits [31:24] of the
first word. ``*_bytes`` gives the number of valid bytes in the last word of a frame, with 0 meaning all four. A word moves
when ``valid`` and ``ready`` are both high. Indexed ports are packed arrays, one element per port.

============================  =====  ======  ==============================================================
Port                          Dir    Width   Meaning
============================  =====  ======  ==============================================================
``clk``                       in     1       ``clk_core``
``rst_n``                     in     1       core reset, synchronous, active low, at least two cycles
``rx_valid``                  in     4       ingress lane has a word
``rx_ready``                  out    4       core takes the word
``rx_data``                   in     4x32    ingress word
``rx_last``                   in     4       last word of the frame
``rx_bytes``                  in     4x2     valid bytes in the last word
``tx_valid``                  out    4       egress lane has a word
``tx_ready``                  in     4       TX bridge takes the word
``tx_data``                   out    4x32    egress word
``tx_last``                   out    4       last word of the frame
``tx_bytes``                  out    4x2     valid bytes in the last word
``tx_space``                  in     4x11    free 32-bit words in the TX FIFO, never more than the truth
``po_valid``                  in     1       packet-out word from the host bridge
``po_ready``                  out    1
``po_data``                   in     32      header word first, then the frame
``po_last``                   in     1
``po_bytes``                  in     2
``pi_valid``                  out    1       packet-in word to the host bridge
``pi_ready``                  in     1
``pi_data``                   out    32      header word first, then the frame
``pi_last``                   out    1
``pi_bytes``                  out    2
``reg_req``                   in     1       register request, one cycle
``reg_write``                 in     1       write when high, read when low
``reg_addr``                  in     16      byte address of a 32-bit register
``reg_wdata``                 in     32
``reg_ack``                   out    1       response, one cycle
``reg_rdata``                 out    32      read data, valid with ``reg_ack``
``reg_error``                 out    1       unmapped address or refused write, valid with ``reg_ack``
``trace_valid``               out    1       trace record, one cycle, never held off
``trace_data``                out    256     record
``link_up``                   in     4       port has link at 1000 Mb/s
``pause_rx``                  in     4       partner's PAUSE holds our transmitter
``pause_tx``                  in     4       our receiver has sent XOFF
``soft_reset_req``            out    1       CONTROL bit 0 was written and acknowledged
============================  =====  ======  ==============================================================

A TX lane starts a frame only when ``tx_space`` covers the whole edited frame, so the TX FIFO never fills inside a
frame. The words of the frame then follow in order with no word of another frame between them, and ``tx_last`` marks
the last. ``tx_valid`` can fall between two words of a frame while the five egress lanes compete for the packet
buffer's read port. The TX FIFO takes a word whenever ``tx_valid`` and ``tx_ready`` are high and sends a frame only
once all of it is stored, so it relies on these rules and not on one word per cycle. The packet-in lane (``pi_*``)
follows the same rules without the space check. The host bridge issues one register request at a time and waits for
``reg_ack``.

Packet-out header word: ``out_port`` in [2:0] (0 to 3 sends to that port, 7 runs the frame through table 0 with
``in_port`` 4). Packet-in header word: ``reason`` in [1:0] (0 miss rule, 1 output action), ``in_port`` in [6:4],
``table`` in [9:8] and the frame length in bytes in [26:16].

Registers
---------

The addresses and fields are those of ``rtl/core/ofp_pkg.sv``.

==========================  ======  ===  ============================================================
Register                    Offset  R/W  Fields
==========================  ======  ===  ============================================================
ID                          0x0000  R    0x0F500003 (release 1 read 0x0F500001, release 2 0x0F500002)
CONTROL                     0x0004  RW   soft reset [0]
STATUS                      0x0008  R    link [3:0], paused [7:4], XOFF sent [11:8]
CYCLE_LO, CYCLE_HI          0x0010  R    48-bit core cycle count, reading LO latches HI
TABLE_PROFILE (t)           0x0100  RW   + 0x20 per table, key profile [1:0]
TABLE_MASK0..4 (t)          0x0104  RW   144-bit key mask, low word first, bits [143:128] in MASK4
STAGE_KEY0..4               0x0200  RW   exact key, or wildcard rule value
STAGE_MASK0..4              0x0214  RW   wildcard care mask, table tag in MASK4 [17:16]
STAGE_INSTR_LO, _HI         0x0228  RW   36-bit instruction, bits [35:32] in HI
STAGE_PROFILE0..4           0x0230  RW   action profile bits [159:0], low word first
COMMIT                      0x0244  W    op [2:0], table [5:4], index [17:8] (slot, rule 0 to 71, profile)
COMMIT_STATUS               0x0248  R    busy [0], error [7:4], commits accepted [31:16]
STAGE_PROFILE5..8           0x024C  RW   action profile bits [287:160], low word first
COUNT_SELECT                0x0300  W    index [9:0] (rule 0 to 71 with wildcard), table [13:12], wildcard [16],
                                         clear [20]
COUNT_STATUS                0x0304  R    snapshot done [0]
COUNT_PKT_LO, _HI           0x0308  R    40-bit packet count of the snapshot
COUNT_BYTE_LO, _HI          0x0310  R    48-bit byte count of the snapshot
COUNT_LAST_HIT              0x0318  R    last hit, core cycle [41:10]
LOOKUP, MATCH (t)           0x0400  R    + 0x10 per table, 48-bit counts, LO latches HI
DROP (v)                    0x0500  R    + 4 per verdict, 32-bit counts
QUEUE (q)                   0x0600  RW   + 0x10 per queue, QUOTA, DEPTH, DROPS, FRAMES
==========================  ======  ===  ============================================================

Every core register except COMMIT is answered in the cycle after ``reg_req``. TABLE_MASK resets to all ones, and
TABLE_PROFILE and the staging registers reset to zero. Inside a per-table block, LOOKUP_LO, LOOKUP_HI, MATCH_LO and
MATCH_HI sit at +0, +4, +8 and +0xC. Inside a per-queue block, QUOTA, DEPTH, DROPS and FRAMES sit at +0, +4, +8 and
+0xC, and FRAMES counts the frames admitted to the queue. DROP(v) is indexed by the verdict codes of the packet
record, and DROP(0), verdict FORWARD, counts every frame admitted to a queue.

=====  ===================  ======================
Value  COMMIT op [2:0]      COMMIT_STATUS error
=====  ===================  ======================
0      ``EXACT_WRITE``      none, commit accepted
1      ``EXACT_DELETE``     ``COMMIT_ERR_BUSY``
2      ``RULE_WRITE``       ``COMMIT_ERR_GOTO``
3      ``RULE_DELETE``      ``COMMIT_ERR_INDEX``
4      ``PROFILE``          ``COMMIT_ERR_OP``
=====  ===================  ======================

A refused COMMIT changes nothing and is answered with ``reg_error``. COMMIT_STATUS.error holds the result of the
last COMMIT, zero after an accepted one. Ops 5 to 7 get ``COMMIT_ERR_OP``. A commit that several checks refuse gets
the first of ``COMMIT_ERR_OP``, ``COMMIT_ERR_BUSY``, ``COMMIT_ERR_INDEX`` and ``COMMIT_ERR_GOTO``, so a rule number
of 72 written inside ``RULE_WRITE_INTERVAL`` gets ``COMMIT_ERR_BUSY``.

- COMMIT_STATUS.busy is high while an exact write drains the loop, and also while the valid bits are cleared after a
  core reset.
- A rule write or delete with a rule number of 72 or more, and a PROFILE commit with an index of 512 or more, get
  ``COMMIT_ERR_INDEX``.
- Rule writes and deletes ignore the COMMIT table field. They take the table from the tag in STAGE_MASK4 [17:16] and
  check a rule's goto against that tag.
- EXACT_DELETE clears the slot given by the index, whatever the staged key.
- A COUNT_SELECT with wildcard set and an index of 72 or more gets ``reg_error`` and changes nothing.

The instruction word (STAGE_INSTR) holds goto valid [35], goto table [34:33], clear-actions [32], write-actions
[31], the profile index [30:22], the counter index [21:12] of an exact entry, and zero in [11:0].

The action profile is 288 bits, bit 0 in bit 0 of STAGE_PROFILE0 and bit 160 in bit 0 of STAGE_PROFILE5. Words 5 to
8 follow COMMIT_STATUS, because COMMIT and COMMIT_STATUS sit right after word 4. A profile commit writes all 288
bits, so the host stages all nine words, and a staging register keeps its value after a commit. A profile holds
any subset of the action set. Set-field has one slot per field type, each with its valid bit, and the value is
right-aligned in its slot. Bits [79:75] and [287:282] are zero.

==========  ===========================================================================
Bits        Field
==========  ===========================================================================
[281:266]   L4_DST
[265:250]   L4_SRC
[249:218]   IP_DST
[217:186]   IP_SRC
[185:138]   ETH_SRC
[137:90]    ETH_DST
[89]        set DSCP
[88:83]     DSCP value
[82]        set ECN
[81:80]     ECN value
[74:72]     MPLS_TC
[71:52]     MPLS_LABEL
[51:49]     VLAN_PCP
[48:37]     VLAN_VID
[36:27]     set-field valid, one bit per type at 27 + type (``field_e``: 0 ETH_DST, 1 ETH_SRC, 2 VLAN_VID,
            3 VLAN_PCP, 4 MPLS_LABEL, 5 MPLS_TC, 6 IP_SRC, 7 IP_DST, 8 L4_SRC, 9 L4_DST)
[26]        decrement IPv4 TTL
[25]        decrement MPLS TTL
[24]        push MPLS
[23:8]      EtherType after a pop of the bottom label
[7]         pop MPLS
[6]         push VLAN
[5]         pop VLAN
[4]         drop
[3:1]       output port
[0]         output
==========  ===========================================================================

Bits [26:0] and [89:80] keep their places of release 2. In release 2, bits [79:27] held one set-field (value, type
and valid bit), so a release 2 profile with a set-field must be staged again.

Host messages
-------------

The host bridge (``ofp_host_bridge``) connects the core to the host through a USB bridge chip in synchronous 245 FIFO
mode. Its 8-bit bus is shared by both directions and runs on the chip's 60 MHz ``CLKOUT``. Both directions carry
messages with the same framing. Multi-byte fields are in network order, except the CRC.

=========  =====  ====================================================================
Field      Bytes  Meaning
=========  =====  ====================================================================
sync       1      0xA5
type       1      message type, table below
length     2      payload bytes
payload    n      as the type says
CRC        4      CRC-32 of Ethernet over type, length and payload, low byte first
=========  =====  ====================================================================

=====  ===============  ============  ==========  ====================================================
Type   Message          Direction     Length      Payload
=====  ===============  ============  ==========  ====================================================
0x01   register read    to core       3           tag, address (2)
0x02   register write   to core       7           tag, address (2), data (4)
0x03   packet-out       to core       64..1538    packet-out header word, frame of 60 to 1,534 bytes
0x81   response         to host       8           tag, status, dropped (2), read data (4)
0x82   abort            to host       8           tag, reason, dropped (2), zero (4)
0x83   packet-in        to host       64..1546    packet-in header word, frame
0x84   trace readout    to host       32..512     1 to 16 whole trace records, in stored order
=====  ===============  ============  ==========  ====================================================

Register requests are executed one at a time in arrival order, and each gets exactly one response or abort with its
tag, in the same order. The status is 0, or 1 when the core answered with ``reg_error``. The abort reason has bit 0
set when a core reset lost the request and bit 1 when the USB side was down at any time between the request's issue
and the framer taking its answer. Dropped is the bridge's count of dropped host messages, 16 bits, wrapping. The
framer sends a waiting answer right after the message in progress, so an answer waits at most for one packet-in or
readout message, up to 1,554 bytes or 39 us at 40 MB/s.

Trace readout
~~~~~~~~~~~~~

The trace store hands stored records to the bridge on ``clk_core`` as 32-bit words, each record as eight words with
bits [255:224] first. A word moves when ``readout_valid`` and ``readout_ready`` are both high. The two sides agree on
the following:

- The store's first word after the board reset is the first word of a record. From then on it never drops, repeats
  or reorders a word, so a word's place in its record is its count since the board reset modulo 8.
- The eight words of a record may arrive over any number of cycles, and the store never has to wait for the bridge to
  finish a record.
- The bridge raises ``readout_ready`` whenever its readout buffer (512 words) has room and the bridge is out of its
  board clear. It clears the buffer only on the board reset, which also clears the store's side.

A readout message starts only when the buffer holds at least one whole record. It then carries every whole record
buffered at that moment, up to 16, so its payload is 32 to 512 bytes, a multiple of 32, and it begins with bits
[255:224] of a record. Words of a record that is not yet complete wait for a later message. A readout message never
waits for the trace store once it has started.

Dropped messages
~~~~~~~~~~~~~~~~

A message is acted on only after its CRC checks. Until then a register request is held in the bridge and a packet-out
frame sits uncommitted in the bridge's packet-out store. These are dropped and counted once each:

- an unknown type, or a length outside its type's range (the message is dropped at its header)
- a wrong CRC
- a message cut by a USB reset, either because ``CLKOUT`` stopped or because the USB side was reset alone
- a run of stray bytes between messages, unless it follows a dropped message, whose rest it usually is. A run
  that arrives first after the board reset is counted too.

After a drop the bridge hunts for the next sync byte. A sync byte in the type position starts a new message. The first
byte that the USB side receives after its own reset is marked, so the rest of a cut message never joins the first
message of the next session, even when it still waits in the clock crossing. The outbound crossing marks the sync
byte of every message in the same way, which lets the USB side drop the rest of a cut outbound message.

Resets
~~~~~~

- USB reset: the partial inbound message is dropped. A register request that has already passed its CRC check is
  still executed. Its answer becomes an abort only when the USB reset takes hold before the framer has taken the
  answer, which is in the cycle after the core answers unless the answer waits behind a message in progress. An
  answer taken before then gets its normal response, sent once the USB side is back. No packet-in word is taken
  while the USB side is down.
- USB reset, outbound: the message of which the chip had taken at least one byte is dropped whole on the USB side.
  None of its remaining bytes reach the pins after the reset, whether they were waiting in the clock crossing or
  still to come from the framer, so the host sees that message cut short and rejects it by its CRC. The first byte
  written once the reset has taken hold is therefore always a sync byte. A message of which the chip had taken no
  byte is sent whole once the USB side is back. A lost response, packet-in or trace readout message is not sent
  again, and the records of a lost readout message are gone from the store.
- CLKOUT stop: the USB side learns of it from the core clock's activity monitor through a two-flop synchronizer. Every
  USB register, the strobe registers included, keeps its state while ``CLKOUT`` is stopped. On the first three
  ``CLKOUT`` edges after the clock returns (four in the board testbench, whose synchronizer model can add one)
  ``RD#``, ``WR#`` and ``OE#`` therefore still follow the transfers that were under way, and from the next edge on
  they are high until the USB side is back. On those edges the chip can take up to three more bytes of the outbound
  message in progress, and they belong to the cut message. It can also hand over up to three bytes from the host. Only
  the first (two in the board testbench) reaches the deframer, as a byte of the old session, and a message that they
  begin is dropped when the first byte after the USB reset arrives. Holding the strobes high on those edges would need
  an asynchronous set or a gate behind their I/O registers, so the window stays. The monitor counts a stop after 33
  core cycles without a change of ``CLKOUT`` divided by eight, so a stop shorter than 570 ns is never a USB reset and
  transfers simply continue, while one longer than 700 ns always is.
- Core reset: an outstanding register request is answered at once with an abort, because the core drops it. A request
  waiting in the bridge is issued so that the bridge's ``reg_req`` is high in the second cycle after the reset ends,
  and the core's in the third. A packet-out frame cut by the reset is offered again from its header word after the
  reset. A packet-in message cut by the reset is finished with zero bytes and a wrong CRC, so that the host drops it.
  ``po_valid`` and ``pi_ready`` are low during the reset, and no register request is issued.
- Board reset: both sides of the clock crossings are cleared through a handshake. The bridge stays stopped until the
  USB side has answered, so it waits for ``CLKOUT`` if the chip is not powered.

Rates
~~~~~

The chip carries up to 40 MB/s in synchronous FIFO mode, shared between the two directions. A message costs 8 bytes
beside its payload, and packet-in and packet-out payloads start with a 4-byte header word.

=================================  ================  ==============  ===================
Traffic, alone on the bus          Message bytes     Messages/s      Payload rate
=================================  ================  ==============  ===================
packet-out or packet-in, 60 B      72                556 k           33.3 MB/s of frames
packet-out or packet-in, 1,534 B   1,546             25.9 k          39.7 MB/s of frames
trace readout, 16 records          520               76.9 k          1.23 M records/s
=================================  ================  ==============  ===================

A full 32 MB trace store therefore reads out in 0.85 s. The bridge itself moves one byte per core cycle each way
(50 MB/s), so the chip sets these rates. Note that the expected results of a test case assume that packet-in frames
are taken at 50 MB/s or more, which a host behind this bridge cannot do. A case run through the bridge must keep its
packet-in traffic within the rates above, or its packet-in drops will differ from the model's.

Bridge chip timing
~~~~~~~~~~~~~~~~~~

The figures marked as assumed are taken from the chip's synchronous FIFO timing table and must be checked against the
data sheet of the part fitted. The board figure is assumed.

==========================================================  ===============  =========
Parameter                                                   Value            Source
==========================================================  ===============  =========
``CLKOUT`` period                                           16.67 ns         chip
``RXF#``, ``TXE#`` and read data valid after ``CLKOUT``     1 to 7.15 ns     assumed
``RD#``, ``WR#``, ``OE#`` and write data setup, hold        8 ns, 0 ns       assumed
``OE#`` low ahead of ``RD#``                                one clock        assumed
board trace, each way                                       0.5 ns           assumed
==========================================================  ===============  =========

Every chip input and output is registered in its I/O tile on ``CLKOUT``. ``TXE#`` is taken on the falling edge,
because the chip takes a byte at an edge only when ``WR#`` and ``TXE#`` are both low before it, so ``TXE#`` must
still select the next byte in the same clock. The margins of these paths are worked in the I/O timing notes.

Trace records
-------------

The trace writer (``ofp_trace``) produces the records below. A record is 256 bits on ``trace_data``, stored and read
out as eight 32-bit words, bits [255:224] first. The core offers at most one record per cycle, and records are
stored in the order offered.

===========  ====================================================================================================
Bits         Field
===========  ====================================================================================================
[255:252]    kind (``trace_kind_e``)
[251:240]    information, packet and gap records only
[239:192]    stamp, a core cycle, as the kind says
[191:160]    sequence number, counting the records sent since the last core reset. Lost records are not numbered.
[159:0]      five payload words, word 4 in [159:128] down to word 0 in [31:0]
===========  ====================================================================================================

Packet record (kind 1). One per decision, offered when the frame's fate is settled.

===========  ====================================================================================================
Bits         Field
===========  ====================================================================================================
[251:249]    final verdict: FORWARD 0, PARSE 1, MISS 2, GOTO 3, DROP 4, TTL 5, QUEUE 6, HOST 7
[248:246]    queue: the lane that sent the frame, the queue that refused it (QUEUE, HOST), or 7
[245:243]    ``in_port``
[242:241]    last table
[240]        the chain's last lookup hit a table-miss entry
[239:192]    stamp: the egress start cycle of a sent frame, or the cycle a dropped frame's verdict was known
[159:144]    sequence number of the frame among the decisions of its input port
[143]        set-field valid, L4_SRC
[142]        set-field valid, IP_DST
[141]        set-field valid, IP_SRC
[140:139]    ECN value of the action set
[138:128]    length in core bytes, as received
[127:96]     cycles from the decision leaving the chain to the stamp, modulo 2^32
[95:64]      tuple digest: the ten 32-bit slices of the zero-padded tuple, slice k rotated left by k, XORed
[63]         action set has an output
[62:60]      output port of the action set
[59]         drop action
[58:53]      pop VLAN, push VLAN, pop MPLS, push MPLS, decrement MPLS TTL, decrement IPv4 TTL
[52:48]      set-field valid, MPLS_LABEL, VLAN_PCP, VLAN_VID, ETH_SRC, ETH_DST
[47]         set DSCP
[46:41]      DSCP value of the action set
[40]         set ECN
[39]         set-field valid, MPLS_TC
[38:32]      head cell
[31:24]      table path, two bits per table with table 0 in [25:24]: 0 not looked up, 1 exact hit, 2 wildcard
             hit, 3 miss
[23]         set-field valid, L4_DST
[22:0]       cycles from the frame's first word taken on its lane to the decision leaving the chain, modulo 2^23
===========  ====================================================================================================

The first word is the one in whose cycle ``rx_valid`` and ``rx_ready`` were both high for the first time in the
frame. On the packet-out lane it is the word after the header word. The frame's first word was therefore taken in
cycle stamp - word 3 - [22:0]. Every frame whose first word is taken gives exactly one packet record, parse drops
included, unless a core reset comes first (see below), and the decisions of one lane leave the chain in the order
its frames were taken.

Event records. The information field is zero.

=================  ======  ==========================================  ============================================
Record             Kind    Stamp                                       Payload
=================  ======  ==========================================  ============================================
commit             2       the cycle the commit was accepted           word 4: the commit word (``commit_info``).
                                                                       Word 3: cycles from ``reg_req`` of the
                                                                       COMMIT write to the stamp.
configuration      3       the cycle of ``reg_req`` of a register      word 4: address in [15:0]. Word 3: data.
                           write other than COMMIT
packet-out         4       the cycle the header word was first         word 4: header word. Word 3: cycles without
                           offered                                     ``po_valid`` inside the frame in [31:16],
                                                                       saturating, frame length in [10:0]. Word 2:
                                                                       cycles from the offer to the last word.
packet-in          5       the cycle the header word was taken         word 4: header word. Word 3: cycles with
                                                                       ``pi_valid`` high and ``pi_ready`` low
                                                                       inside the frame in [31:16], cycles the
                                                                       header waited in [15:0], both saturating.
                                                                       Word 2: cycles from the header to the
                                                                       last word.
link and PAUSE     6       the cycle after the inputs changed          word 4: present state. Word 3: the state
                                                                       before the first change the record covers.
                                                                       Each is ``{pause_tx, pause_rx, link_up}``
                                                                       in [11:0].
gap                15      the cycle of the first lost record, or      word 4: records lost. Information 0x001
                           after an SDRAM reset that of the last       for a full crossing, 0x002 for an SDRAM
                           record taken from the crossing              reset.
=================  ======  ==========================================  ============================================

Unused bits are zero. Register reads are not recorded. A refused COMMIT write changes no table and leaves no
record, so each register write gives at most one record.

A link and PAUSE record enters the writer's event queue at most once every 64 cycles. A change within 64 cycles of
the last entry updates the waiting record's present state in place. Word 4 holds the inputs as they were when the
record entered the queue, which lies between its stamp and its offer, and a later change starts the next record
from that state.

Records of one kind are offered in the order of their stamps, and every stamp is larger than the one before it in
that order. Drop records count as one kind, and sent packet records as one kind per queue.

Across a core reset
~~~~~~~~~~~~~~~~~~~

The trace writer sits in the core and is reset with it. The trace store is not, so every record offered before the
reset is kept and read out as usual. Every record not yet offered is lost without a gap record, and TRACE_LOST does
not count it. These are the decisions waiting for their verdict, the sent frames that have not started, a waiting
drop record and the waiting event records.

- The core cycle counter starts again at zero in the first cycle after the reset, so later stamps count from there.
  The sequence number and the per-port numbers of packet records also start again at zero.
- The writer's copy of the link and PAUSE inputs is cleared. When any of these inputs is set in the first cycle
  after the reset, a link and PAUSE record with stamp 0 and previous state zero follows. The configuration record
  of a write in that first cycle comes ahead of it.
- The CONTROL write that asks for a soft reset leaves its configuration record only when the output takes it in the
  few cycles before the reset reaches the writer, so it can be missing when other records wait ahead of it.
- A frame whose first word was taken before the reset gives one packet record if that record was offered before the
  reset and none otherwise. A frame that its lane had not finished taking is offered again from its start and gives
  its record after the reset, numbered there.
- A packet record of a sent frame is offered at the egress start, and the reset drops a frame still being written
  into its TX FIFO, so such a frame can have a record and never reach the wire.
- After the reset the exact tables, the rules, the key profiles and masks and the queue shares hold their reset
  values, and the action profiles keep theirs. Until the host writes the tables again, frames miss in table 0
  (verdict MISS, path 3).

Trace store
~~~~~~~~~~~

The trace store (``ofp_trace_store``) takes every record offered on ``trace_data`` into a 16-record crossing FIFO
towards ``clk_sdram``, then a 128-record FIFO in two EBRs, and writes each record as one 8-word burst into a ring of
2^20 records (32 MB) in the SDRAM. The ring is a FIFO: a full ring takes no more records, and nothing stored is
overwritten. When the crossing FIFO is full, the records offered are lost and counted, and every record offered
while a gap is open is lost too. The gap record (kind 15, information 0x001) is stored in the first cycle without an
offered record once there is room, so it always comes before the next stored record. Its stamp and sequence number
are those of the first lost record, and word 4 holds the count. Store losses happen after the core has numbered the
records, so the numbers after a store's gap record skip by its count.

While TRACE_CONTROL.readout is set, stored records are read from the oldest on and streamed to the host bridge as
32-bit words, bits [255:224] first. A record's words become visible to the bridge only once all eight have come
from the SDRAM, so from the board reset on the word stream holds whole records, and a word's place in its record is
its count modulo 8. A readout that is switched off ends at a record boundary. Reads take turns with writes unless
the record FIFO is more than half full. The handshake with the bridge is the one of the host messages' trace
readout. The registers sit in the board's range and are answered one cycle after ``reg_req``. They reset on the
board reset only.

An SDRAM reset (PLL1 losing lock) resets the controller while the core runs on. The store then behaves as follows:

- Every record that had left the record crossing and was not yet whole in the readout crossing is lost, the stored
  ring included, because the array went without refresh. The gap record of information 0x002 carries that count
  and is the first record stored after the reset, even when the count is zero. Its stamp and sequence number are
  those of the last record taken from the crossing before the reset, which is the newest lost record when the
  count is not zero, or zero if no record had been taken since the board reset. The first lost record is not
  known, because it was in the array. The host finds it after the last record it read.
- The board reset alone leaves no SDRAM gap record, although ``rst_sdram`` ends a clock after it.
- Records offered meanwhile wait in the 16-record crossing. Once it is full they are lost and counted as for any
  full crossing, with a gap record of information 0x001 after the records that waited.
- Words already whole in the readout crossing reach the bridge before the SDRAM gap record. No partial record
  reaches the bridge.
- TRACE_STATUS counts the dropped records down as the read pointer steps over them, one every 30 ns, and no record
  is read out until it has done so. TRACE_LOST counts only the losses at the crossing, so the host adds the SDRAM
  gap records' counts to it. The SDRAM losses are known only on ``clk_sdram``, and counting them in TRACE_LOST
  would need another crossing to ``clk_core``.

====================  =======  ===  ===========================================================================
Register              Address  R/W  Fields
====================  =======  ===  ===========================================================================
TRACE_CONTROL         0x0A00   RW   readout [0]
TRACE_STATUS          0x0A04   R    records stored in the ring [20:0], SDRAM initialised [31]
TRACE_LOST            0x0A08   R    records lost since the board reset, 32 bits, wrapping
====================  =======  ===  ===========================================================================

Requests on one resource
------------------------

Where two requests can meet on one address or resource, the outcome is fixed below, or the order is stated to be
free. Cycles are core cycles. T is a lookup's search cycle, and the lookup reads the key and valid bit of its
candidates 0 and 2 at T and of candidates 1 and 3 at T+1. Its exact instruction read is at T+7 and sees a write of the
same cycle, and its rule instruction read is also at T+7 and sees writes up to T+6.

Exact entries
~~~~~~~~~~~~~

- Exact write into a free slot meeting a lookup of the same slot. The write lands in the cycle of the COMMIT write's
  ``reg_ack``, key, instruction and valid bit together. A lookup whose read of that candidate falls in or after that
  cycle hits the new entry, and an earlier one misses it.
- Valid slot overwritten with another key while packets that read it are in flight. The valid bit falls in the cycle
  of ``reg_ack``, and COMMIT_STATUS.busy is high from then on. Lookups that read the slot in or after that cycle miss
  it. Packets that read the old entry finish with the old instruction and count on its counter index. The drain
  covers every context that the loop took (``pkt_valid`` and ``pkt_ready``) before the ``reg_ack`` cycle. The new
  key, instruction and valid bit are written together in the second cycle after retire has taken the decision of
  the last of these contexts (``dec_valid`` and ``dec_ready``), or in the second cycle after ``reg_ack`` if every
  one of them was taken earlier. Busy falls in that cycle, and commits meanwhile get ``COMMIT_ERR_BUSY``.
- Instruction-only replacement of a live flow (same key, valid slot). The instruction word changes in the cycle of
  ``reg_ack``, and valid stays set. A packet whose T+7 is in or after that cycle takes the new instruction, counter
  index included, and an earlier one takes the old. No packet of the flow misses.
- Delete. The valid bit falls in the cycle of ``reg_ack``. Packets that read it earlier finish with the old entry.
- A commit written while an earlier one is still running is not allowed. The host keeps one register request
  outstanding.

Wildcard rules
~~~~~~~~~~~~~~

- Rule write or delete meeting searches. The TCAM write is in the second cycle after the COMMIT write, the cycle of
  its ``reg_ack``. A search in that cycle sees the old rule, and a search from the next cycle on sees the new rule
  in both builds, through the whole sweep of the mapped build.
- Rule instruction. It is written 7 cycles after the TCAM write, so a packet whose search saw a rule takes that
  rule's instruction.
- Interval. A rule write or delete is accepted only ``RULE_WRITE_INTERVAL`` (1,088) cycles or more after the last
  accepted one, counted between the ``reg_ack`` cycles of their COMMIT writes. An earlier one gets
  ``COMMIT_ERR_BUSY`` and changes nothing. Exact writes and profile writes are not paced.
- Wildcard rule replaced while packets that matched it are in flight. Those packets finish with the old rule's
  instruction and actions. Their counter updates go to the rule's number, which the new rule shares, so a counter
  read after the replacement can include packets of the old rule that were in flight. Their updates are all handed
  off by the end of the 13th cycle after the replacement's ``reg_ack``.

Profiles and table configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Profile write meeting packets that use it. The profile is written in the cycle after the COMMIT check, the cycle
  of ``reg_ack``, and a packet reads its profile at T+11 with the new value seen in the same cycle. The host cannot
  tie a profile change to particular packets, so the order is free for the host, and fixed by these cycles for the
  exactness run.
- TABLE_PROFILE and TABLE_MASK writes take effect for key selects (T-2) from the cycle after the write. They do not
  move stored entries, so keys placed under the old mask may no longer be found. Host software changes them while the
  table holds no entries.
- QUOTA writes take effect for admissions from the cycle after the write. Frames already queued stay.

Counters
~~~~~~~~

- Update, snapshot and clear of one entry take effect in hand-off order. An update offered in cycle p is handed off
  at the end of the first cycle from p on with ``phase`` low. A snapshot or clear (COUNT_SELECT) is handed off in the
  first cycle with ``phase`` low in which no update is offered or waiting. The snapshot includes the updates handed
  off before it and none after, and a clear zeroes the entry at the same point. No count is lost or counted twice.
- A snapshot gives all three fields at one point, so the LO and HI words never tear.
- COUNT_SELECT written while an earlier operation has not finished gets ``reg_error`` and changes nothing.
- A snapshot or clear is handed off no later than the 18th cycle after its COUNT_SELECT write, also while the loop
  is saturated with hits.
- LOOKUP, MATCH and CYCLE: reading LO latches HI. A HI read returns the value latched by the last LO read of that
  pair.

Queues
~~~~~~

- Packet-in quota full. A decision that sends to the host while the host queue's cells plus the frame's own cells
  exceed its QUOTA is dropped with verdict HOST, counted in DROP(7) and in the host queue's DROPS. Frames already in
  the queue are sent normally. A frame's cells count against the quota until its lane reads the frame's last buffer
  word, up to about 16 lane words before the frame's last word leaves the lane.
- The same holds for a port queue, with verdict QUEUE.
- Egress start. A lane starts a frame only when ``tx_space`` covers the whole edited frame, so a started frame is
  never held by the TX FIFO's space.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Core reset. The cycles are counted from the first cycle with ``rst_n`` high, which is cycle 1, although CYCLE
  reads 0 in it. A register request in cycle 1 is answered normally, with the reset values. A COMMIT written then
  is answered once the exact tables' valid bits are cleared, in cycle 19 at the earliest. The lanes take frame words
  from cycle 1, and the table-chain loop takes parsed packets from cycle 18. A COUNT_SELECT written then is taken
  and handed off once the counter pipeline has left reset. The host bridge itself issues a waiting request in cycle
  2, and it reaches the core in cycle 3.
- Core reset and rules. The reset ends a running sweep and restarts ``RULE_WRITE_INTERVAL``, so the first rule
  write after the reset is accepted.
- USB reset. The core is not touched. The first message after the USB side returns is taken like any other.
- TX reset, RX clock reset and RX link reset. The core's registers are not touched. STATUS shows the port's link low
  while the RX link reset holds.
- Board reset. Every domain restarts, and the host bridge takes no message until the USB side has answered its clear
  handshake.
- SDRAM reset. Registers are not touched. A trace readout waits until the controller is running again and the
  dropped records are stepped over, as the trace store paragraph says.

Test case files
---------------

A case in ``tests/cases/`` is a text file of one record a line. ``#`` starts a comment. Numbers are decimal unless
written as hex digits without a prefix where the field says hex. Times are in nanoseconds from case time zero, which
is the end of the core reset.

==========================================================  =================================================
Record                                                      Meaning
==========================================================  =================================================
``profile TIME TABLE PROFILE MASK``                         key profile and 144-bit key mask (hex)
``exact TIME TABLE SLOT KEY INSTR``                         exact entry, key and instruction in hex
``delete TIME TABLE SLOT``                                  exact entry removed
``rule TIME INDEX TABLE VALUE MASK INSTR``                  wildcard rule, 144-bit value and care mask in hex
``unrule TIME INDEX``                                       wildcard rule removed
``action TIME INDEX PROFILE``                               288-bit action profile in hex
``quota TIME QUEUE CELLS``                                  output queue share in 256-byte cells
``flowread TIME TABLE INDEX``                               snapshot of an exact flow counter
``flowclear TIME TABLE INDEX``                              snapshot and clear of an exact flow counter
``ruleread TIME INDEX``                                     snapshot of a wildcard rule counter
``ruleclear TIME INDEX``                                    snapshot and clear of a wildcard rule counter
``frame TIME PORT BYTES``                                   frame offered on a PHY, bytes in hex without FCS
``bad TIME PORT BYTES``                                     the same frame sent with a wrong FCS
``packetout TIME OUTPORT BYTES``                            frame from the host
``link TIME PORT UP``                                       link change, 0 or 1
``hostrate TIME MBPS``                                      the host takes bytes at no more than MBPS MB/s
==========================================================  =================================================

The testbench applies the register records in file order, each as the register writes below, one request at a
time. The COMMIT write is issued at the record's time, and the other records' writes start at it. A counter record
is one COUNT_SELECT write (index, table, wildcard and clear as the record says). After the traffic has drained, the
testbench takes one snapshot for each ``flow`` and ``rulecount`` line of the expected results, in file order, and
compares packets, bytes and the last hit of that snapshot. It writes no other core register, because the trace
records every write.

===========  ========================================================================================
Record       Register writes, in order
===========  ========================================================================================
profile      TABLE_PROFILE, TABLE_MASK0 to TABLE_MASK4 of the table
exact        STAGE_KEY0 to STAGE_KEY4, STAGE_INSTR_LO, STAGE_INSTR_HI, COMMIT
delete       COMMIT
rule         STAGE_KEY0 to STAGE_KEY4, STAGE_MASK0 to STAGE_MASK4 (tag in [17:16]), STAGE_INSTR_LO,
             STAGE_INSTR_HI, COMMIT
unrule       COMMIT with table 0
action       STAGE_PROFILE0 to STAGE_PROFILE8, COMMIT with table 0
quota        QUOTA of the queue
===========  ========================================================================================

The host takes packet-in and trace readout bytes at 40 MB/s on average unless a ``hostrate`` record sets another
rate from its time on. Bursts at the bridge's own rate are allowed within that average.

The reference model writes the expected results of a case beside it, one record a line.

==========================================================  =================================================
Record                                                      Meaning
==========================================================  =================================================
``egress PORT INPORT SEQ BYTES``                            frame leaving PORT, without FCS
``either PORT INPORT SEQ BYTES | PORT BYTES``               frame racing a table write or a queue share
``packetin REASON INPORT TABLE SEQ BYTES``                  frame sent to the host
``flowread TIME TABLE INDEX PACKETS BYTES LAST``            the snapshot of a ``flowread`` record
``flowclear TIME TABLE INDEX PACKETS BYTES LAST``           the snapshot of a ``flowclear`` record
``ruleread TIME INDEX PACKETS BYTES LAST``                  the snapshot of a ``ruleread`` record
``ruleclear TIME INDEX PACKETS BYTES LAST``                 the snapshot of a ``ruleclear`` record
``flow TABLE INDEX PACKETS BYTES``                          exact flow counter
``lasthit TABLE INDEX LAST``                                last hit of the exact flow counter above it
``rulecount INDEX PACKETS BYTES``                           wildcard rule counter
``rulelast INDEX LAST``                                     last hit of the rule counter above it
``tablecount TABLE LOOKUPS MATCHES``                        per-table counters
``dropcount VERDICT COUNT``                                 drop counters
==========================================================  =================================================

``SEQ`` numbers the frames offered on one port from 0, counting ``bad`` frames and runts too, with packet-out
frames numbered as port 4. Frames from one input port to one output keep their order, and
frames from different input ports may interleave.

An ``either`` record gives two outcomes of one frame, the older table state first, and exactly one of them must be
seen. An outcome is a port and the frame, or ``-`` without bytes when the frame leaves nowhere. Port 4 stands for the
host, and its bytes then begin with the packet-in header word. A count written ``LOW..HIGH`` depends on such frames
and must lie in that range. Counts after a clear start from the clear, and a frame whose update can fall on either
side of a clear or a read is counted as a range.

``LAST`` is a window of core cycles counted from case time zero, in which the last update of the counter must fall,
written ``LOW..HIGH``. ``-`` means the counter was never hit since the last clear, so COUNT_LAST_HIT reads zero, and
``-..HIGH`` means either of the two. A testbench whose case time zero falls at core cycle C0 (the value of CYCLE at
that time) adds C0 to both bounds. The register passes when COUNT_LAST_HIT x 1,024 lies between LOW + C0 rounded
down to a multiple of 1,024 and HIGH + C0.

The model derives the window from the frame's offer time T and its n bytes. The earliest update is the end of the
frame on the wire, T + 8 (n + 12) ns. The latest is the latest decision time of the model's timing table, T + 8 (n +
12) + 7 n + 3,000 ns, plus 400 ns for the last table step. Packet-out frames start their window at T. The window of
the counter runs from the latest earliest update of the frames that surely hit it to the latest latest update of the
frames that may hit it. The times are turned into cycles at 20 ns with 100 ppm of drift either way, and two cycles
are added on each side.

The expected results hold only if the testbench commits each write record within 4 us of its time, issues each
counter record within 4 us, takes egress frames at line rate and packet-in frames at the host rate above, reads out
the trace only after the counter check, and keeps the offered load within the rates of the core. They also assume
that every frame goes on the wire at its time. A frame that a PHY holds back behind the board's PAUSE reaches the
queues later, and its own queue outcome and those of the frames that share a queue with it can then differ.

Trace comparison
~~~~~~~~~~~~~~~~

A record file holds one record a line as 64 hex digits, bits [255:0] with the most significant first, in stored
order, and ``#`` starts a comment. ``model/check_trace.py CASE FILE`` compares such a file with the records that the
model expects from the case, and fails on any difference, a missing or extra record, a gap record or a line that is
not a record. These fields depend only on cycle timing and are not compared, except where the rules below use them:

- the stamp of every record
- the order between records of different kinds, and between packet and packet-in records of different input ports
- the cycles from the decision to the stamp, the cycles from the first lane word to the decision and the head cell
  of packet records
- the cycles from the COMMIT write to the stamp of commit records
- the cycle counts in words 3 and 2 of packet-out and packet-in records, except the packet-out frame length
- the PAUSE bits of link records, and how the rise of the four links at the start and changes closer than 5.3 us
  are spread over records

Everything else is compared. Sequence numbers must count from 0 without a gap. Packet records are compared per input
port in the order of their per-port sequence number, register writes and commits each in the order of the case,
packet-out records in case order and packet-in records per input port. Each link record must start from the state
that the one before it left, and the link states must follow the case's changes. Unused bits must be zero. Records
of one kind must keep their stamps in order, as the trace records above state, and the decision cycles (stamp -
word 3) of one input port's packet records must rise with their per-port sequence numbers.

A case with a core reset (``# testbench: reset_at``) is compared in two parts, split where the sequence numbers
start again at zero, and there must be exactly one such restart. Each part is checked as above, with these rules
added:

- Before the reset, the writes of the case records up to the reset time come first, then the CONTROL write of the
  soft reset, which may be missing.
- After the reset, the first record is the link and PAUSE record of stamp 0 from state zero, with all four links up.
  The writes of every table record applied before the reset follow in case order, without the counter records,
  and then those of the later records. The testbench takes no final snapshots in such a case.
- Per input port, the records before the reset follow the case's frames from the first. A frame may have no record
  only if the model cannot place its record surely before the reset time. Once a frame has lost its record, no later
  frame of the port has one in the same stream (drop records, or the frames sent on one queue), and once a frame was
  taken without a decision, no later frame of the port has one before the reset.
- A frame that starts on the wire 4 us or more after the reset time must have its record after the reset, where the
  per-port numbers run from zero without a gap.
- After the reset, a packet record places its frame between the write records by its own cycles. The frame meets at
  least the table state of the last case record whose writes ended before its first lane word was taken, and at
  most that of the last case record whose writes began before its decision.

Rule writes, queue shares, link changes, packet-out and packet-in are not followed across a core reset, and a case
with a reset that has any of them fails with an error. A table state inside a key profile's six writes is not
modelled.

Board registers
---------------

The board logic answers the register range 0x0800 to 0x0FFF itself. The block (``ofp_board_regs``) runs on
``clk_core`` and sits between the host bridge's register master and the core's register bus. A request outside the
range leaves the block in its own cycle with its fields unchanged and passes one register stage in the board top, so
the core sees it one cycle later. The stage breaks the path of a register write across the die from the host bridge to
the table writer. It drops a request in a cycle with ``rst_core`` high. The core's answer goes back to the bridge
unchanged and in its own cycle, so every core register access from the host takes one ``clk_core`` cycle (20 ns)
longer than the core's own answer, while the board's own registers are not delayed. A request inside the range never
reaches the core and leaves no trace record. It gets exactly one ``reg_ack``, two cycles after ``reg_req``. The host
keeps one request outstanding, so a board answer and a core answer never meet.

``reg_error`` is set, and nothing changes, for an address in the range that the table below does not name, an address
that is not a multiple of 4, a write to a read-only register, and a write to MDIO_COMMAND or MDIO_WRITE_DATA while
the MDIO master is busy. Read data is zero with ``reg_error``. The stored fields and the counters reset to zero on
the board reset.

====================  =================  ===  ==================================================================
Register              Address            R/W  Fields
====================  =================  ===  ==================================================================
HOST_STATUS           0x0800             R    ``usb_up`` [0]
HOST_DROPS            0x0804             R    dropped host messages, 32 bits
MDIO_COMMAND          0x0810             RW   register [4:0], PHY address [12:8], port [17:16], write [20].
                                              Writing start [31] as 1 starts a frame. Reads give busy in [31].
MDIO_WRITE_DATA       0x0814             RW   data of a write frame [15:0]
MDIO_STATUS           0x0818             R    busy [0], no answer [1], read data [31:16]
PORT_STATUS (p)       0x0900 + 0x40 p    R    link [0], partner PAUSE in force [1], XOFF sent [2], in-band link
                                              [4], in-band speed [6:5], in-band full duplex [7], RX counters valid
                                              [8], TX counters valid [9]
RX_FRAMES (p)         0x0904 + 0x40 p    R    good data frames received, those then dropped for a full FIFO
                                              included
RX_OVERFLOW (p)       0x0908 + 0x40 p    R    good data frames dropped because the RX FIFO was full
RX_FCS_ERRORS (p)     0x090C + 0x40 p    R    frames of 64 to 1,538 bytes without RX_ER and with a wrong FCS
RX_RUNTS (p)          0x0910 + 0x40 p    R    frames shorter than 64 bytes without RX_ER, whatever their FCS
RX_PAUSE (p)          0x0914 + 0x40 p    R    PAUSE frames obeyed (to 01-80-C2-00-00-01, opcode 1, good FCS)
TX_FRAMES (p)         0x0918 + 0x40 p    R    data frames sent
TX_PAUSE (p)          0x091C + 0x40 p    R    PAUSE frames sent, XOFF and XON
TX_LINK_DISCARDS (p)  0x0920 + 0x40 p    R    frames from the core discarded at the TX bridge without link
RX_OVERSIZE (p)       0x0924 + 0x40 p    R    frames longer than 1,538 bytes without RX_ER, whatever their FCS
RX_CODE_ERRORS (p)    0x0928 + 0x40 p    R    frames with RX_ER on any byte between the SFD and the end of RX_DV
RX_LINK_DROPS (p)     0x092C + 0x40 p    R    frames lost to a link or RX clock reset, as in the port counters
====================  =================  ===  ==================================================================

A received frame runs from the byte after its SFD to the end of RX_DV, and its length includes the FCS. Each
frame is counted in at most one of RX_FRAMES, RX_PAUSE, RX_CODE_ERRORS, RX_RUNTS, RX_OVERSIZE, RX_FCS_ERRORS and
RX_LINK_DROPS. The receiver decides in this order:

1. RX_ER on any byte of the frame gives RX_CODE_ERRORS.
2. Otherwise a length below 64 bytes gives RX_RUNTS, and a length above 1,538 bytes gives RX_OVERSIZE.
3. Otherwise a wrong FCS gives RX_FCS_ERRORS.
4. Otherwise a PAUSE frame gives RX_PAUSE, any other MAC control frame (EtherType 0x8808) is dropped and counted
   nowhere, and a data frame gives RX_FRAMES, and RX_OVERFLOW as well when the RX FIFO has no room for it.

RX_ER on a preamble byte or on the SFD, or a byte other than 0x55 before the SFD, starts no frame. The bytes up to
the end of RX_DV are then ignored and counted nowhere.

PORT_STATUS bits [2:0] are the ``link_up``, ``pause_rx`` and ``pause_tx`` levels that the core sees. The in-band
bits are the PHY's status nibble between frames (speed 0 is 10 Mb/s, 1 is 100 Mb/s, 2 is 1000 Mb/s). A port has link
only at 1000 Mb/s full duplex, so a PHY that reports 100 Mb/s shows in-band link with link [0] low. Other MAC control
frames are dropped at the receiver and counted nowhere. HOST_DROPS extends the bridge's 16-bit count, which the
response messages still carry, by counting its wraps on ``clk_core``.

Port counters
~~~~~~~~~~~~~

Each port counter is 32 bits, wraps, and is counted in the domain of its event: the RX counters on the port's RXC,
the TX counters on ``clk_tx``. It reaches ``clk_core`` as a Gray-coded copy, not through a snapshot handshake,
because a snapshot would wait forever on a port whose RXC has stopped. An event enters the count at most once every
third source clock (24 ns at 125 MHz, longer than the core's 20 ns period), so the Gray copy never changes more than
one bit between two core edges. Every bit passes a two-flop synchronizer, and a read takes all 32 bits from the
synchronizer outputs at one edge, so a read returns a value that the counter really held and is never torn. Under
the highest event rate of the MACs (one event every third RXC cycle) that value is at most 148 ns older than
``reg_req``.

Only the board reset clears the counters. For each port and each of its two domains, the core side asks for the
clear and holds the request until the counting side has answered. Until then the counters of that domain read as
zero and their valid bit in PORT_STATUS is low. A port whose RXC is absent keeps its RX counters invalid until RXC
runs. The other resets leave every counter alone:

- RX clock loss and RX link reset. The counts stay and reads return them. An RX event is counted five RXC cycles
  after its frame's commit or drop, when the commit becomes final, so an event from the last cycles before RXC
  stopped shows once RXC runs again. A frame that either reset loses is counted in RX_LINK_DROPS, as below.
- TX reset. The TX counts stay. A frame cut on the wire by the reset is not counted as sent.
- Core reset, soft reset included. The board registers keep their contents. A board request in a cycle with
  ``rst_core`` high is ignored like the core's own requests, and the host bridge answers it with an abort. A request
  in the first cycle after ``rst_core`` falls is answered normally.
- USB reset. HOST_STATUS shows ``usb_up`` low, and the board registers are not touched.

Frames lost to a reset. RX_LINK_DROPS counts two kinds of frame, each once:

- A frame cut by the RX link reset or the RX clock reset. The receiver had taken the frame's SFD and had not yet
  committed or dropped it when the reset took hold, so the frame has no other event.
- A frame whose outcome the RX clock reset undid. Its commit or drop, with its counter event, was not yet final
  when the reset took hold, so the event never reaches RX_FRAMES, RX_OVERFLOW, RX_PAUSE or an error counter. This
  covers a frame that ended fewer than 9 RXC cycles before RXC stopped and a frame that ended on the returning
  edges before the reset took hold, whatever its checks gave. The RX link reset alone never undoes an outcome.

A MAC control frame other than PAUSE is counted nowhere, here too, and bytes that start no frame are not counted.
Both kinds are counted on the port's RXC in the cycles after the reset takes hold, while the RX domain is still in
that reset. The reset only takes hold on an RXC edge, so a frame cut by a stopped RXC is counted once RXC runs
again, and not while it stays stopped. One reset can give several events at once (a cut frame and up to six undone
outcomes). They enter the count one per three RXC cycles like every other event, so all of them are in the count
24 RXC cycles after the reset takes hold, and a read returns them from then on within the 148 ns above. A clock
reset lasts longer than that, so the count is complete before the port rejoins.

The in-band nibble is taken on RXC once five idle bytes in a row agree, so it changes at most once in five RXC
cycles. It crosses through two-flop synchronizers, and ``clk_core`` takes it when two samples in a row agree. It keeps
its last value while RXC is stopped and returns to zero in the RX clock reset.

==================================  ==========  ==========  ===========================================
Signal                              From        To          Method
==================================  ==========  ==========  ===========================================
``count_gray``, counters 0 to 4     clk_rx      clk_core    32-bit Gray copies, one step per three
and 8 to 10                                                 clocks, per port
``count_gray``, counters 5 to 7     clk_tx      clk_core    32-bit Gray copies, one step per three
                                                            clocks, per port
``inband_status``                   clk_rx      clk_core    4 bits, five clocks between changes, two
                                                            equal samples, per port
counter clear request               clk_core    clk_rx      ofp_sync, four-phase handshake, per port
counter clear request               clk_core    clk_tx      ofp_sync, four-phase handshake, per port
counter clear acknowledge           clk_rx      clk_core    ofp_sync, four-phase handshake, per port
counter clear acknowledge           clk_tx      clk_core    ofp_sync, four-phase handshake, per port
MDIO pins                           pins        clk_core    ofp_sync
==================================  ==========  ==========  ===========================================

MDIO master
~~~~~~~~~~~

One clause 22 master (``ofp_mdio``) serves the four PHYs through their own MDC and MDIO pins, one bus at a time,
chosen by the port field of MDIO_COMMAND. We chose one shared master because management accesses are rare and never
need two buses at once, and because the four PHYs may be strapped to the same PHY address, which a port select
handles without any address plan. MDC runs only on the selected port, and the other MDC pins stay low. MDIO is open
drain: the master drives a pin low or releases it to the board's pull-up.

MDC is ``clk_core`` divided by 20, 2.5 MHz, high and low for 200 ns each. Every frame has a preamble of 32 ones,
takes 64 MDC periods (25.6 us) and ends with MDIO released and MDC low. The master changes MDIO 20 ns after MDC falls
and samples read data at the pin 60 ns before MDC rises, 340 ns after the previous rising edge, which covers the
PHY's output delay of up to 300 ns.

A write is two register writes: MDIO_WRITE_DATA, then MDIO_COMMAND with write [20] and start [31] set. A read is
MDIO_COMMAND with start set and write clear. Busy is high from the cycle after the starting ``reg_req`` until the
frame ends, and the host polls MDIO_STATUS until busy falls. The read data and the no-answer bit then belong to the
last read frame. No answer is set when no PHY pulled the second turnaround bit low, and the read data is then
0xFFFF. A board reset stops a frame and releases the pins. A core reset does not.

The board pull-up on each MDIO line and the PHY's 300 ns output delay are assumed, and must be checked against the
board and the PHY data sheet.

Testbench access
~~~~~~~~~~~~~~~~

The board testbench reaches the host side through the USB FIFO pins. Its bridge chip model drives ``CLKOUT``,
``RXF#``, ``TXE#`` and read data with the timing above and reports any ``RD#``, ``WR#``, ``OE#`` or write data that
misses the 8 ns setup. Register reads and writes, table writes through the staging registers and COMMIT, deletes,
counter snapshots and clears, board and trace store registers and packet-out frames go in as messages. Responses,
packet-in frames and trace readout come back as messages. The host behind the chip takes outbound bytes at
40 MB/s on average and at most 64 bytes ahead of that rate, or at the rate that a ``hostrate`` record sets.

The core's register ports in ``ofp_board_top`` are driven by the register stage alone, so a testbench that forces
``core.reg_*`` reaches the core directly. The board testbench keeps this as a faster variant for cases whose table
records follow each other more closely than the bridge can carry them, and then also drives ``core.po_*`` and
takes ``core.pi_*``. Such accesses bypass the board registers and the trace store.

A case can also stop ``CLKOUT`` three times for 3 us, cutting a packet-out, a read request and the answers to a run
of reads. After each stop the testbench puts a read into the chip in the first USB clock after the USB side leaves its
reset. The host side then accepts only the old-state bytes of the Resets paragraph above, on the first four edges
after ``CLKOUT`` returns. A ``hostrate`` case slows the host below the rate of its packet-in traffic, so that the
host queue's share fills and HOST drops are counted in DROP(7) and in the host queue's DROPS alike.
