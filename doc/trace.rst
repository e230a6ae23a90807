Trace capture and SDRAM controller
==================================

The trace path has three parts. ``ofp_trace`` sits in the core and turns packets and boundary events into 256-bit
records. ``ofp_trace_store`` moves them into the ``clk_sdram`` domain and keeps them in the SDRAM ring until the host
reads them. ``ofp_sdram`` drives the SDRAM through the I/O cells of ``ofp_sdram_phy``. The record formats, the store's
registers and its loss rules are in the interface document.

Record writer
-------------

A packet record is written when the packet's fate is settled. Retire gives the final verdict once per decision and in
decision order, so the writer keeps the fields of each decision in a four-entry FIFO between the chain's handshake
(``dec_valid`` and ``dec_ready``) and the verdict. Retire holds at most two decisions in that interval.

- A dropped packet's record is complete at the verdict and waits in one register.
- A forwarded packet's fields go into a 128-entry pending store indexed by the frame's head cell. Each of the five
  queues keeps the order of its cells in a linked list of 128 entries. An egress start on queue q takes the oldest
  cell of q, reads its entry and completes the record with the start cycle. Every queued frame holds at least one
  buffer cell until it has started, so 128 entries always suffice.
- The entry has 154 bits, more than the 144 of four EBRs, so it is split. 143 bits sit in the block RAM (four EBRs of
  36 bits through ``ofp_sram_1r1w``, one bit unused): the sequence number, length, input port, decision cycle,
  lane wait, tuple digest, the six pop, push and TTL flags, the ten set-field valid bits and the DSCP and ECN slot.
  The lookup path, the last table and the table-miss flag (11 bits) sit beside it in LUT RAM (24 DPR16X4) and are
  read with the same two-cycle delay. The lane wait is kept at the 23 bits that the record holds. The set-field
  values are not in the record and are not stored.
- A head cell is reused only after its frame has started and given its cells back, which takes far longer than the
  walk from the start to the pending read. A lane starts its next frame at least 20 cycles after its last, and the
  walk must pair a start before then. ``ofp_trace_records`` asserts in simulation that no start waits more than 12
  cycles (``WALK_LIMIT``). The longest wait in the exactness run (seed 1) was 2 cycles, with starts of one lane 31
  cycles apart at the closest, and a limit of 1 made the assertion fire in the core testbench.

Events wait in one register per source and move in a fixed order into a 16-entry event FIFO in LUT RAM. The output
takes start records first, because the pending read cannot wait, then drop records, then events. The walker stops
while a drop record waits, so that record leaves within three cycles, well inside the five cycles between two
verdicts. A loss inside the writer is not expected under the core's rates. It is still counted and leaves a gap
record with information 0x001 from the writer itself.

The writer needs these inputs, all on ``clk_core``:

==================================  =======================================================================
Input                               Source and timing
==================================  =======================================================================
``dec_valid``, ``dec_ready``, dec   the chain to egress handshake, the record's fields are taken in its cycle
``verdict_valid``, ``verdict``      retire's admit cycle (``ofp_retire.verdict_valid`` and ``verdict``), one
                                    pulse per decision, not yet on the ports of ``ofp_egress``
``start_valid[4:0]``                ``ofp_egress``, one pulse per frame started on queue q
``commit_valid``, ``commit_info``   ``ofp_chain``, one pulse per accepted commit
``reg_req``, ``reg_write``,         the core's register bus inputs, writes only
``reg_addr``, ``reg_wdata``
``rx_valid``, ``rx_ready``,         the core's ingress lanes, for the lane stamps
``rx_last``
``po_*``, ``pi_*``                  the core's packet-out and packet-in lanes, handshakes and last words
``link_up``, ``pause_rx``,          the core inputs, registered once here
``pause_tx``
``cycle``                           the core's cycle counter
==================================  =======================================================================

The table path of the packet record comes from the decision (``decision_t.path``), which the chain fills at each
table's action merge.

