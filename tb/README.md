# Testbenches

We check the slice at three levels: the TCAM wrapper against a behavioral TCAM, the two core builds against each other, and the board top against the reference model's expected results. Each check is run by `tb/run.sh`, which builds into `build/tb/`, prints one PASS or FAIL line per run and ends with `N passed, M failed`. It exits non-zero on any mismatch, time-out or build failure, and a check that cannot be built counts as failed.

| Command | Runs | CI length | `--long` |
|---|---|---|---|
| `tb/run.sh tcam` | both `ofp_tcam` builds against the model in `tb/tcam/tb_tcam.sv` | one seed, 160 rule writes | 8 seeds, 2,000 rule writes |
| `tb/run.sh exact` | `ofp_core` built with `rtl/asic` and with `rtl/ecp5` on one stimulus | one seed, 300,000 cycles | 8 seeds, 2,000,000 cycles |
| `tb/run.sh top` | `ofp_board_top` on every case in `tests/cases`, each pin case's record file through `model/check_trace.py`, then the release 2 cases on the board top with the ASIC build of the core, then the four-state run | one seed | 4 seeds |
| `tb/run.sh units` | the host bridge, the board registers and the trace store alone (`tb/units/`) | one seed | 4 seeds |
| `tb/run.sh units` | `ofp_rx_fifo` alone under the synchronizer model, with every reset (`tb/units/tb_rx_fifo.sv`) | one seed, 9 ms simulated | 4 seeds |
| `tb/run.sh xcheck` | the four-state run alone | 39 us after reset | same |
| `tb/run.sh cover` | unit benches in `tb/cover` for lines the other benches miss | all cases | same |

`--misses` runs only the listed misses of `top` and `units`, which CI leaves out. The host bridge has none at present, and the RX FIFO has two. `--seed N` sets the first seed. The seed also picks the clock drift in the board testbench and the choices of the synchronizer model (`+verilator+seed`).

## Builds and runs

The scripts share their build and run functions in `tb/common/sim.sh`. A testbench build is kept in its folder while its content key holds. The key covers the Verilator arguments with the tree's root taken out, the Verilator and compiler versions, and the contents of every file that the arguments name or that could be included from their `-I` and `-y` folders. After a build, every file of the tree that Verilator read must be in that set, or the build fails. The line-rate board testbench has one build function (`build_stress`), which `tb/run.sh stress`, `tb/run.sh rates` and the board-level replay all call, so they share `build/tb/stress`.

A file of a build that holds a coroutine of more than 20,000 lines is compiled at -O0 without the precompiled header (`tb/common/large_coroutines.mk`). These are the initial processes of the board testbenches, with the tasks of every case inlined. The line-rate build's longest compile fell from 365 s to 67 s under load, and its runs take about 40% more time, the board testbench's about a quarter more. The rate runs of the release share that build and its cost.

A group's builds go side by side, and then its runs. Each build or run beyond the first takes a token from make's jobserver and returns it when it ends, and the C++ compiles that Verilator starts draw on the same tokens, so `make ci` stays within its `JOBS`. Outside make a script starts a jobserver of its own with `TB_JOBS` tokens (all cores by default). The output of each run is held back and printed whole, in the order in which the runs were started. A background run that ends without a PASS or FAIL line and with a non-zero status fails.

A planted fault's check runs in a copy of the tree with `TB_SHARED_ROOT` naming the original. A build whose key is the same in both trees, because it reads no faulty file, is then made or kept in the original's folder under a lock, and only the builds that read the faulty file are compiled in the copy.

## TCAM check

The model holds 72 value and care registers and a valid bit per rule. A search returns the lowest valid rule whose cared bits equal the key, `TCAM_LATENCY` cycles later. A search in the cycle of a write sees the old rule and a search in the next cycle sees the new one. Searches are issued only when `issue_phase` is high. Rule writes are at least `RULE_WRITE_INTERVAL` cycles apart, and `write_ready` must be high by then.

Rules are drawn around six base keys, so they overlap: prefix masks, masks nested inside or around an existing rule, sparse masks, exact rules, table-miss rules (tag only) and full wildcards. Wide rules mostly go to rules 64 to 71, the lowest priorities, so that the rules above them still win. Don't-care bits of a rule carry noise. The first 72 writes fill the bank in order. Of the later writes a third go to rules 64 to 71 and a fifth to rules 0 to 7. A rule of 64 to 71 is often nested around a lower rule or around another of 64 to 71, and lower rules are nested around them, so that they win some searches and lose others.

A write is planned before the search of its cycle, so that the search can aim at it. About a third of the searches, and every search in the write's cycle and the next, use keys that hit the old or the new value of the rule being written. Half of these, and all of those in the two cycles, are picked among up to 12 such keys so that the old and the new rule give different results. A few resets fall in the middle of a sweep.

The log counts what rules 64 to 71 did, and the run fails if any count below is zero, so it cannot pass without them:

| Count | A search in which |
|---|---|
| searches won | a rule of 64 to 71 was the lowest match |
| lost to rules below 64 | a rule of 64 to 71 matched and a rule below 64 won |
| won over another of them | a rule of 64 to 71 won and another of 64 to 71 matched too |
| decided by their write | the other side of a write to a rule of 64 to 71 gives another result, counted in the write's cycle, in the next cycle, in each quarter of the 1,026-cycle sweep and after it (the last is not required) |

With 160 rule writes, seeds 1 to 17 each gave at least 5 searches in every required count. A run of 60 writes, which never reaches rule 64, fails on the counts. Three faults planted in copies of the mapped TCAM each failed seed 1: a group of rules 64 to 71 that wins over the lower groups (15,755 wrong results), a highest-index win inside that group (166) and a sweep of rules 64 to 71 that leaves the old column unmasked (881).

## Exactness run

`tb/exact/tb_exact.sv` drives every core input from a seeded generator and writes one trace line per cycle with every output port. The stimulus reacts only to the core's outputs, so both builds see the same inputs up to the first differing output. `tb/exact/compare.py` reports the first differing cycle and the ports that differ.

The stimulus covers:

- frames on the four lanes and packet-out, with gaps, tagged, MPLS, IPv4 with bad headers and all sizes from 60 to 1,534 bytes
- TX stalls, a TX FIFO model whose reported space lags the truth, PAUSE and link changes
- exact writes, replacements, deletes and refused writes, a third of them rewriting the entry that a third of the traffic hits, so that commits meet lookups of the same RAM word
- rule writes and deletes, some closer than the rule-write interval, profile writes, counter snapshots and clears, table, drop and queue counter reads
- action profiles in which set DSCP and set ECN each appear in about a third and each of the ten set-field types in about a fifth (all ten in 6% of profiles), beside pushes, pops and both TTL decrements, merged along chains of up to four tables. Every slot holds a value, valid or not, and some address and port values equal those of the frames.
- profile writes, two fifths of them to the profile that the entry hit by a third of the traffic names, so that they meet lookups that read it
- rule writes and deletes of rules 64 to 71, which hold most table-miss rules, half of them to the one hit last and often keeping its table, so that they meet lookups that hit them
- rule numbers 72 to 1023 in rule writes, rule deletes and rule counter selects
- core resets and soft resets, each followed by a register access in its first cycle

Besides the trace comparison, which covers only what differs between the builds, the testbench checks these rules in both builds:

- A marked frame must leave by the rules of the action set in its decision. The mark is 8 bytes at 40 bytes behind an IPv4 header of 20 bytes, past every field that an action edits, and it is found again in the egress frame wherever pushes and pops have moved the header. The decisions of one lane leave the chain in the order of its frames, so each lane keeps the marks of its frames in flight, and the decision's tags, labels and addresses must be those of the frame. The frame must leave on the action set's port, its IPv4 header must sit where the pops and pushes put it, ETH_DST and ETH_SRC must hold the set values or the sent ones, the outer tag's VID and PCP and the top label's LABEL and TC the set values where the frame leaves with that header, and the IPv4 header and the 20 bytes behind it must equal the sent ones with the TOS, TTL, address and port edits applied and one RFC 1624 update of each checksum, computed by the terms of the specification (a zero UDP checksum kept, ICMP untouched). The IPv4 edits follow the header that the parser found, so they are checked also after a pop of the bottom label to an EtherType other than IPv4.
- A commit of a rule number of 72 or more must get `reg_error`. It is sent once the rule-write interval has passed, so COMMIT_STATUS must then give COMMIT_ERR_INDEX with the accepted count unchanged, and a rule write sent right after it must be accepted. No TCAM write (`chain.tcam.write_valid`) may fall between that COMMIT write and the third cycle after its answer, and no commit record may name such a rule.
- A COUNT_SELECT of a rule counter of 72 or more must get `reg_error`.

The run fails unless it saw a decision of the packet-out lane, hits on rules 64 to 71 (the wildcard counter updates of `count`), hits on one of them within 64 cycles of a commit of the same rule, a refusal with COMMIT_ERR_INDEX, frames that left with a DSCP change only, an ECN change only and both, and these set-field counts:

- marked frames that left with each of the ten set-field types applied to a header that they carry
- a marked frame that left with four set-fields or more applied
- an IPv4 header update that joins an address with the TTL or TOS terms, and a TCP or UDP update that joins an address and a port
- a profile read within 64 cycles of a write of the same profile, either side

Decisions whose action set holds DSCP or ECN, TOS edits beside a TTL decrement or an address change, zero UDP checksums kept under an L4 update and ICMP frames under an address set are counted but not required.

The marked-frame check takes the action set from the chain's decision, so it checks retire and the lanes but not the merge, which is shared by both builds. The merge is checked against an action set built by the testbench in the line-rate set-field cases and against the model in the board testbench.

The run also fails if a lane is ready while `rst_n` is low, or if an egress lane writes into a full TX FIFO model, which a lane that started a frame without room for all of it would do. The log gives the cycles inside frames in which a lane offered no word. Seed 1 had 168 such cycles in 52,703, at most two in a row (79 in 55,200 and never two in a row with the release 2.0 lanes and stimulus).

Seed 1 at CI length gives these counts:

| Count | Seed 1 |
|---|---|
| packet-out frames taken, decisions of the packet-out lane | 289, 289 |
| hits on rules 64 to 71 (rules hit) | 2,774 (8 of 8) |
| of them within 64 cycles of a commit of their rule | 42 |
| rule writes and deletes of rules 64 to 71 accepted | 96 and 27 |
| rule commits refused with COMMIT_ERR_INDEX, rule writes accepted right after | 51, 51 |
| rule counter selects refused | 74 |
| marked IPv4 frames that left | 843 |
| with a TOS edit (DSCP only, ECN only, both) | 455 (300, 83, 72) |
| of these with a TTL decrement, with an address set | 201, 322 |
| with ETH_DST, ETH_SRC, VLAN_VID, VLAN_PCP applied | 287, 202, 87, 74 |
| with MPLS_LABEL, MPLS_TC, IP_SRC, IP_DST, L4_SRC, L4_DST applied | 50, 83, 223, 298, 118, 254 |
| with 0, 1, 2, 3, 4, 5, 6, 7, 8, 10 set-fields applied | 206, 165, 160, 203, 46, 17, 30, 1, 12, 3 |
| IPv4 updates joining an address with TTL or TOS, L4 updates joining an address and a port | 378, 227 |
| zero UDP checksums kept, ICMP frames with an address set | 49, 43 |
| marked frames whose bottom label was popped to another EtherType | 1 |
| profile reads within 64 cycles of a write of the same profile | 89 |

Seed 2 at CI length stopped at cycle 135,074 on the TCAM's own protocol assertion (search with `issue_phase` low), in both builds. A core reset of one cycle that fell in a cycle with `phase` low while a lookup was at issue left `search_valid` of `ofp_chain` high in the first cycle after the reset, because that register took no reset. It is now cleared in reset, and seeds 1 and 2 pass. Seeds 3 to 8 at CI length and seeds 1 to 8 at 2,000,000 cycles passed before that fix. Until release 3 the packet-out lane offered only a one-byte header, because Verilator 5.046 kept only the last byte that `push_front` put ahead of the frame in the element of an array of queues, so no packet-out frame reached the core in the exactness run of release 2. The frame is now built apart and assigned whole, and the run counts the decisions of that lane, which were zero before. With these frames and the release 3 checks, seeds 1 to 8 at CI length and at 2,000,000 cycles pass on both builds with equal traces (`tb/run.sh exact --long`, about 1,860 packet-out frames and every set-field type applied at least 457 times per long seed).

Faults planted in copies of the RTL each failed seed 1. The trace comparison caught a mapped TCAM whose group of rules 64 to 71 wins over lower groups (first difference in cycle 26,400) and a mapped profile RAM that keeps only bits [79:0], which drops DSCP and ECN (cycle 513). The checks above caught TOS checksum terms left out of retire's update, the TOS byte written into the version byte, a rule-number check on the low 7 bits only (rules 128 and up accepted), a refusal that restarts the rule-write interval, a COUNT_SELECT that takes rule counters up to 1023, and rules 64 to 71 never written (no hits), while the traces of both builds stayed equal. With release 3 the marked-frame check caught the IPv4 source address placed by the lane with its halfwords swapped (223 errors on the ASIC build) and a TCP or UDP update that leaves out the IP_DST terms (210 errors). A merge that copies an IP_DST value without its valid bit passed this run, as stated above, and failed the line-rate case `rate_short_fields`.

## Board testbench

`tb/top/tb_top.sv` drives `ofp_board_top` built with `rtl/ecp5`, the simulation models in `rtl/board/sim` and `-DOFP_SYNC_MODEL`. Each RXC and the oscillator are off nominal by up to 100 ppm, chosen per seed. The simulation clock model runs its outputs at nominal rate, so the testbench forces `clk_core`, `clk_tx`, `clk_tx90`, `clk_sdram` and `clk_sdram_capture` from the drifting oscillator. The board pins, the board instance, every drifting clock and the check of preamble, SFD, length and FCS on each transmitted frame are in `tb/common/tb_board.svh`, which the line-rate testbench includes as well.

The PHY models send each case frame with preamble and FCS at its time (a wrong FCS for `bad` records), send in-band status between frames and honour PAUSE frames from the board. A link loss cuts the frame on the wire, sends link-down status, and in half of the cases (by seed) also stops RXC. Frames due while the link is down are lost. On the transmit side every frame is checked for its preamble, SFD, FCS, TX_ER and length.

The host reaches the board through the USB FIFO pins. The bridge chip model (`tb/models/ofp_usb_chip_model.sv`) sends register reads and writes and packet-out frames as messages, and collects responses, packet-in frames and trace readout from the board. Staging writes are posted without waiting for their answers, which the bridge returns in order and the testbench checks as they come. The COMMIT write is sent at the record's time and waited for. A commit more than 4 us late is an error, because the model's race windows assume it. The model lists every refused record as `# line N KIND refused: REASON`. A commit that COMMIT_STATUS shows refused must be listed there with the same reason (busy, goto, index or op), and a listed one must not be accepted.

