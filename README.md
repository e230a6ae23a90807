# zomba-ofp

Pre-silicon prototype of the switch ASIC's OpenFlow match-action slice on an LFE5U-85F (grade 7, CABGA554). The slice
parses Ethernet, VLAN, MPLS, IPv4 and TCP, UDP or ICMP headers, walks up to four chained lookup tables of 1K exact
entries each with a shared bank of 72 wildcard rules, accumulates and executes an OpenFlow 1.3 action set with
set-field of IP DSCP and ECN among its actions, keeps flow and table counters, and buffers and queues frames for four RGMII gigabit ports and the host. The core runs on one 50 MHz
clock and is written once in SystemVerilog for two builds: the ASIC build (rtl/asic, behavioral SRAM and TCAM macros,
clock gates) and the mapped build (rtl/ecp5, block RAM wrappers and the RAM-slice TCAM).

## Test command

```
make ci
```

`.ci/run` installs what CI needs and calls it. `make ci` lints both builds and the board top, checks the reset
structure and the pin constraints, runs the reference model's and the flow scripts' unit tests, runs the short
testbenches (TCAM check, exactness run, directed core cases, board testbench on the mapped build and, for the release
2 cases, on the ASIC build, with the four-state run, host bridge, board register and trace store benches, cover
benches, line-rate cases, core-level trace replay), the planted-fault checks, synthesizes the whole design with
`synth_ecp5` and packs it with nextpnr for the LFE5U-85F. The stages run side by side under one jobserver of `JOBS`
tokens (all cores unless set), each stage's log goes to `build/ci/STAGE.log`, and a summary gives every stage's time
and result.

## Other targets

| Target | What it does |
|---|---|
| `make release` | every full-size item from a clean checkout, each into `build/release/ITEM.log`: the four seeds with the crossing, read-capture and DQ drive-enable checks and the bitstream (`release-timing`), the four-state run, the netlist smoke test, the trace replay, the rate runs, line coverage and the protocol models |
| `make pnr SEED=n` | placement and routing of the whole design on one seed, summary in build/pnr-n/ |
| `make seeds` | four seeds side by side |
| `make rates`, `make replay`, `make coverage`, `make netlist-smoke`, `make xcheck`, `make model` | single release items |
| `make known-misses` | the listed misses of the board, line-rate and unit testbenches, which fail while they are listed |
| `make unit-stats` | synthesis with the hierarchy kept, cells per unit of the requirements (runs/release-3.0/units.md) |
| `make lint`, `make model-test`, `make tb-short`, `make synth`, `make pack`, `make check-pins` | single CI stages |

The build folder is `build/`. Each stage reruns only when the content of its inputs changes. The bitstream is
written to build/ and is never committed.

## Layout

| Folder | Contents |
|---|---|
| rtl/core | the slice, shared by both builds |
| rtl/asic | SRAM and TCAM macro models, clock gate, clock divider |
| rtl/ecp5 | block RAM wrappers, RAM-slice TCAM, enable cells |
| rtl/board | top level, PLLs, RGMII ports and speed bridges, host bridge, board registers, trace store, SDRAM controller, resets |
| model | reference model, hash generator, trace checker, protocol models |
| tb | testbenches and bus models (tb/README.md) |
| constraints | LPF and its generator and check |
| doc | specification, interface, review table, pin, clock, reset and floorplan plans, I/O timing, crossings |
| flow | place-and-route summary, floorplan, crossing and capture checks, placement picture, coverage, planted faults |
| tests/cases | test cases and their expected results, written here |
| runs | tool figures and run records |

## Status