The writer is reset with the core, and the trace store is not. Records already offered therefore survive a core
reset, and those still inside the writer are lost. No gap record is written for them, because the loss count is
cleared with the rest of the writer, and the restart of the sequence numbers marks the place instead. The writer's
copy of the link and PAUSE inputs starts from zero, so when any of them is set in the first cycle after the reset,
a link and PAUSE record with stamp 0 follows, behind the configuration record of a write in that cycle. The
interface notes list what a trace holds across the reset, and ``model/check_trace.py`` follows it there.

Lane stamps
-----------

A replay must offer each frame in the cycle its first word was taken, and no other record gives that cycle, so the
packet record carries it in bits [22:0]. ``ofp_trace_lanes`` keeps one FIFO of 24-bit cycle stamps for each of the
five ingress lanes (four ports and packet-out). The first word of a frame pushes the cycle in which it was taken,
and the frame's decision, which names its lane in ``in_port``, pops the oldest stamp of that lane. The record then
holds the cycles from the stamp to the decision. This works because every frame taken leaves exactly one decision,
parse drops included, and the decisions of one lane leave the chain in the order the lane took the frames. Both
rules are asserted in simulation. The loop itself is not touched.

On the packet-out lane the header word is not counted. The first word is the one after a header word that does not
end its message.

Each FIFO has 32 entries in LUT RAM. A lane holds at most 31 frames between the first word and the decision:

- one frame in the lane whose first buffer word waits for a header slot, and the next one, whose first lane words
  are already in the lane's assembly register
- 12 frames in the lane's header slots
- 8 frames that the parser has released and not yet handed to the loop (its room is 9, and one of them is being
  read and still holds its slot)
- 8 packet contexts in the loop and one decision in the loop's output register

The lane inputs are registered with the other event inputs, so the stamps and the decision cycle are delayed alike.

A commit of an exact entry waits for a probe slot in the loop, so the time from the COMMIT write to the commit
depends on the traffic. The commit record gives it in word 3, from the cycle of the last COMMIT write seen on the
register bus. The host waits for each COMMIT write's acknowledge, which comes with the commit, so that write is
always the one committed.

SDRAM controller
----------------

The controller runs on ``clk_sdram`` at 100 MHz. The part is 32 MB, four banks of 4,096 rows of 512 columns of 32
bits, so it holds 2^20 records. Each request is one record, written or read as a burst of eight 32-bit words. Record
r lives in bank r[7:6], row r[19:8] and columns r[5:0] x 8, so a stream of records fills one row of a bank (64
records) before it moves on to the next bank. A12 stays low. Rows stay open until another row of the same bank,
or a refresh, needs the bank. A request is taken into a holding register, and the decision for it is registered and
carried out in the next cycle, to keep the bank compare off the command registers.

The timing figures are those of common 133 MHz and 143 MHz SDR parts. They are assumed and must be checked against
the data sheet of the part fitted.

================  ============  ===========  ====================================================
Figure            Data sheet    Cycles       Note
================  ============  ===========  ====================================================
tRCD              18 ns         2            assumed
tRP               18 ns         2            assumed
tRAS              42 ns         5            assumed, row closed only by the controller
tRC               60 ns         6            assumed, covered by tRAS + tRP
tRFC              70 ns         7            assumed
tWR               2 clocks      2            assumed
tRRD              12 ns         2            assumed
tMRD              2 clocks      2            assumed
tREFI             15.6 us       1,500        assumed (4,096 rows in 64 ms), set 4% short
power-up wait     200 us        20,000       assumed, then precharge all and 8 refreshes
CAS latency       2 or 3                     parameter, tAC 6 ns at 100 MHz assumed
================  ============  ===========  ====================================================

The mode register sets a burst of 8, sequential order and programmed write bursts. The refresh interval is 62 cycles
short of 15.6 us, because a refresh that falls due waits for the command in progress.