An exact entry costs nine messages, whose answers take 3.6 us at 40 MB/s, so cases whose table records are closer than that cannot keep their commit times through the pins. `tb/top/make_cases.py` spaces the table records of the `tb_*` cases 6 us apart for this reason, and every `tb_*` case runs through the pins. A profile takes eleven messages, because it is staged in nine words (all nine for every `action` record, whose profile is read as up to 72 hex digits, a longer field being an error of the case), so its records are 8 us apart. Each profile took 6.6 us from one commit to the next in the board testbench (seed 1), and at 6 us apart the 18 profiles of `tb_tos_mixed` committed up to 12 us after their times. The log ends with the latest COMMIT write of the run, counted from its record's time. `tb/run.sh` runs the other cases whose table records are closer (its `TOP_BACKDOOR` list) with `+backdoor`. Six of them, `basic_forward`, `chain_two`, `packetin_quota`, `replace_exact`, `replace_instruction` and `table_miss`, have profile records 4 us apart, which the pins carried with five staging words. With nine their commits came 5 to 12 us late (seed 1), and in `packetin_quota` the first rule reached the core 5.5 us after its time, so the second fell inside the rule-write interval and was refused. They therefore run on the backdoor, where each passes. A COMMIT's lateness is counted when the write enters the bridge chip model, so posted staging writes ahead of it in the bridge can make it reach the core later than the log says (2.4 us in the log against 5.5 us in `packetin_quota`). The backdoor run forces `core.reg_*`, drives `core.po_*` and takes packet-in frames from `core.pi_*` at the falling edge of `clk_core`. The backdoor does not reach the board registers or the trace store.

| Host traffic | Through the pins | Backdoor |
|---|---|---|
| register reads and writes, table writes and deletes, COMMIT | yes | forced on `core.reg_*` |
| counter snapshots and clears, table and drop counters | yes | forced on `core.reg_*` |
| board registers, trace store registers | yes | not reached |
| packet-out | message 0x03 | driven on `core.po_*` |
| packet-in | message 0x83, at the host rate | taken from `core.pi_*` |
| trace readout | message 0x84, at the host rate | not read |

The host takes outbound bytes at 40 MB/s, or at the rate of a `hostrate TIME MBPS` record from its time on. The chip model lets the host take up to 64 bytes ahead of that rate, in bursts at the CLKOUT rate.

Frames are matched in the order they leave. Frames from one input port must keep their order on each output, an `either` record may be taken by one of its outcomes or by neither where one outcome is `-`, and nothing may be missing or extra. Where a case sends the same frame many times, a frame can fit several records, so the check tries a few ways of claiming records (first fit, port-only records first, latest offered, backwards) and passes when one of them accounts for every frame and every record. Counters are then read through snapshots and checked against their bounds.

A case that carries the comment `# testbench: reset_at NS` gets a soft reset at that time. The testbench reads `ID` in the first cycle after the reset, rewrites every table record applied so far, and then accepts that frames offered before the tables were restored may be missing. Counters are not checked in such a case. Through the pins the `ID` read follows the CONTROL write at once, so the bridge holds it through the reset and issues it in the second cycle after.

Counters are read through snapshots and checked against `flow`, `rulecount`, `tablecount` and `dropcount`, one snapshot per `flow` and `rulecount` line, because each COUNT_SELECT write leaves a configuration record. A `lasthit` or `rulelast` window is checked against the COUNT_LAST_HIT of the snapshot taken for the line above it. It holds core cycle [41:10], so the register x 1,024 must cover a cycle inside the window moved by C0, the core cycle at case time zero, a flow written `-` must read zero, and a window written `-..HIGH` also takes zero. The testbench counts C0 itself from the end of the core reset and checks its count against a CYCLE_LO read. A frame that the board holds back with PAUSE is sent late, and its hit with it, so the window's upper end is moved by the largest lateness of any frame of the run. Where the results give DROP(7), the host queue's DROPS must read the same.

Counter records (`flowread`, `flowclear`, `ruleread`, `ruleclear`) are applied in file order with the other register records. At the record's time the testbench writes COUNT_SELECT with the record's index, table, wildcard and clear bits, waits for the answer, polls COUNT_STATUS until the snapshot is done and reads COUNT_PKT, COUNT_BYTE and COUNT_LAST_HIT. A counter record that the model lists as refused (`# line N ruleclear refused: reg_error`, a rule number of 72 or more) must get `reg_error` and takes no snapshot. The COUNT_SELECT write must be answered within 3,640 ns of the record's time, which leaves 18 cycles for the hand-off inside the model's 4 us. Through the pins a snapshot takes about 6.5 us (seven requests), so the next register record of a case must come later than that. After the traffic has drained, each snapshot is compared with the expected record of the same kind, time and counter: packets and bytes against their bounds, and the last hit against its window, moved by the largest lateness of the frames sent before the snapshot. A snapshot without an expected record and an expected record that no snapshot took are errors. Counter records are not repeated when the tables are restored after a soft reset, and snapshots taken after it are not compared.

In a pin case without link changes or resets, the board registers are read at the end. HOST_STATUS must show the USB side up, HOST_DROPS must be zero, and each port's status must show link, 1000 Mb/s full duplex and both counter sets valid. RX_FRAMES, RX_FCS_ERRORS, RX_RUNTS and RX_OVERSIZE must equal the good, bad-FCS, short and over-long frames that its PHY model sent, TX_FRAMES and TX_PAUSE the data and PAUSE frames that it received, and RX_PAUSE, TX_LINK_DISCARDS and RX_CODE_ERRORS must be zero.

A pin case starts only once TRACE_STATUS shows the SDRAM initialised, so that no record is lost while the controller waits out its power-up time. At the end the testbench sets TRACE_CONTROL.readout and collects readout messages until the store is empty. The records go to `build/tb/top.CASE.SEED.trace`, one per line as 64 hex digits, in stored order. Sequence numbers must follow each other (a gap record skips its count, and a core reset starts them again at zero). Without a gap or a reset, the commit, configuration, packet-out and packet-in records must match the accepted commits, register writes, packet-out frames and packet-in messages of the run, and there must be a packet record for every frame seen.

The bridge chip model drives CLKOUT at 60 MHz and its outputs 1 to 7.15 ns after each rising edge, with noise on the data bus until the new byte is valid. It reports RD#, WR#, OE# and write data that change less than 8 ns before an edge, RD# low without OE# low at the edge before, and WR# low together with RD# or OE#, as ERROR lines. It arms itself once the board has held all three strobes high at one edge, and keeps RXF# and TXE# high until then. The SDRAM model (`tb/models/ofp_sdram_model.sv`) checks the command timing and stores data. It sees CKE low until the board reset has reached the controller, unless `+sdram_power_up` is given.

After every pin case whose trace is read out, `tb/run.sh` runs `model/check_trace.py` on the case and `build/tb/top.CASE.SEED.trace`, and a difference, or a missing record file, fails the case. Cases listed in `TOP_CHECK_MISSES` run without the comparison in CI, and `--misses` runs them with it. The list is empty, and `--misses` then says so and runs nothing. The comparison follows the trace of `tb_reset` across its soft reset (interface notes, Trace comparison), and the testbench also checks that its sequence numbers start again at zero after the reset.