Release 3.0 is commit `f6ca7fc`, which gives the action set one set-field slot per field type, drives the SDRAM DQ
pads straight from their enable registers and registers the core's register port on the board side. Its full-size
figures come from `make release` on a clean clone of that commit, and runs/release-3.0/record.md compares them with
release 2.0 (`bad84da`, runs/release-2.0). The rate runs at 100,000 frames per port, with the trace readout on and
checked for lost records, come from `15e1517` (runs/rates). The crossing figures come from the four release seeds
routed again from a clean clone of `f6ca7fc`, which reproduced the release figures exactly, read by the crossing
check of `674663d` (runs/cdc-ring). Later commits change no RTL logic, constraint, floorplan or synthesis setting,
and the one RTL change after the release (`7fdd9d0`) corrects two comments. The test results
are those of `.ci/run` on a clean clone with an empty HOME, which reruns every one of these checks on each landing.
Its stages run side by side under one jobserver, so its time is that of the longest chain, here the planted faults.
The last clean-clone run, of commit `2619165` on the 15-core machine with nothing else running, passed in 8 minutes
34 seconds, against 7 minutes 22 seconds for release 3.0 (`156b613`). The stage times below are counted from the
start of `make ci`.

| Stage | Start | Time, `2619165` | Time, `156b613` |
|---|---|---|---|
| synth | 0:00 | 4:45 | 4:27 |
| pack, after synth | end of synth | 0:09 | 0:09 |
| tb-short | 0:00 | 7:41 | 7:04 |
| mutants | 0:00 | 8:29 | 7:20 |
| lint | 0:00 | 0:04 | 0:05 |
| check-resets | 0:00 | 0:06 | 0:08 |
| check-pins | 0:00 | 0:00 | 0:00 |
| model-test | 0:00 | 0:04 | 0:05 |
| flow-test | 0:00 | 0:01 | 0:02 |
| `make ci` in all | | 8:29 | 7:20 |

The short rate cases now wait about 200 us of simulated time for the SDRAM's power-up and read the trace out
through the bridge chip model, which adds 2 to 5 s to each of them. Commit `689676d`, which shares the SDF pieces
of the flow tests and the trace capture's SDRAM wait and ring reader with the rate cases, passed the same clean-clone
run in 9 minutes 10 seconds. Later commits change only documents.

### Met

- Every unit of the image is built at full size and wired into the board top: header parser with 144-bit staging,
  four exact tables of 1K slots with four H3 hashes, the 72-rule TCAM in 17 slices (34 EBRs), action-set
  accumulation and execution with one set-field slot per field type beside set-field of DSCP and ECN, flow and
  table counters on the divided statistics clock with 72 rule counters, the packet buffer and queues, four RGMII
  ports with their speed bridges, the USB FIFO host bridge, board registers with per-cause port counters and an MDIO
  master, the trace record writer, and the trace store with its SDR SDRAM controller (32 MB part).
- The action set follows "OpenFlow Switch Specification 1.3", section 5.10, for every set-field type: a later
  set-field replaces only its own type, and all ten general fields, DSCP and ECN can be set by one action set.
- The per-unit synthesis of release 2.0 and release 3 is recorded side by side with the cause of each unit's growth
  (runs/release-3.0/units.md): 48,163 to 49,993 LUT positions and 164 to 168 EBRs, mostly the five lanes' field
  overlay and the contexts' wider action store.
- Timing, release run of `f6ca7fc`: all four seeds meet every clock with no hold violation reported, with no
  allow-fail or allow-unconstrained option. Committed seed 2: clk_core 63.82 MHz, clk_tx 144.95, the four RX clocks
  145.12 to 172.03, clk_sdram 121.37, usb_clkout 118.61. The lowest figures over the four seeds are clk_core 62.49,
  clk_tx 134.14, RX 137.59, clk_sdram 117.23 and usb_clkout 102.20. 50,789 LUTs (61%) and 168 EBRs (81%) of the
  LFE5U-85F. Each unit that release 3 changed passes 67 MHz out of context on three seeds.
- Every clock crossing is listed, synchronized and bounded in the routed delays of all four release seeds: 2,600
  crossing paths in 54 groups, none unlisted, missing or over its bound (`flow/cdc_delays.py`). The trace ring's
  read pointer is held to the 30 ns between its steps while it discards the ring after an SDRAM reset, and its
  copy reaches its synchronizer in 1.30 to 1.61 ns (runs/cdc-ring). The SDRAM read capture is
  bounded in the routed delays too: pad to capture register 0.95 ns against 3.70, capture register to `clk_sdram`
  1.38 ns against 3.50 (`flow/capture_bound.py`). Every SDRAM DQ drive enable reaches its pad 1.34 to 1.56 ns after
  its edge on all four seeds, against the target of 2.45 ns and the budget of 2.75 (`flow/dq_drive_bound.py`).
