# Directed core testbench

`tb_core.sv` drives `ofp_core` directly: the four ingress lanes, the register bus and the TX and packet-in handshakes, which are always ready. Inputs change at the falling edge of `clk_core`. Every case resets the core before each trial and sweeps the cycle of the racing COMMIT or COUNT_SELECT write against a stream of frames, one cycle per trial, so the write falls in both phases and the lookups fall at every reachable offset of the race window.

Besides the boundary ports, the testbench watches four points inside the core by their instance ports:

| Signal | Used for |
|---|---|
| `chain.tcam.search_valid`, `search_key` | the search cycle T of each lookup |
| `pkt_valid`, `pkt_ready`, `pkt_tuple` into the chain | arrival of a packet context |
| `dec_valid`, `dec_ready`, `dec` out of the chain | the packet's verdict, action set and lookup path at retire |
| `count_valid`, `count` into the statistics block | each flow and rule counter update and its cycle |
| `chain.g_table[t].exact.key_we` | the cycle a key is written |

The sequence number of each frame rides in `ip_src`, which the exact keys leave out (profile 0 with `in_port` masked, so one flow uses all four lanes). Lookups of table 0 issue in arrival order and the writer's probe raises no search, so the k-th search with a flow's key belongs to its k-th packet. The testbench checks that the counts agree before it uses the pairing. In the rule case the sequence number is part of the search key itself.

## Running

`tb/run.sh core` (or `tb/core/run.sh`) builds the testbench with `rtl/asic` and with `rtl/ecp5` into `build/tbcore/` and runs every case on both builds in parallel. It prints a PASS or FAIL line per case and build and ends with `N passed, M failed`. A build failure, a time-out (300 s per case) or a missing PASS line counts as a failure. The C++ is compiled with `-O0`, because the inlined cases make one large coroutine per case that takes minutes to optimize. A run of all ten cases took 109 to 118 s on a loaded machine (about 70 s to build, the rest in the cases), against 73 s for the nine cases before `rule_counters`. That case is the longest on both builds (13 s ASIC, 30 s mapped), mostly in its 48 reset trials, each of which waits out the rule-write interval.

`tb/core/run.sh faults` copies `rtl/core` and `rtl/asic` into `build/tbcore/fault_N/`, plants one fault per copy with `sed`, builds the ASIC build and runs the case named for that fault. Each fault must make its case fail. This takes about four minutes and is not part of `tb/run.sh core`. In the last run of the whole list, on the release 3 RTL, 13 of the 14 faults were caught, and the `path` fault matched no line, because the packet record now carries a valid bit beside the path. Its edit was brought to the new line and caught alone. The two rule byte RAM faults were run alone through the same script, and each was caught. The `counters` case passes on both of them, in both builds.

## Cases