`tb/top/make_cases.py` writes the `tb_*` cases and their `.expect` files, the latter through the reference model.

| Case | Host traffic | What it adds |
|---|---|---|
| tb_basic | pins | mixed sizes, VLAN, TTL, runts and bad FCS on four ports, packet-out to a port and through table 0, a burst into one port |
| tb_race | pins | instruction replacements, a rule racing its flow, an exact delete and a table-miss rule |
| tb_reset | pins | a soft reset in mid-traffic and an ID read issued right after it |
| tb_link | pins | link loss and return on two ports while the others carry traffic |
| tb_usb_cut | pins | CLKOUT stopped three times in mid-traffic, below |
| tb_hostrate | pins | a host slowed to 4 MB/s under a burst to the packet-in queue, below |
| tb_counters | pins | counter reads and clears in mid-traffic, of live flows and of flows paused around the read, an exact delete and a rule delete, and a read of a flow never hit |
| tb_tos_fields | pins | DSCP alone, ECN alone and both in one profile, both from two tables with the later one replacing only its own field, DSCP beside IP_DST in one profile, ECN in table 0 beside ETH_SRC in table 1, VLAN_VID in table 0 kept beside IP_DST in table 1, and DSCP and ECN on packet-in frames |
| tb_tos_headers | pins | push MPLS, set IP_SRC, IPv4 TTL, DSCP and ECN on untagged UDP and TCP frames (the worst edit set of one descriptor), TTL with IP_DST and ECN in one checksum update, the TOS byte behind two tags and three labels, IHL 15 alone and in a 114-byte header, frames without IPv4, and TTL 0 and 1 dropped before any edit |
| tb_tos_tags | pins | DSCP, ECN or both beside a VLAN push (onto no tag, one tag, and skipped with two), a VLAN pop of one and of two tags, an MPLS push with the label TTL, an MPLS push with a VLAN push and the IPv4 TTL, MPLS pops that leave labels and that pop the last label so IPv4 follows, pops over a payload that is not IPv4 (no-op), the last label popped to EtherType 0x0800 over such a payload and to 0x86DD over IPv4, TCP and UDP with IHL 5 to 15, and TTL 1 dropped after a VLAN pop and after an MPLS pop |
| tb_tos_mixed | pins | DSCP, ECN or both beside a pop and a push in one set (pop VLAN and push MPLS, pop MPLS and push VLAN, pop and push VLAN with a DEI bit that is not copied, pop and push MPLS with the label TTL), the specification's worst edit set on a tag and two labels, IP_SRC, IP_DST, ETH_DST and VLAN_VID beside a VLAN push or pop or an MPLS pop, with the IPv4 TTL in one checksum update, a UDP checksum of zero kept, packet-in frames behind one and two tags and one to three labels with and without pops and pushes, two-table chains in which table 0's VLAN_VID is kept beside table 1's IP_SRC or ETH_SRC and table 1's DSCP or ECN keeps the other one from table 0, ending in a port or in packet-in from table 1, and TTL 1 dropped after a label swap, an MPLS pop and a VLAN pop to the host |
| tb_setfield_rewrite | pins | the router rewrite (ETH_SRC, ETH_DST, VLAN_VID, IPv4 TTL) with VLAN_VID on the outer of two tags, a no-op without a tag and a TTL of 1 dropped, NAT each way (IP_SRC with L4_SRC, IP_DST with L4_DST) on UDP, TCP and IHL 15 and behind tags and labels, ICMP echo requests and UDP checksums of zero under an address set, IPv4 and L4 set-fields on frames without IPv4, and the TOS edit beside VLAN_PCP, MPLS_LABEL, MPLS_TC and L4_DST |
| tb_setfield_headers | pins | all ten set-fields with a pop and a push of each kind, both TTLs, DSCP and ECN on two tags and two labels (the worst descriptor) and on one of each, VID with PCP on a pushed tag, on the tag kept when the push is skipped and on a tag with DEI set, LABEL with TC on a pushed label and on the top label kept, no-ops without the tag or label, label swaps on two and three labels and on the bottom label, one dropped for the second label's TTL of 1, two-tag pops with push that copy the inner PCP and VID without DEI, and packet-in behind a tag and two labels |
| tb_setfield_chain | pins | replacement per type over four tables (ETH_DST in tables 0 and 2, VLAN_VID in table 0, IP_DST in table 1), the same chain ending in packet-in from table 3, clear-actions in table 1 that keeps only its own IP_DST and in table 2 that leaves the frame unchanged, and packet-out through table 0 with ETH_SRC, IP_SRC, L4_SRC, VLAN_VID and the IPv4 TTL |
| tb_rules72 | pins | overlapping rules 5, 64, 66 and 71, so that rules 64 to 71 lose to lower numbers, DSCP and ECN through rule 66's profile, a write of rule 72 inside the rule-write interval refused as busy, a write and a delete of rule 72 refused with the index error while its frames miss, a clear of rule 72 refused with `reg_error`, and rule 71 read and cleared while its flow pauses around each snapshot |

The frames of the five release 2 cases carry valid IPv4, TCP and UDP checksums and a different TOS byte each, so that the kept half of the byte and every checksum update show in the egress frames. The three release 3 cases set values that differ from the frames' own, so that each set-field shows, and their labels carry traffic classes. The model test `test_setfield_cases.py` rebuilds every egress and packet-in frame of them from the action set rules.

## ASIC build of the board testbench

`tb/run.sh top` builds the board testbench a second time (`build/tb/top_asic`) with the core's memories, TCAM and clock gate from `rtl/asic`, and runs the cases of its `TOP_ASIC_CASES` list on it with the same trace comparison. These are `tb_tos_fields`, `tb_tos_headers`, `tb_tos_tags`, `tb_tos_mixed`, `tb_rules72`, `tb_setfield_rewrite`, `tb_setfield_headers` and `tb_setfield_chain`. The board top, the models in `rtl/board/sim` and the ECP5 cell models are the same as in the mapped build.

Both builds name their SRAM wrapper `ofp_sram_1r1w`, and the board uses it too, for the host bridge's packet-out store and trace buffer and for the trace store's record FIFO. The configuration `tb_top_asic` (`tb/top/tb_top_asic.sv`) therefore takes the `rtl/ecp5` wrapper, compiled into a library of its own with Verilator's `-work ecp5`, for those three instances and the `rtl/asic` macro model for every other one. A configuration that Verilator ignored would leave one wrapper everywhere without an error, so after the build the script looks in the generated model for the macro's output latch in the core's RAMs, the clock gate's latch in the core and the wrapper's bypass register in each of the three board RAMs, and fails the build if the split is not there.

The ASIC build compiles in the background while the mapped build runs its cases. The build takes about 3 minutes and each case about half a minute.

## USB cuts

A case with the comment `# testbench: usb_cut NS` stops CLKOUT for 3 us three times from that case time on, while the ports carry traffic. Register records and packet-in traffic must be over by then, because these requests bypass the in-order answer process.

1. A packet-out of 1,000 bytes is cut after 500 bytes, and the chip loses the rest. The frame must leave no port, and HOST_DROPS must rise by exactly one.
2. A read request is cut after 5 of its 11 bytes. It must get no answer, and HOST_DROPS must rise by exactly one.
3. 24 reads are sent in a row, and CLKOUT stops in the middle of the sixth answer. The answers that arrive must keep their order and carry the ID or an abort with reason bit 1. Lost answers are allowed and counted in the log.