Every output leaves an ODDRX1F that drives last cycle's value while ``clk_sdram`` is high and this cycle's while it is
low, so the pins change at the falling edge. The SDRAM clock pin is driven high in the high phase, so the SDRAM
samples half a period after each change. The DQ drive enable follows through a falling-edge register. Read data is
captured in fabric registers under the DQ pads on ``clk_sdram_capture`` (216 degrees, from the clock and reset plan),
because the pads' I/O cells already hold the output register on ``clk_sdram``, and is moved to ``clk_sdram`` by one
register 4 ns later. The controller takes the first word of a read 7 cycles after the READ command register
(``PHY_DELAY`` 5 beyond the CAS latency). A write follows a read by at least CAS latency + 9 cycles, so the SDRAM has
released DQ before we drive it.

SDRAM reset
-----------

``rst_sdram`` follows PLL1's lock, so a loss of the SDRAM clock resets the controller while the core keeps running.
The array then goes without refresh for an unknown time, and we treat its contents as lost.

- The ring pointers are reset only by the board reset, so their Gray copies towards ``clk_core`` never jump. The
  read pointer steps over the stored records one every third clock after the reset, and no read is issued until it
  has caught up.
- A count (``held``) follows every record taken out of the record crossing and not yet committed to the readout
  crossing. The reset adds it to the loss count, and a gap record with information 0x002 and that count is the
  first record written after the reset, even when the count is zero.
- The oldest lost record sits in the array, so its stamp and number are gone. The gap record carries those of the
  last record taken out of the crossing (``last_taken``), 80 flops on ``clk_sdram``, which is the newest lost
  record whenever the count is not zero.
- ``rst_sdram`` is registered from the board reset and ends a clock after ``sys_sdram``. The store counts a reset
  only once it has run (``started``), so a board reset leaves no gap record.
- Records offered during the reset wait in the record crossing. Once its 16 records are full, the core side counts
  the losses and writes its own gap record (information 0x001) as before.
- Words already committed to the readout crossing survive and reach the host before the gap record. A record read
  only in part is dropped on the SDRAM side, so the host bridge still receives whole records only.

``tb/run.sh store`` runs the store, the controller and a behavioural SDRAM at the controller's ports through such a
reset. The host takes 12 records, the clock stops for 3 us while 40 more records arrive, and the rest are read after
the controller has started again. All 120 records are accounted for, 71 read, 24 in the SDRAM gap record and 25 in
the crossing's gap record, with every sequence number in order. The SDRAM gap record names record 39, the newest of
the 24 lost. The resets are released as the board releases them, ``rst_sdram`` a clock after ``sys_sdram``. The
testbench fails on a store without the SDRAM gap record, and on the store before ``started`` and ``last_taken``,
which gave a second, empty SDRAM gap record at the start and a zero number. The I/O cells and the SDRAM model were
not part of that run.

Bandwidth
---------

The figures below come from the controller, the I/O cell models and the SDRAM model in simulation, at 100 MHz and
CAS latency 2, with refresh running every 750 cycles for the 8,192-row part assumed then. Refresh now runs every
1,500 cycles, which was not measured and can only raise the figures.

=========================================================  ============  ===============================
Traffic                                                    Measured      Against
=========================================================  ============  ===============================
sequential writes, a request always waiting                346.6 MB/s    190 MB/s of packet records
writes with one read of another row after every eight      272.3 MB/s    190 MB/s, with 34.0 MB/s read
=========================================================  ============  ===============================

A sequential write costs 8 data cycles and one decision cycle per record, plus a precharge and activate every 64
records and a refresh every 750 cycles. Without the decision cycle the same run gave 391.5 MB/s, so the decision
register costs about a tenth. Both figures lie above the 190 MB/s that packet records need at line rate. The mixed
figure lies below the 280 MB/s usable of the requirements, because every read of another row closes and reopens a
bank. The readout itself is bounded by the host bridge at 40 MB/s.
