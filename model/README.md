# Reference model

The model takes a test case from `tests/cases/` and writes the results that the testbench must see at the core
boundary: egress frames, packet-in frames, flow, rule, table and drop counters, counter snapshots and last-hit
windows. It also computes the trace records of the case, which `check_trace.py` compares with a record file. It is a transaction-level model in
plain Python. It runs every frame through the parse rules, key select, the exact tables and the wildcard bank, the
action set and the output queues, in the order the frames reach the core. Time is used only to decide which table
state a frame meets and whether a queue can be full, never cycle by cycle.

```
python3 -m pytest -q model/tests            # unit tests, also run by make model-test
python3 model/gen_cases.py                  # rewrites tests/cases/*.case and *.expect
python3 model/gen_cases.py --length 20 --out build/model/long    # long runs, outside the repository
cd model && python3 -m ofp_model ../tests/cases/ttl.case          # results of one case on standard output
python3 model/check_trace.py tests/cases/ttl.case build/tb/top.ttl.1.trace    # records read out of the board
```

The generator is deterministic for a given `--seed` and `--length`, and a unit test regenerates every case into a
temporary folder and compares it byte for byte with the committed files.

## Tables and writes

Each write record makes a new table state. The writer refuses a goto that is not higher and a slot that is not one of
the key's four candidates, as the loop's writer does, and a refused record leaves a comment line in the results.
Writing a valid slot with another key passes through an empty slot, so a racing frame can miss there. Rule writes
closer than 1,088 cycles are refused as busy, and a rule write or delete of rule 72 or more is refused as index and
leaves no commit record. A counter record of rule 72 or more is refused with `reg_error`, so it takes no snapshot
and clears nothing, and the results give it a comment line (`# line 12 ruleread refused: reg_error`). Its
COUNT_SELECT write still gives a configuration record. An index that the 10-bit field of COMMIT or COUNT_SELECT
cannot carry is an error of the case.

A frame meets one state per table it visits, never an older one than at the table before. When a write lands inside
a frame's lookup window, the model runs the frame against every such sequence of states. If the outcomes differ it
writes an `either` record with the old outcome first, and more than two outcomes stop the model with an error.

The loop's own drop of a goto that is not higher (verdict GOTO) cannot be reached through the writer. A unit test
builds that table state directly.

## Timing assumptions

| Quantity | Value used |
|---|---|
| Commit of a write record | within 4 us after its time |
| Empty slot of a replacement | up to 2 us after the commit |
| Decision of a frame of n bytes that starts on a PHY at T | from E + 4n to E + 7n + 3,000 ns, with E = T + 8(n + 12) ns |
| Decision of a packet-out frame of n bytes offered at T | from T + 16n to T + 25n + 6,000 ns |
| Port queue drain | at most 5 ns a byte, at least wire rate after a 3 us start |
| Host queue drain | at most 5 ns a byte, at least the host rate (40 MB/s or `hostrate`) over the frame and 12 bytes of message after a 3 us start |
| Counter read or clear | handed off within 4 us after its time |
| Counter update of a frame | from the end of the frame on the wire to 400 ns after its latest decision |
| Link change | 2 us either side |

A frame races a write when its decision window overlaps the write's commit window. Outside the replacement cases
the generator keeps frames at least 20 us away from a write. A record that the model cannot place on one side of a
timing limit (two write records too close, a rule write near the 1,088-cycle spacing, a quota change while frames use
that queue) is an error, never a guess.

## Queue shares

A frame takes ceil(n / 256) cells of the n bytes it had on arrival, because the buffer holds the frame before its
edits. It counts against its queue from enqueue until its last cell leaves. The model bounds each frame's time in the
queue from both sides:

- latest leave: frames arrive at their latest decision time and drain at the slowest stated rate
- earliest leave: only frames that surely arrived earlier and surely were accepted hold it back, at the fastest rate

A frame is surely accepted when the most cells that can be ahead of it still fit, and surely dropped when the fewest
cells that must be ahead already leave too little room (a frame larger than the share is always dropped). Anything in
between gets an `either` record with `-` as the drop, and every counter it touches becomes a range. These records
are the only place where the results depend on timing, so the cases keep their exact checks elsewhere.

## Rules fixed here

The notes that the loop, egress and model share leave a few points open. The model takes these, and the retire
unit does the same where it has the point:

- A frame with a contradictory header gets verdict PARSE without any lookup, so it counts no lookup. Its tuple holds
  `in_port` alone, which only the trace digest shows.
- A packet-out to ports 0 to 3 is forwarded as it is, even with a contradictory header, and counts only DROP(0).
  Any other packet-out port runs the frame through table 0, as port 7 does.