After each stop a read of ID is put into the chip in the first USB clock after the USB side leaves its reset (the fall of `busy_reset` in `ofp_host_usb`), and it must be answered with the ID. Across all three stops the host may discard only bytes that the chip took on the first four edges after CLKOUT returned, while the USB side still runs on its old state. A byte discarded after those edges, or a message begun before a stop and ended after them, fails the case. The board registers are not checked in this case.

## Slow host

A `hostrate` record slows the chip model's host from its time on. The case `tb_hostrate` sets the host queue's share to 6 cells, slows the host to 4 MB/s and sends five 300-byte frames to the host from each of the four ports at once, while ports 0 and 1 carry traffic to ports 2 and 3. The host rate returns to 40 MB/s 60 us later. The reference model cannot tell which packet-in frames are dropped, so it gives `either` records and DROP(7) as a range from zero. The comment `# testbench: host_drops 1` makes the testbench also require at least one HOST drop, and the host queue's DROPS must equal DROP(7).

## Host bridge unit test

`tb/units/tb_host_bridge.sv` puts `ofp_host_bridge` and `ofp_resets` between the bridge chip model and models of the core's register bus, packet-out and packet-in lanes and the trace readout. The register model answers after 0 to 5 cycles, with `reg_error` from 0xF000 up and only after 4,000 cycles from 0xE000 up, so that a request can be held open across a reset. Each case checks the spec's outcome.

| Case | Checks |
|---|---|
| registers | writes and reads come back with their tags and data, status 1 for `reg_error` |
| drops | a wrong CRC, an unknown type, a wrong length and a run of stray bytes each add exactly one to the drop count, and none reaches the bus or the lane |
| packet_out | frames of 60 to 1,534 bytes reach the lane whole and in order |
| packet_in | each frame arrives as one message with its header word |
| trace | readout words arrive in order |
| rate | the host never takes more than 40 MB/s (10 MB/s after `set_rate`) plus 64 bytes, and the bridge keeps it above 90% of that |
| core_reset | a request open across a soft reset gets an abort with reason bit 0, and the next request is answered |
| cut_packet_out | a packet-out cut by a CLKOUT stop never reaches the lane and is counted once, and a read sent right after CLKOUT returns is answered |
| cut_read | a read open while CLKOUT stops gets an abort with reason bit 1, and the next read is answered |
| trace_records | every readout message carries whole 32-byte records while the store offers a word in three cycles out of ten |
| cut_outbound | a packet-in message is cut by a CLKOUT stop, and the host discards no byte after the first three edges once CLKOUT returns |

The readout model offers whole records only, as the trace store does, and every case checks that each readout message holds 1 to 16 whole records.

## Board register unit test

`tb/units/tb_board_regs.sv` drives `ofp_board_regs` alone. The ports' counters are driven as Gray codes, the core's register bus answers after three cycles and the trace store's range after one, and an MDIO master model stays busy for one frame (1,280 core cycles) after each start.

| Case | Checks |
|---|---|
| reset values | every register reads zero, and counters read zero while their domain's clear is open |
| counters | all ten counters of each port at their addresses, each valid only with its own domain's valid bit |
| counter steps | a counter stepping every core cycle through carries and the wrap, and every read gives a value it held in the 7 cycles before `reg_req` |
| port status | link, PAUSE, XOFF and the in-band nibble of each port |
| host | HOST_STATUS, and HOST_DROPS widened across wraps of the bridge's 16-bit count, one of them from 0xFFF0 to 0x0003 in a single step |
| mdio | MDIO_WRITE_DATA and MDIO_COMMAND fields reach the master, busy in MDIO_COMMAND [31] and MDIO_STATUS and cleared after the frame, refused writes while busy, a read that no PHY answers, a command without start |
| errors | unnamed addresses, addresses off a word and writes to read-only registers get `reg_error` with zero data and change nothing |
| forwarding | requests outside the range reach the core in their own cycle unchanged and its answer comes back unchanged (a core error on a write too), the trace store range goes to the store alone and its answer comes back in the same cycle, and no board address reaches the core in any case |
| core reset | a request during the core reset is not answered, one in the first cycle after it is, and the registers keep their contents |

Every board answer must come exactly two cycles after `reg_req`, with `reg_ack` for one cycle.

## Trace store unit test

`tb/units/tb_trace_store.sv` runs `ofp_trace_store` with its SDRAM controller, `ofp_sdram_phy` and the pin-level SDRAM model. The ring is cut to 64 records (`RECORD_W` 6) so that it fills quickly, and the bridge side takes readout words with `readout_ready` falling at random, also inside a record. Every register answer must come one cycle after `reg_req`.

| Case | Checks |
|---|---|
| registers | TRACE_STATUS shows the SDRAM initialised only after the power-up wait, writes to TRACE_STATUS and TRACE_LOST and unnamed or unaligned addresses are refused, TRACE_CONTROL keeps bit 0 only |
| in order | 40 records come back whole, in order and unchanged, TRACE_STATUS counts them and falls to zero, TRACE_LOST stays zero |
| during readout | 100 records offered while the readout runs come back the same way |
| full ring | 248 records without readout: TRACE_STATUS stops at 64, the ring, the record FIFO and the crossing keep 208, and the 40 lost are counted in TRACE_LOST and in one gap record that carries the stamp and number of the first lost record |

## RX FIFO unit test

`tb/units/tb_rx_fifo.sv` drives `ofp_rx_fifo` alone, built with `-DOFP_SYNC_MODEL`. RXC runs at 125 MHz and `clk_core` at 50 MHz, each wandering within 100 ppm of nominal, and RXC can stop between two edges. A MAC model writes one word every four RX clocks and the last word of a frame one to four clocks after the one before it. Frames are 64 to 1,538 bytes long, and 15% of them are aborted after any number of their words. The core side drives `rx_ready` at random, with a duty of 20 to 100% that changes every 2 to 20 us. Each data word is a hash of its frame and word number, so a misplaced word is named in the log.

The expectations follow the speed bridge and reset rules of the specification and the port counter rules of the interface notes. These hold in every case:

- Every word taken is the next word of the oldest committed frame whose outcome was given as final without the overflow flag, with `rx_last` and `rx_bytes` as written. Aborted, refused, cut and undone frames never appear, and every kept frame arrives by the end of the case.
- Once a frame's first word is offered, `rx_valid` is high in every cycle with `rx_ready` high until its last word is taken, and a word not taken stays on the lane unchanged.
- A frame's first word is offered at most 200 ns after the later of its final edge and the last word of the frame before it. The final edge is the fifth after the one that samples the commit. Offers after a core reset or across an RXC stop are not timed.
- `outcome_final` gives the flags of each commit or abort unchanged on the sixth edge after the one that samples it. The overflow flag comes only with a commit, and only when the FIFO could have held 2,046 words or more while the frame was written. An outcome with no flags (a MAC control frame other than PAUSE) is never counted in `outcomes_undone`.
- XOFF may rise only while the FIFO may hold 1,024 words and must be high while final frames not yet taken hold 1,025. It may fall only at 512 words or fewer and must be low at 511 or fewer. A frame taken by the core may still count as held for 12 us, because the read commit crosses back one step per core clock at most.