| Case | Race | Checked against the interface notes |
|---|---|---|
| `replace` | valid exact slot overwritten with another key while the old key streams on four lanes, slot as candidate 0 to 3, 16 write cycles each. Delete followed at once by a write of another key into the slot, slot as candidate 0 and 3. | No old-key packet takes the new instruction. Each gets the old one or misses. A packet whose slot read (T for candidates 0 and 2, T+1 for 1 and 3) is before the reg_ack cycle hits, and one whose read is in or after it misses. Busy is high until the key write and low after it, a commit during the drain is refused with ERR_BUSY, the drain ends within 200 cycles. The freed slot is written in the cycle of its reg_ack. After the commit the new key hits and the old key misses. The counters of both counter indices move by exactly their packets. |
| `drain_cycle` | the overwrite of `replace`, slot as candidate 0 | The new key is written in the second cycle after retire has taken the decision of the last context that arrived before the reg_ack cycle, and not before the second cycle after reg_ack. At least one trial must have a decision after the clear. |
| `in_place` | instruction-only replacement of the live flow, slot as candidate 0 and 3 | No packet misses. A packet whose T+7 is at or after reg_ack takes the new instruction and an earlier one the old. Once one takes the new, no later one takes the old. Counts go to each instruction's counter index. |
| `rule` | rule 5 (TCP to port 1) replaced by UDP to the host under a mixed TCP and UDP stream, 16 write cycles. Second rule write 1,087 and 1,088 cycles after the first, in both phases. | reg_ack two cycles after the COMMIT write. A search at or before reg_ack uses the old rule and its instruction, a later one the new. No TCP packet is sent to the host, in decisions or packet-in frames. Each rule counter update is offered 12 cycles after its search, and old-rule updates are handed off by reg_ack + 13. The early write gets reg_error and ERR_BUSY and changes nothing, the one at the interval is taken. |
| `goto` | exact goto to the same table, to a lower one and from table 3, rules likewise | reg_error, ERR_GOTO and no accepted count for each. A packet does not see the refused entries. Gotos 0 to 2 to 3 are taken and a packet walks them. |
| `counters` | two flows sharing one counter index from four lanes of 16-byte frames, tables 0 and 1 at one index, a clear swept over 32 cycles of a 15-cycle update period, a carry between LO and HI reads, snapshots under full load | Every snapshot equals a reference that applies updates and host operations in hand-off order, with the hand-off cycles of the statistics notes. No update spacing below 2 cycles. Spacings 2 and 4 and adjacent table 0 and table 1 updates occur. A clear neither loses nor double-counts. The HI words read after a carry still belong to the earlier snapshot. |
| `first_cycle` | ID, CYCLE_LO, COMMIT and COUNT_SELECT written in the first cycle after reset, and a frame on every lane in that cycle | ID and CYCLE_LO give their reset values. The COMMIT is answered in cycle 19 or later, and the frames reach the loop from cycle 18. Each frame's outcome matches its lookup cycle against the commit. The snapshot gives the count kept through the reset. |
| `edits` | set-field of the L4 destination port on UDP frames with checksums 0x0001, 0, 0x1234 and 0xFFFF and on TCP frames with 0x0001 and 0x1234. Two contradictory headers, one refused at the IPv4 version and one at the L4 length. | Each checksum follows RFC 1624. The UDP result zero is sent as 0xFFFF, a received UDP zero stays zero, and the TCP result zero stays zero. Both contradictory headers give verdict PARSE with a tuple of `in_port` alone. |
| `path` | one frame at a time through table 0 exact to table 2 rule to a table 3 miss, a table 0 miss, a table 0 hit that is sent, and a contradictory header | The decision's path and bits [31:24] of the frame's one packet record are E1, 03, 01 and 00 (two bits per table, table 0 lowest), with verdicts MISS, MISS, FORWARD and PARSE. |
| `rule_counters` | rule 71 and rule 6 each hit by two flows from four lanes of 16- to 24-byte frames, with a snapshot under traffic and the other 71 rule counters read before and after. A clear of rule 71 swept over 32 cycles of a 15- to 17-cycle update period. A carry of rule 71 between LO and HI reads. Core resets of 1, 2 and 3 cycles, their first cycle swept over 16 cycles of a stream that updates rules 6 and 71. | Every snapshot equals the reference of `counters` in packets, bytes and last hit. The bytes moved equal the lengths of the frames offered, and no other rule counter moves. Spacings 2 and 4 occur on each rule. A clear neither loses nor double-counts. After a reset each entry holds exactly the updates written by the end of the first reset cycle, and its bytes and last hit belong to the same updates as its packet count. |
| `staging` | the nine profile staging words, words 5 to 8 at 0x24C to 0x258 behind COMMIT and COMMIT_STATUS, each written with its own value and read back | After every staging write COMMIT_STATUS shows the same accepted count, no error and no busy, and no commit record is offered. Every word reads back what was written to it once all nine are written. The COMMIT of the profile raises the count by exactly one. A UDP and a TCP frame of the flow then leave with ETH_DST and DSCP from words 2 to 4 and ETH_SRC, IP_SRC, IP_DST, L4_SRC and L4_DST from words 4 to 8, their IPv4 TTL decremented, one joined RFC 1624 update of each checksum, and the tag and label values of the profile, whose valid bits are clear, nowhere in the frame. |

The counter carry is set up by writing the counter memory (`stats.g_table[0].u_counters.mem`) from the testbench. The rule counter carry writes both rule memories, `stats.u_rule_counters.mem` for packets and last hit and `stats.rule_bytes` for bytes. Each trial reads the preloaded entry back through the registers first, so a changed memory layout fails the case instead of passing it.

The reset trials of `rule_counters` start the stream about 100 cycles before core cycle 2,048, where the last-hit stamp steps from 1 to 2, and drop `rst_n` between cycles 2,044 and 2,059. Frames still on the lanes are dropped with the reset. Frame lengths change from one frame to the next, so an entry whose bytes and packets come from different updates cannot match any run of its updates.

## Results

Both builds gave the same results. The figures below are those of the release in which each case was added, and every case passed again on both builds on the release 3 RTL.