- IPv4 counts as present when the parser found it, also behind labels and after a pop that changes the EtherType.
- The action set has a slot for each of the ten set-field types and one each for DSCP and ECN, and a later
  set-field replaces only the slot of its own type (`ActionSet.merge`). Profiles are built with
  `set_fields(ip_dst=..., l4_dst=...)`, and `dataclasses.replace` adds the other actions.
- The IPv4 header checksum takes one update of all its terms (TTL, TOS and both addresses), and the TCP or UDP
  checksum one update of the address and port terms. The terms of a set-field go in whenever its slot is valid and
  its header is there, even when the value stays the same, as the specification states for the IPv4 addresses, and
  the TOS terms whenever set DSCP or set ECN acts. An IPv4 or TCP checksum of 0xFFFF with such terms therefore
  leaves as zero.
- A TCP or UDP header counts as present where the parser found one. A fragment with a non-zero offset has none, so
  its ports and L4 checksum stay as they are, while the first fragment gets both updates.
- Within the TTL step a TTL of 0 or 1 ends the frame with verdict TTL, ahead of the drop action and the output check.
- A pushed VLAN tag copies PCP and VID from the outer tag left after any pop and clears DEI.
- A UDP checksum update that comes out as zero is sent as 0xFFFF (RFC 768), and an incoming zero UDP checksum stays
  zero. IPv4 and TCP checksums are written as computed.
- Two valid slots with one key must carry the same instruction, as during a cuckoo move.

## Cases

| Case | What it covers |
|---|---|
| basic_forward | one table, exact entries to two ports, sizes 60 to 1,534, a miss |
| chain_two | two tables, set-field on the way, TTL at the end, a miss in table 1 |
| chain_four | four tables, all key profiles, a clear, a wildcard rule at the end |
| exact_wildcard | exact over wildcard, rules 2, 5 and 9 overlapping, a rule tagged for another table |
| table_miss | misses dropped, then table-miss entries in tables 0 and 1 (packet-in reason 0), output to the host (reason 1) |
| goto_refused | gotos to the same table, a lower table and from table 3, a rule with a lower goto, a slot outside the candidates |
| vlan_mpls_min | pushes and pops on 60-byte frames, padding, the skipped push at two tags and three labels |
| vlan_mpls_max | pushes on 1,534-byte frames to 1,542, pops on a full header |
| ttl | TTL 0, 1 and 2 on IPv4 and on MPLS, pushed labels, IPv4 behind a label |
| setfield_checksum | every field, IPv4, TCP and UDP checksums, a zero UDP checksum, IPv4 options |
| parse_bad | every contradictory header of the parse rules next to a legal frame of the same shape |
| packetin_quota | host share of four cells at its limit, a burst from four ports, a port share of eight cells |
| short_frames | 60-byte frames at line rate on four ports through two tables, a bad FCS, runts and a giant |
| replace_exact | a valid slot given another key while both flows run |
| replace_instruction | the instruction of a live flow replaced |
| replace_rule | a wildcard rule moved to another key while both flows run |
| cuckoo_move | a key whose four candidates are taken, placed by moves under traffic without a miss |

## Counters over time

A counter record is placed in a 4 us window after its time, and each frame's updates in the window of the timing
table. A frame counts before or after a clear or a read only when the windows do not overlap, and is a range
otherwise. The last-hit window of a counter runs from the latest earliest update of the frames that surely hit it to
the latest latest update of the frames that may hit it, in core cycles at 20 ns with 100 ppm either way.

## Trace records

The model gives each frame that reaches the core one packet record per outcome: verdict, queue, ports, last table,
table-miss flag, length, tuple digest, the action flags, a valid bit per set-field type without the values, the DSCP
and ECN slot of the action set and table path. Register records give the configuration and commit records of the
writes the testbench makes for them (the interface notes list them), refused commits give none, and the snapshots
of the final counter check end the list. Packet-out and packet-in frames give their records, and link changes the
states that the link records must pass through. The fields that only cycle timing decides are left to the checker,
which names them.

A case with a `# testbench: reset_at` line gets two sets of records. Before the reset the model gives the writes up
to the reset time and the soft reset's CONTROL write, and marks each frame whose record surely leaves before the
reset time and each frame that surely starts on the wire after the reset has ended, 4 us after its time. After the
reset it starts from the reset table state, with the action profiles kept, and adds one state per step of each
table record that the testbench writes again and of each later record. The checker then places every frame after the
reset between these states by the cycles in its own record. Rule writes, queue shares, link changes, packet-out and
packet-in are refused in such a case.

## Not modeled

Register reads, PAUSE and egress stalls are not modeled. A core reset is followed only in the trace records, so the
expected results of such a case assume no reset and the testbench allows for it.