- The bitstream packs with `ecppack` from the routed committed seed (not committed).
- Rate runs in Verilator on the board top with the SDRAM model, 100,000 frames on each of the four ports, every
  frame with its IPv4 TTL decremented and DSCP and ECN set, no loss on seed 1 (`15e1517`): 64-byte frames through
  two tables at 1.4881 Mpps per port, also with a tag and a label and all ten set-fields, with a label swap on two
  labels and with a pop and a push of two tags, 128-byte frames at 0.8446, and 256-byte frames through four tables
  at 0.4529, also as TCP with every set-field. Retire's worst decision took 5 cycles in every run, against the bound
  of 8. Each run waits for the SDRAM's power-up, reads the trace out through the bridge chip model to a host at
  40 MB/s, and fails on a TRACE_LOST other than zero or a gap record in the readout or the ring. With 64-byte
  frames the store wrote 190.50 MB/s of records, the 190 MB/s that the requirements name, while 39.38 MB/s were
  read out, with no record lost (runs/rates). `tb/stress/lossy_store.sh`, outside the build and CI, cuts the
  store's record FIFO and crossing in a copy. At `15e1517` that store failed the short rate case with TRACE_LOST
  154 and 71 gap records, where the testbench before these checks passed it.
- Line coverage of the RTL: 99.1% of lines, every file at 93.9% or more and every file that release 3 changed at
  98.6% or more, with each line not reached named (runs/coverage).
- The netlist smoke test passes: `tb_basic` on the synthesized netlist with behavioural models of EHXPLLL, DELAYG,
  IDDRX1F, ODDRX1F, TRELLIS_IO and DP16KD (runs/netlist-smoke).
- The four-state run reads the RTL in Icarus and shows no unknown control output, SDRAM address or bank pin after
  reset (`tb/run.sh xcheck`).
- Trace replay: a core-level capture of four lanes at line rate behind PAUSE stalls, with DSCP, ECN, IP_SRC and TTL
  edits and hits on rules 64 to 71 (59,029 records), and a board-level capture of four ports of 64-byte frames at
  line rate behind the partners' PAUSE, one port's records carrying all ten set-field valid bits (8,179 records,
  none lost, 154.3 MB/s of SDRAM writes), each drive both builds of the core and reproduce every record, stamps
  included (`make replay`, runs/replay).
- The board testbench reaches the host side through the USB FIFO pins with a pin model of the bridge chip at its
  timing and a host that takes at most 40 MB/s. Table writes and deletes, rule writes and deletes, profile writes in
  nine staging words, counter reads and clears, board registers, packet-out, packet-in and trace readout all go
  through the pins, and every pin case's trace records are compared with the reference model's, `tb_reset` across
  its core reset included (`tb/run.sh top`). The five release 2 cases and the three set-field cases
  (`tb_setfield_rewrite`, `tb_setfield_headers`, `tb_setfield_chain`: the router rewrite, NAT each way, the worst
  descriptor, VID with PCP and LABEL with TC on pushed and kept tags and labels, label swaps, two-tag pops with
  push, replacement per type over four tables, clear-actions, packet-in and packet-out) run on the ASIC build of the
  core as well. Counters and last-hit times are checked against the model. `tb_usb_cut` stops CLKOUT mid packet-out
  and mid read, and `tb_hostrate` fills the packet-in buffer behind a slow host.
- The line-rate board testbench shows link loss on each port at full rate (RXC stopped and in-band with RXC running),
  a stale frame never committed after RXC returns, each domain's reset alone in mid-traffic with an access in the
  first cycle after, the USB domain included (`reset_usb`), PAUSE headroom with no drop, RX FIFO wraps under the
  random synchronizer model, a 100 Mb/s link counted as down, and short runs of the release 3 rate cases (`tb/run.sh
  stress`).