| Case | Checks |
|---|---|
| traffic | 300 frames under the rules above |
| xoff | fills of exactly 1,023 and 1,025 words with nothing read give XOFF low and high, drains a frame at a time with a 14 us pause after each give high at 640 and 513 words and low at 511, then a full FIFO refuses frames and reads at 45% cycle XOFF |
| core_reset | 28 core resets of 1 to 40 cycles, most inside a frame: nothing is offered during the reset, the frame in hand comes again from its first word, and `rx_ready` is high in the first cycle after it |
| link_reset | 16 link resets with RXC running, inside a frame or one to six edges after a commit: only the partial frame is lost, commits not yet final stay, and a frame written from the first RX clock after the reset arrives |
| link_reset_commit | a link reset first sampled in the edge that samples a commit: the frame is kept, offered and counted as received |
| clock_loss | 16 RXC stops of 0.3 to 3 us, inside a frame or up to nine edges after a commit, with `clock_lost` first sampled on the fifth or sixth returning edge and `rst_rx` one edge later. The MAC runs on its old state until then, and in a third of the stops it commits its partial frame on a returning edge, in another third on the edge that samples `clock_lost`. A commit sampled five or fewer edges before `clock_lost` is undone and counted in `outcomes_undone`, and one sampled six or more edges before is kept. Every fourth stop puts `clock_lost` four to seven edges after a commit |
| board_reset | four board resets inside a frame on both sides, two of them with RXC stopped through the reset: nothing committed before the reset is offered after it, and the frame begun in the first RX clock after the RX reset arrives |

One case is a listed miss, which `--misses` runs:

- `final_before_stop`: a commit that becomes final on the last RX edge before RXC stops is offered only after RXC returns, 1 to 3 us later in this case, not within 200 ns. If RXC does not return, the frame stays in the FIFO.

On the RX FIFO of commit b58cc4b, seeds 1 to 12 of the six other cases passed, with the latest offer 128 ns after its final edge, and `link_reset_commit` and `final_before_stop` failed on seeds 1 to 4. The RX FIFO that keeps a commit in the first clock of a link reset passes `link_reset_commit` and the other six cases on seed 1, with the latest of 1,108 offers 127.9 ns after its final edge. Each check was seen to fail once on a build-folder copy of the RTL with one planted fault, except the gap check, which was seen to fail on the RX FIFO of the commit before the handshake, because it offers words with gaps.

## Four-state run

`tb/top/tb_xcheck.sv` runs the board top in Icarus on the RTL, with the simulation models in `rtl/board/sim`, and fails if any of these is x after the core's reset has ended:

- TXC, TX_CTL, MDC, MDIO, the PHY resets, the bridge strobes and the LEDs
- SDRAM clock, CKE, CS#, RAS#, CAS#, WE# and DQM
- the SDRAM bank and address pins, in every cycle
- any x bit on the SDRAM DQ and USB data buses, which float at z while nobody drives them, and TXD while TX_CTL is high
- the core's handshakes: `rx_valid`, `rx_ready`, `tx_valid`, `tx_ready`, `po_valid`, `po_ready`, `pi_valid`, `pi_ready`, `reg_req`, `reg_ack`, `trace_valid`, `soft_reset_req`, `link_up`, `pause_rx`, `pause_tx` and `rst_n`

The window starts 5 us after the core's reset ends and lasts 39 us. The SDRAM's power-up wait is cut to 2,000 cycles with a `defparam`, so the initialization commands and the first refreshes fall inside the window, and the run fails if no MODE command was seen. `tb/run.sh xcheck` runs it alone, and `tb/run.sh top` runs it after the cases.

The controller resets its bank and address registers, so those pins are known from reset on. The controller of the commit before that change fails the run. A netlist that Yosys elaborates from the RTL (`proc`) showed these pins as known, because its multiplexers resolve an x select, so the run does not fall back to one.

Icarus 13 rejects some SystemVerilog that the other tools take, and the RTL avoids these forms:

- assignment patterns with member names or `default:` (`'{meta: ..}`, `'{default: '0}`), and positional patterns on unpacked arrays
- a member write into an element of an unpacked array of structs (`step[0].valid <= ..`), so such arrays are packed
- a variable index on the first dimension of a packed array that is followed by another select (`total[sel][31:0]`, `word[bank][addr]` with a loop index), so the element is selected into its own signal first
- an enum assigned from a conditional without a cast
- array parameters, packed or unpacked

## Line coverage

`make coverage` (`flow/coverage.sh`) runs every bench with `OFP_COVERAGE` set. `verilate()` then adds `--coverage-line` and `simulate()` gives each run its own data file in `build/coverage/data`. `tb/core/run.sh` and `tb/replay/run.sh` do the same. The files are merged with `verilator_coverage`, and `flow/coverage_report.py` writes a table per RTL file with the uncovered lines of each (`build/coverage/report.md`). The target fails when the total over `rtl/core`, `rtl/asic`, `rtl/ecp5` and `rtl/board` is below 90%, when a bench fails, or when a file with an `always` or `initial` block has no data. A bench folder that nothing runs yet is named in the output and left out of the figures.

Some files have no line coverage points:

- `rtl/board/ofp_bidir_pad.sv`, `ofp_clocks.sv`, `ofp_ddr_in.sv` and `ofp_ddr_out.sv` only place ECP5 primitives, and every Verilator bench uses the models in `rtl/board/sim` instead. Their netlist form runs in the netlist smoke test.
- the packages and the mapped build's clock gate, which hold no `always` or `initial` block

An exclusion is a line `FILE FIRST-LAST REASON` in `tb/cover/exclusions.txt`, and the report lists each with its reason. Two ranges of `ofp_tx_mac.sv` are excluded. Verilator records no hit on a case item that ends in `return`, so the PAUSE byte function shows as never run although every PAUSE byte is checked, and a `default` branch of the state machine cannot be reached.

The unit benches in `tb/cover` check what the board testbench never reaches:

| Bench | Checks |
|---|---|
| `tb_tx_mac.sv` | padding of frames from 20 to 64 bytes, FCS, the 12-byte gap, XOFF, its refresh and XON with their address, type, opcode and quanta, our PAUSE sent while the partner holds us, and the discard of stored frames without link |
| `tb_mdio.sv` | clause 22 writes and reads against a PHY model on three buses, the turnaround, `no_answer` on a bus or address without a PHY, and MDC only on the selected bus at 20 core clocks |

## Netlist smoke test

`make netlist-smoke` (`tb/netlist/run.sh [CASE] [--backdoor]`) runs `tb_basic` through `tb/top/tb_top.sv` on the synthesized board, with the register backdoor as `tb/run.sh top` runs that case. The synthesis is that of `make synth` (`synth_ecp5 -nowidelut`), with two changes: the core stays a module of its own, so the testbench's backdoor on `core.reg_*`, `core.po_*` and `core.pi_*` finds its ports, and `PHY_RESET_CYCLES` is 64 as in the testbench. The netlist is rebuilt when the RTL changes.

Yosys names a net after one of its aliases and keeps the others as assigns. `tb/netlist/clock_nets.py` gives the names that the testbench forces (`clk_core`, `clk_tx`, `clk_tx90`, `clk_sdram`, `clk_sdram_capture`) to the nets that the cells use, and declares `PHY_RESET_CYCLES` in the netlist's top so the testbench's parameter is accepted.

The testbench is built with `NETLIST` defined. Two of its watches need nets that the netlist does not keep, so that build leaves them out:

- `host.usb.busy_reset`, which starts the first access after a USB reset. Cases that expect that access fail on the netlist.
- `rst_sdram`, which holds the SDRAM model's CKE low until the reset ends. The netlist build gives the model the pins as they are, as `+sdram_power_up` does.