| Case | ASIC | Mapped | Figures |
|---|---|---|---|
| `replace` | pass | pass | 96 trials, search offsets -10 to 6 from reg_ack (even only, as both fall on issue cycles), slot reads at -1 all old and at 0 all missed, drain 23 to 29 cycles |
| `drain_cycle` | pass | pass | 16 trials, every write set by a decision taken after the clear |
| `in_place` | pass | pass | 32 trials, search offsets -12 to 0 |
| `rule` | pass | pass | 16 trials, search offsets -6 to 6, all odd and even |
| `goto` | pass | pass | 8 refusals, 2 accepted gotos |
| `counters` | pass | pass | spacings 2 (8 times), 4 (75), 6 (76), 221 adjacent table pairs, clears 0 to 8 cycles after an update |
| `first_cycle` | pass | pass | COMMIT answered in cycle 28 after reset |
| `edits` | pass | pass | 4 UDP and 2 TCP checksums, 2 contradictory headers |
| `path` | pass | pass | 4 frames, one packet record each |
| `rule_counters` | pass | pass | spacings 2 (8 times), 4 (75), 6 (76) on each rule, clears 0 to 8 cycles after an update, 48 resets (24 starting in each phase) that lost 54 updates, 9 updates written in a first reset cycle and kept, 9 held in stage 2 by a phase-0 reset and dropped, last kept stamp 2 in 9 of 96 entries |
| `staging` | pass | pass | 134 checks, both frames equal to the expected ones byte for byte |

Snapshot wait under the fullest load the loop reaches with two-table chains of 16-byte frames, over 24 write cycles: 10 to 22 cycles from the COUNT_SELECT write to done, with up to 86 % of the hand-off slots between the write and the hand-off taken by updates. The hand-off came at most 14 cycles after the write, inside the bound of 18 cycles that `ofp_stats` asserts, and a limit of 8 made the assertion fire in this case. The trace writer's walk assertion (`WALK_LIMIT`, 12 cycles) fired in this case with a limit of 1.

## Findings

- An overwrite's drain used to end on the retire pointer of the context ring, up to five cycles before retire took the last decision, so its write cycle could not be told from outside the loop. The writer now counts the decisions taken, and the drain is 5 cycles longer.
- The writer's probe owns the issue slot whose search would fall at reg_ack - 6 in an exact commit, so no lookup ever sits there. The sweeps treat that offset as unreachable and check that it stays empty.

## Planted faults

| Fault | Case | Seen |
|---|---|---|
| rule instruction delay 6 instead of 7 (`ofp_chain`) | `rule` | a TCP packet searched in the reg_ack cycle was sent to the host |
| drain that does not wait for the retire pointer (`ofp_chain_writer`) | `replace` | old-key packets took the new key's instruction |
| same-key write taken through clear and drain (`ofp_chain_writer`) | `in_place` | packets of the live flow missed |
| rule interval one cycle short (`ofp_chain_writer`) | `rule` | the write 1,087 cycles after the last was taken |
| goto to the same table allowed (`ofp_chain_writer`) | `goto` | goto from table 0 to itself taken without reg_error or ERR_GOTO |
| no forwarding from the operation one ahead (`ofp_stats`) | `counters` | 155 of 160 updates counted on the shared counter index |
| commit check before the valid bits are cleared (`ofp_chain_writer`) | `first_cycle` | COMMIT answered in cycle 12. Only the timing check caught it, because the commit's slot word is cleared before the write lands. |
| UDP zero result sent as zero (`ofp_egress_lane`) | `edits` | UDP checksum 0001 became 0000, expected ffff |
| drain ended on the ring's retire pointer (`ofp_chain`) | `drain_cycle` | new key written 3 cycles before the last decision of the drain was taken |
| packet record path left zero (`ofp_trace_records`) | `path` | record path 00, expected e1 |
| rule byte RAM written without the phase gate (`ofp_stats`) | `rule_counters` | after a reset at cycle 2,046, rule 6 held 8 packets with the bytes of 9 updates |
| rule byte RAM without its bypass (`ofp_stats`) | `rule_counters` | 160 packets of rule 71 with 1,716 bytes, expected 3,193 |
| STAGE_PROFILE5 decoded as COMMIT too (`ofp_chain_writer`) | `staging` | staging word 5 refused, and COMMIT_STATUS then held error 4 (op) with a commit record |
| staging words 5 to 8 one word low, so word 5 lands on word 4 (`ofp_chain_writer`) | `staging` | word 4 read back word 5's value, and the frame left with the wrong ETH_DST and ETH_SRC bytes |

## Not covered

- Profile writes and TABLE_PROFILE or TABLE_MASK writes racing packets.
- Frames offered at the real line rate of one port. The streams run the lanes as fast as the core takes them, which is denser.
- Rule deletes racing searches, and rule replacements in tables other than 0.
- Core resets in the middle of traffic, except for the rule counters in `rule_counters`. Elsewhere only the first cycle after a reset of an idle core is tested. A host snapshot or clear in the pipeline at a reset is not tested.
- The last-hit field is checked against the reference, but the trials are short, so it is mostly zero. Only the reset trials of `rule_counters` reach stamps 1 and 2.