- The ASIC build and the mapped build give identical boundary traces, trace records included, over 300,000 cycles
  with exact and wildcard writes racing lookups, rule writes to rules 64 to 71, and multi-field profiles whose
  writes race the lookups that use them (`tb/run.sh exact`). The TCAM wrapper matches a behavioural TCAM over random
  overlapping 72-rule sets (`tb/run.sh tcam`). The directed core cases show the ordering rules on both builds,
  `drain_cycle`, the update, read and clear of rule 71 and the nine profile staging words (`staging`) included
  (`tb/run.sh core`). Every testbench that runs the core asserts retire's bound of 8 cycles per decision.
- Unit benches of the host bridge, the board registers, the trace store, the RX FIFO, the MDIO master and the TX
  MAC, each self-checking (`tb/run.sh units`, `tb/run.sh cover`, `tb/run.sh store`).
- The reference model passes its 255 unit tests, those of the set-field slots written from the specification apart
  from the model, and regenerating the cases is byte-identical. The three protocol models (table writes, counter
  pipeline, RX crossing) pass, and each copy with one fix removed is caught (`make model`).
- Every top-level port has a LOCATE and an IO_TYPE in its planned bank. The mapped design holds no asynchronous reset
  and no latch, and every reset is asserted from configuration.
- The twelve planted faults of tests/mutants.tsv that are not listed as equivalent (TCAM, SRAM wrapper, LPF, host
  bridge, trace store, RX MAC, RX FIFO, the retire unit's TOS edit, the TCAM's priority encode, the per-slot merge,
  the lane's placement of IP_DST and the L4_DST terms of the joined L4 checksum) are each caught by their check
  (`make mutants`).
- The review table names a test or run for every row, R28 to R32 of release 3 included (doc/design_review.rst).

### Open

The known issues below are the open items, in one list.

## Known issues

Timing and implementation:

- The RX clocks' margin varies with the seed, because the port counters count in their port's clock beside the
  register read mux, across the die from ports 0 and 1. The first run of release 1.1 (`8618730`) missed `phy0_rxc`
  and `phy1_rxc` on three seeds on one such counter (runs/release-1.1), and the first routed run of release 2
  (`384190d`) missed `phy1_rxc` on seed 2 at 105.11 MHz on the same counter's step logic (runs/release-2.0). With the
  step a register the lowest RX figure over the four release 3.0 seeds is 137.59 MHz (`phy2_rxc`, seed 1).
- The SDRAM DQ drive-enable budget assumes that the output buffer's enable time equals its output time, and nextpnr
  gives the pad's tristate input no buffer delay. The data side of `flow/dq_drive_bound.py` is mainly structural,
  because the ODDRX1F's clock-to-output is not in nextpnr's SDF, so only the fixed 0.10 ns from the I/O logic to the
  pad is measured.
- nextpnr packs a falling-edge tristate register beside an ODDRX1F as a rising-edge one without a warning, so each DQ
  enable register sits in a logic tile under its pad instead of in the pad's I/O tile. The logic tiles in rows 2 and
  3 above the DQ pads then take only flip-flops of their own clock and edge.
- clk_tx's worst path is the TX FIFO's EBR read (6.90 ns on seed 2, 5.05 ns of it inside the EBR), because Yosys 0.69 never
  uses the EBR output register and its DP16KD simulation model is an empty blackbox, so an instantiated DP16KD with
  its output register could not be verified here. Out of context the TX path closes at 148 MHz against 167.
- clk_core's worst paths are in the board's host side, not in the table-chain loop or the egress edit window. On
  seeds 1, 3 and 4 it is the host bridge's inbound FIFO read pointer to the deframer (15.16 to 16.00 ns). On the
  committed seed 2 it is a register write from the register stage in front of the core's register port through the
  core's own address decode to the table writer (15.67 ns, 15.74 in release 2.0 without the stage). The placer put
  the stage beside the host bridge, so the stage did not shorten that path, and the decode is part of the core's
  cycle behaviour. The lowest seed keeps 20% of the period spare (62.49 MHz). The edit window fell from 15.02 to
  15.65 ns in release 2.0 to 12.49 ns on seed 2 (runs/release-3.0).
- The register stage drops a request that it holds when a core reset begins. No testbench sends a request in that
  cycle, and the line-rate testbench's first-cycle reads after a core reset now reach the core in its second cycle,
  so the core's own first cycle is shown only by the core cases and the board testbench's register backdoor.
- nextpnr reports hold only as violations and gives the ECP5 global clock network no delay, so I/O hold is decided by
  the budgets in doc/io_timing.rst, whose ECP5 pin figures are assumed rather than taken from the data sheet.
- The floorplan fixes 58 EBRs and 64 SDRAM DQ registers (32 capture registers and 32 drive-enable registers) by cell
  name, so a renamed memory or register stops placement with an error
  (doc/floorplan.rst).
- The USB data bus's output enable is one net for eight pins, so it cannot sit in the I/O tiles. That the USB strobe
  registers keep their configured-high value after nextpnr packs them into I/O tiles is assumed.
- The image uses 168 EBRs against the plan's 170 and 50,789 LUTs against the estimate of 49,000. The action set's
  unit takes 8,125 LUT positions against its estimate of 7,000, because each of the five egress lanes places ten
  field values (about 1,330 LUT positions in all), and the board registers have no row in the estimate table.
- Departures from the plan's figures, derived in the specification: a table step takes 18 cycles, not about 12, the
  statistics block takes 25 M updates/s for all tables together, the RX FIFO's final commit crosses whole under a
  handshake instead of as a Gray copy, and the SDRAM uses 57 pins. A12 is unused on the 32 MB part, so one pin could be freed.
- The host bridge chip's timing figures, the MDIO output delay and pull-ups, the PHY's 2 ns RXC delay, the SDRAM
  figures and every board trace delay are assumed.

Function:

- An RX commit becomes final five RXC cycles after the frame. A good frame that ended fewer than 9 RXC cycles before
  RXC stopped is lost with the partial frame, and counted in RX_LINK_DROPS once RXC runs again.
- On the first three CLKOUT edges after a stop the USB side still runs on its old state, so up to three more bytes
  of a cut outbound message reach the host (its CRC check drops them), and up to three host bytes are lost.
- The host counter hand-off bound of 18 cycles and the trace walker's 12-cycle limit are simulation assertions that
  every core testbench runs, not proofs, and the walker's worst case is not derived.
- An overwrite's drain waits for retire's handshake, about 5 cycles longer than before (23 to 29 cycles under the
  core testbench's stream).
- TRACE_LOST does not count the records lost in an SDRAM reset. The host adds the SDRAM gap records' counts, and that
  gap record names the newest lost record, because the first is lost with the array.
- A trace does not reproduce stalls inside a packet-in frame or gaps inside a packet-out frame.
- The RX FIFO's handshake runs on RXC, so a commit that becomes final on the last RX edge before RXC stops reaches
  the core only when RXC returns, not within the specification's 150 ns, and never if RXC stays stopped (listed miss
  `final_before_stop`, `tb/run.sh units --misses`).

Verification:

- Around the soft reset of `tb_reset` the trace comparison cannot place the records of frames 21 to 41 of each port
  on one side of the reset, so it accepts the loss of the last records of a stream there. The checker refuses a
  reset case with rule writes, queue shares, link changes, packet-out or packet-in, which the model does not follow
  across a reset.
- The reference model gives a slow host's packet-in drops only as a range from zero, so `tb_hostrate` asks for at
  least one drop through a testbench option.
- Sixteen hand-written model cases run on the register-bus backdoor, because their table records come faster than
  the bridge carries them. Six of them (`basic_forward`, `chain_two`, `packetin_quota`, `replace_exact`,
  `replace_instruction`, `table_miss`) went there in release 3, because a profile now takes nine staging words and
  their profile records, 4 us apart, were committed 5 to 12 us late through the pins. Spacing those records 8 us
  apart, as the pin cases are, and regenerating their results would put them back on the pins.
- The board testbench measures a commit's lateness where the host hands it to the bridge chip model, not where it
  reaches the core (2.4 us against 5.5 us in `packetin_quota` before it moved to the backdoor).
- The line-rate cases offer a packet-out in the first cycle only after core resets, and do not check the order of
  packet-out frames. `reset_usb` cuts only register answers going out (always the last of its 24 reads), never a
  packet-in or trace readout message, and sees no abort. No case stops CLKOUT while an answer waits behind such a
  message, the one case in which an answer that the core gave before the USB reset becomes an abort. Its
  RX_FRAMES, answer-order and chip pin-error checks were not seen to fail on a planted fault. The rate runs with the
  trace checks ran on seed 1 only. Seed 2 ran at `9c72923`, before them. They have no `--long` variant.
- The rate runs load the SDRAM with 229.9 MB/s at most (190.50 MB/s of records written and 39.38 MB/s read out),
  with two link records per run. The specification's worst case of 254.8 MB/s adds link and PAUSE records at one
  per 64 cycles (25 MB/s), which no run simulates, so it rests on the SDRAM budget's arithmetic.
- The synchronizer model can take a bit late that changed during an RXC stop, long before the first returning edge,
  where the hardware has settled. It is pessimistic, so it can only give false failures.
- The RX crossing model runs in `make model` at two words with frames of one or two words. The four-word run passed
  only by hand (15 minutes), and frames of three words are not modelled. It replaces the Gray copy of the read
  commit by a value that only moves toward the read commit. It assumes a board reset of at least three core clocks,
  an RX domain held in reset until the clear has settled, and a clock reset that covers the first clock of the RX
  reset it causes, all properties of the RTL that no model checks. Deadlock detection cannot fire in the protocol
  models, because a clock rule is always enabled, so stalls are caught only by their wait and progress bounds.
- The netlist smoke test runs only `tb_basic` on seed 1 with the core kept as its own module, with its own DP16KD
  model, which covers only the modes the netlist uses.
- The board-level replay capture holds no packet-out, packet-in or link loss.
- A packet record carries the action set's flags and valid bits and not the edited frame or the set-field values, so
  a wrong field edit passes the trace comparison and the replay, and only the check of the egress frames catches it
  (board testbench, line-rate testbench and the exactness run's marked frames).
- The board testbench's ASIC build runs only the five release 2 and three release 3 cases, on one seed in CI, and each is compared with
  the model, not cycle for cycle with the mapped build. Its check that the core took the ASIC macros rests on
  Verilator's internal signal names.
- The set-field cases `tb_setfield_rewrite`, `tb_setfield_headers` and `tb_setfield_chain` run on both builds of
  the board testbench against the model, and the TOS edit cases of release 2 beside them. No directed case sets DSCP
  or ECN on a packet-out frame sent through table 0. A computed UDP checksum of zero sent as 0xFFFF, a TCP result of
  zero, later fragments and a slot value without its valid bit are shown only by the model's unit tests and, for
  the UDP result, the backdoor case `setfield_checksum`. The line-rate frames carry tags, labels and TCP in the
  release 3 rate cases, but always IHL 5, and always set both DSCP and ECN.
- The exactness run's marked-frame check takes each frame's action set from the chain's decision, so it checks
  retire and the lanes but not the merge, which the board cases against the model and the line-rate set-field
  cases check. Its marked frames have IHL 5.
- The core case `rule_counters` updates only rules 6 and 71, about once every 5 cycles at most, and its core resets
  last 1 to 3 cycles. Only 9 of its 48 reset trials can show a rule counter torn between its two memories, and a
  snapshot in flight at a reset is not covered.
- `make mutants` does not run a check on the clean tree before it counts a failing check as a catch, so a check that
  fails for another reason counts too. CI runs every one of these checks on the clean tree in the same run. Row 9 of
  tests/mutants.tsv is listed as equivalent (tests/mutants_equivalent.tsv) and not run.
- The rule counters' byte RAM is written on the divided clock in the ASIC build and samples `phase`, a register on
  `clk_core`, as the counter block's hand-off register already did, so the ASIC build needs a hold check on that
  path, which this image cannot show.