The logic cells come from Yosys's `cells_sim.v` and `simcells.v`. The cells that it has no model for are modelled in `tb/models` from their function in the Lattice documents "ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide" and "ECP5 and ECP5-5G High-Speed I/O Interface":

| Model | Function |
|---|---|
| `ecp5_ehxplll.sv` | VCO period from the measured CLKI period, CLKI_DIV, CLKFB_DIV and CLKOP_DIV with CLKOP feedback, each output divided from the VCO and delayed by its CPHASE and FPHASE, LOCK after 16 CLKI edges |
| `ecp5_delayg.sv` | a wire, because the delay only cancels the board's clock insertion delay |
| `ecp5_iddrx1f.sv` | the rising-edge sample and the falling-edge sample after it, presented together on the next rising edge |
| `ecp5_oddrx1f.sv` | D0 and D1 taken at a rising edge, D0 driven while SCLK is high and D1 while it is low |
| `ecp5_trellis_io.sv` | bidirectional pad, I driven onto the pin while T is low, O following the pin |
| `ecp5_dp16kd.sv` | block RAM in the 9 and 18-bit true dual-port modes and the 36-bit pseudo dual-port mode, no output register, INITVAL loaded, the other port's write at the same edge not yet seen |

Yosys 0.69 ships DP16KD in `cells_sim.v` only as a blackbox, which Verilator accepts with its outputs at zero, so `ecp5_dp16kd.sv` is read ahead of it. Synthesis maps the SDRAM DQ pads' BB cells to TRELLIS_IO, whose Yosys model Verilator rejects as a tristate on its T input, so `ecp5_trellis_io.sv` is read ahead of that one too and stops the run for any direction but BIDIR. The run fails if a cell type of the netlist has no model or only a blackbox. The DP16KD model stops the run for a width or output register mode that it does not cover. The testbench forces the PLL outputs from its drifting oscillator, so only the lock flags come from the PLL model.

## Known limits

- The port counters are read only in pin cases without link changes, resets or USB cuts.
- Frames 21 to 41 of each port of `tb_reset` lie so close to the soft reset that the model cannot place their records on one side of it, so the trace comparison accepts the loss of the last records of a stream before the reset among them.
- With the RX FIFO's whole-frame read of commit `310e6a8`, `tb_basic` made the board send PAUSE on ports 2 and 3 with every seed, and with seed 4 frame 55 of port 3 was sent late into a burst and dropped at a full queue (runs/tb_basic-seed4). That read was taken back, and `tb_basic` then sends no PAUSE and no frame late (seed 1).
- The ASIC build of the board testbench runs only the release 2 and release 3 cases. The other cases reach the ASIC build of the core only through the exactness run and the core cases.
- `tb_tos_mixed` puts the TOS edit beside a pop and a push in one action set, beside set-fields of IP_SRC, IP_DST, ETH_DST and VLAN_VID with a VLAN push or pop or an MPLS pop, and on packet-in frames behind tags and labels. `tb_setfield_rewrite` puts it beside VLAN_PCP, MPLS_LABEL, MPLS_TC and L4_DST in one profile, and in `tb_setfield_chain` clear-actions in table 1 or 2 empties the DSCP of table 0. No case sets DSCP or ECN on a packet-out frame sent through table 0.
- Only `tb_counters` and `tb_rules72` have counter records, and only `tb_counters` has a rule delete that is accepted. Where a frame's update can fall on either side of a snapshot, the model gives a range, so exact counts are checked only for the flows that pause around their reads.
- The abort message is seen at the top level only when the third USB cut happens to catch a request between its check and its answer. The unit test of the host bridge shows both abort reasons.
- The reference model gives the HOST drops of a slow host only as a range from zero, so `tb_hostrate` asks for at least one drop on its own.
- The rate runs change no link and send no PAUSE, so the SDRAM carries at most 229.9 MB/s in simulation (190.5 MB/s
  of packet records and 39.4 MB/s read out at 64 bytes), not the specification's worst case of 254.8 MB/s, which
  adds link and PAUSE records.

## Line-rate board testbench

`tb/stress/tb_stress.sv` drives `ofp_board_top` like the board testbench, with four PHY models that send at line
rate on drifting RXCs. Tables are written through the register backdoor, forced on the host master's side of the
board register block, so that core registers pass through unchanged and the port counters can be read too.

Every data frame is IPv4 without options and UDP, both with correct checksums, and its TOS and TTL (16 to 255) change
from frame to frame. The set-field, label swap and tag cases add tags, labels or a TCP header of 20 bytes, whose
fields change from frame to frame too (label TTLs 16 to 255). Its input port, sequence number, length and kind follow
the L4 header, outside the bytes that the chain edits, and the rest of its bytes follows from these. Every input port
gets one exact entry per table keyed on `in_port`, and each entry writes its own action profile, staged in nine words:

| Table | Actions of the entry for input port p |
|---|---|
| 0 | decrement the IPv4 TTL, set ECN to (p + 1) modulo 4 |
| every table t of the chain | set DSCP to 1 + 13p + 5t |
| last of the chain | output to port p + 1 modulo 4 |
| 0, set-field cases | decrement the MPLS TTL, and set all ten set-field types |
| t > 0, set-field cases | set the types k with t = (k + p) modulo the chain length |
| 0, label swap case | pop MPLS, push MPLS, decrement the MPLS TTL |
| 1, label swap case | set MPLS_LABEL |
| 0, tag case | pop VLAN, push VLAN |
| 1, tag case | set VLAN_VID |

Each set-field value differs from port to port and from table to table, and those of 12 bits or more also name
their type. The rotation by port makes every type be replaced by a later table on some ports and kept through the
tables that do not set it on others. The testbench builds each port's action set by the merge rule of section 5.10
itself.

A later DSCP replaces an earlier one, so a frame leaves with the DSCP of the last table of its chain and a chain that
ends early or skips a table shows in the frame. The transmit-side checker rebuilds every frame from its own fields,
applies the port's action set in the order of section 5.10 (pops, pushes, TTL decrements, then every set-field, with
a pushed label's TTL from the label left after the pop and a pushed tag's VID and PCP from the tag left after the
pop, DEI clear), computes the IPv4 header checksum and, after an address or port set, the UDP or TCP checksum from
scratch, and compares the whole frame byte for byte. The RTL's incremental checksum updates must therefore equal the
full sums, and an L4 checksum without address or port edits must be left as it was. Loss, reordering, duplication
and corruption show without a model of each frame. Packet-out frames leave unedited.

Every packet record that the core offers for a frame from a port that reached a queue (verdict FORWARD or QUEUE) is
checked at the core's output: an exact hit in each table of the chain and none beyond, the last table, the output
port, the pop, push and TTL flags and the ten set-field valid bits of the port's action set, set DSCP and set ECN
with their values ([47:40], [140:139]). A run
fails if fewer records were checked than frames from the ports left, and a rate case needs exactly one per frame.
The rate and trace cases read each table's LOOKUP and MATCH counters, which must equal the frames that the ports
passed to the core for the tables of the chain and be zero beyond it. At the end the port counters, the flow counters
of table 0 and the SDRAM model's error count are checked against the frames seen.

In the `trace` case port 3's chain meets wildcard rule 71, the lowest priority of the bank, in table 1 instead of an
exact entry, so its records show a rule hit there and the rule's counter must equal the frames of port 3.

Every rate case runs with the trace store's readout on: the short cases of CI and the full-length `rate64`,
`rate128`, `rate256` and their set-field, label swap and tag variants. Such a case waits up to 400 us for
TRACE_STATUS[31] (SDRAM initialised), sets TRACE_CONTROL.readout and only then writes the tables. The bridge chip
model drives the USB pins and carries the readout messages to a host that takes 40 MB/s. The model sets that rate
with `set_rate` (its `HOST_MBPS` parameter is 40 as well). Each byte taken moves the host's next allowed time on by
25 ns, and `TXE#` is high while the next edge would run more than 64 bytes ahead of it. Register accesses stay on
the backdoor. The case fails on any of these:

- TRACE_LOST other than zero after the traffic
- a gap record in the readout stream, or anywhere in the ring, which is read back from the SDRAM model at the end
- a readout message that is not whole records, a record read out that differs from the one stored at its place,
  or a sequence number that skips
- a count of stored records other than the records that the core offered, less TRACE_LOST, plus the gap records
- a host that took more than 40 MB/s of bus bytes over the traffic, or less than 95% of it, and any pin error,
  discarded byte or CRC reject at the chip model

The readout is not waited for after the traffic, because 400,000 records would take 0.32 s at 40 MB/s. The case
prints the records stored and read out, the read-out rate over the traffic, TRACE_LOST, the gap records and the
SDRAM write rate in one `trace store:` line, which `make rates` puts into the rate record. The wait for the SDRAM
adds about 200 us of simulated time to each short case.

`tb/stress/lossy_store.sh` shows that these checks catch a store that loses records. It copies `rtl` and `tb` to
build/lossy-store, cuts the record FIFO to two records and the record crossing to two (`FIFO_W` 3, `CROSS_W` 1),
builds the line-rate testbench there and runs `rate_short`. It exits non-zero unless the case fails with a trace
loss error. It is not part of CI, and its runs are in the rate record (runs/rates).

Every line-rate frame sets both DSCP and ECN, so the rule that keeps the old DSCP or ECN where a profile sets only
one is not reached at line rate, no frame carries IPv4 options, and no rate case pushes onto a frame without popping
first, because the longer frame could not leave at line rate. The directed cases of the board testbench cover these.
The log shows the first 60 errors only, so where every frame fails, the table counter and
record count errors at the end are counted in the total but not printed.

| Case | What it does |
|---|---|
| `link_loss` | 64-byte frames at line rate, each port cut mid-frame once by an RXC stop and once in-band |
| `stale_commit` | RXC stopped right after an inner FCS and right after a frame's last FCS byte |
| `link_speed` | the PHY reports 100 Mb/s in-band, then 1000 Mb/s again |
| `rx_wrap` | frame lengths that put commits at the RX FIFO wrap |
| `pause_headroom` | core held off under 1,534-byte frames, compliant and non-compliant partners, partner PAUSE |
| `reset_each` | soft reset, PLL0 loss on the core side, each RX domain and the SDRAM, with first-cycle accesses |
| `reset_board`, `reset_tx` | the board reset, and the TX reset alone |
| `reset_usb` | CLKOUT stopped in a packet-out and in a register write being taken in, and in a read answer going out, with a read through the pins as each USB reset ends |
| `rate_short` | 4,000 frames of 64 bytes at line rate |
| `rate_short_fields`, `rate_short_swap`, `rate_short_tags` | 4,000 frames each of `rate64_fields`, `rate64_swap` and `rate64_tags` |
| `sdram_power_up` | the SDRAM model clocked from configuration, not only from the board reset |
| `rate64`, `rate128`, `rate256` | full-length runs of `make rates`: 100,000 frames of 64 and 128 bytes through two tables and of 256 bytes through four |
| `rate64_fields` | 100,000 UDP frames of 64 bytes with a tag and a label through two tables, all ten set-fields, both TTL decrements, DSCP and ECN |
| `rate64_swap`, `rate64_tags` | 100,000 UDP frames of 64 bytes through two tables, with a label swap on two labels, or a pop and a push on two tags |
| `rate256_fields` | 100,000 TCP frames of 256 bytes with a tag and a label through four tables, all ten set-fields and both TTL decrements |
| `trace` | 8,000 frames of 64 bytes behind the partners' PAUSE, records read from the SDRAM model for `make rates` and the board-level replay |

`tb/run.sh stress` runs every case in the table above `rate64`, and `STRESS_CASES` picks others. Every rate case
prints retire's worst cycles per decision (`worst_decision_cycles` of `ofp_retire`), and `make rates` puts it in the
rate record.

On seed 1 every case of `tb/run.sh stress` passes, and each of the four short rate cases carried 1.4870 to 1.4876
Mpps per port with retire's worst decision at 5 cycles. Three faults planted in copies of the RTL each failed their
short case on seed 1: a merge that copies an IP_DST value without its valid bit (`rate_short_fields`, 2,007 errors,
frames of ports 1 and 3), a pushed label that takes the TTL of the popped label instead of the one left after the pop
(`rate_short_swap`, 3,993 errors) and a pushed tag that takes the popped tag's PCP (`rate_short_tags`, 3,508
errors). The four new full-length cases ran once on seed 1, outside `make rates` with the line-rate build of this tree: each passed with no loss, every frame and record checked, 1.4881 Mpps per port (5.941 in total) for the three 64-byte cases and 0.4529 (1.810) for `rate256_fields`, and retire's worst decision at 5 cycles in each. `make rates` itself and the three release 2 rate runs have not been run on release 3. In the other cases the SDRAM model's clock starts once the board reset has reached the SDRAM domain.
`--long` runs four seeds at four times the length. Missing frames are allowed only where the case states why: frames
for a port without link must equal its TX_LINK_DISCARDS, and frames sent around a core or board reset may be lost.

In `reset_usb` the bridge chip model of the board testbench drives CLKOUT, RXF# and TXE#, and the host tasks of
`tb/common/tb_usb_host.svh` reach the board through the pins. The backdoor forces are lifted while the pins are in
use and put back for the final counter reads. The rate cases use the chip model for the trace readout alone. The
other cases keep RXF# and TXE# high with CLKOUT running, and the chip model's clock stays stopped. No frame may be
lost in `reset_usb` except those for port 3, which is link-down.
Each cut message must raise HOST_DROPS by one, the cut register write must leave MDIO_WRITE_DATA unchanged, and
the cut answer must be the only one of the 24 reads that gets neither a response nor an abort. The host may see
bytes of a cut outbound message only on the first four CLKOUT edges after the stop. A cycle after `rst_usb` is
seen high, RD#, WR# and OE# must be high and no byte may enter or leave the crossings.

## Trace replay

`tb/replay/tb_replay.sv` captures a trace of `ofp_core` on the mapped build and replays it on both builds from the
record file and the frame bytes alone (`make replay`, record in runs/replay). The capture offers 64-byte frames at
line rate on four lanes. Seven frames in eight are IPv4 and UDP with a correct header checksum, a random TOS and any
TTL, so a few expire, and the eighth has no IPv4 header. Table 0 holds one rule per input port, which outputs, sets
a DSCP of 9p + 3 and on ports 0 and 2 an ECN, and port 1's also sets IP_SRC. All four go to table 1, whose
table-miss rule decrements the IPv4 TTL and sets ECN 3. The rules of ports 2 and 3 and the table-miss rule sit at 64,
67 and 71, and a counter snapshot of rule 71 is taken. The capture fails unless every commit leaves its record and
its records hold rule hits in both tables, DSCP, ECN and IP_SRC edits and TTL drops.

The board-level capture is the `trace` case of the line-rate testbench above, replayed on both builds the same way.
