# Release 3.0

Release 3.0 is commit `f6ca7fc`: set-field by field type (one action set slot per type, the 288-bit profile staged in
nine words, the field overlay in the egress lanes, retire without its buffer read), the SDRAM DQ pads driven straight
from their enable registers, the register stage in front of the core's register port, and the TX frame count taken
from the TX MAC's output register. Every release item is `make release` on a clean clone of `f6ca7fc` with an empty
build folder, on the 15-core machine, beside the per-unit synthesis and two rate runs at 100,000 frames per port. It
started at 20:27 and passed every item in 48 minutes, the four seeds routing last. The placement picture of seed 2 is
placement.png (red the table-chain loop with the TCAM, green ingress, blue egress, yellow the counters, grey the rest
of the core, purple the board).

## Results

| Item | Command | Result |
|---|---|---|
| Four seeds, committed seed 2 | `make release-timing` | all four seeds meet every clock, hold included (`seeds meeting every clock: 1 2 3 4`) |
| Crossings on the routed seed 2 | `flow/cdc_delays.py` | 2,600 crossing paths in 54 groups, none unlisted, missing or over its bound |
| SDRAM read capture, seed 2 | `flow/capture_bound.py` | pad to capture register 0.86 to 0.95 ns against 3.70, capture register to `clk_sdram` 0.90 to 1.38 ns against 3.50 |
| SDRAM DQ drive enable, all four seeds | `flow/dq_drive_bound.py` | 1.34 to 1.56 ns against the target of 2.45 and the budget of 2.75, every pin on every seed |
| Endpoint groups, seed 2 | `flow/endpoint_delays.py` | below |
| Bitstream | `ecppack --compress` | packs from seed 2 (1.6 MB, not committed) |
| Four-state run | `make xcheck` | pass |
| Netlist smoke test | `make netlist-smoke` | pass, `tb_basic` seed 1, 353 register accesses and no PAUSE frame from the board |
| Trace replay | `make replay` | pass, core level 59,029 records and board level 8,179 records identical on both builds |
| Rate runs | `make rates` | pass, 100,000 frames in all per run, no loss; run again at 100,000 frames per port below |
| Line coverage | `make coverage` | pass, 99.1% (3,552 of 3,584 lines), every file at 93.9% or more (runs/coverage) |
| Protocol models | `make model` | pass, three models and every copy with one fix removed caught |

The DQ drive enables were the release's one figure near its bound in release 2.0 (`sdram_dq[4]` at 2.73 ns against
2.75 on seed 2). Each pad's tristate input is now driven by its falling-edge enable register alone, which holds the
pad's own active-low polarity, so nextpnr places no inverter between them and the route has nowhere to detour. The
worst pin on the four seeds is 1.56, 1.56, 1.56 and 1.55 ns, against 1.88, 2.73, 2.02 and 1.97 ns in release 2.0.

## Timing

Achieved frequencies after routing, in MHz, from `flow/pnr_summary.py`, beside release 2.0 (`bad84da`, from its
record) on the same seed. nextpnr printed no hold or minimum-time violation on any seed. No allow-fail or
allow-unconstrained option is set.

| Clock | Target | Seed 1, 2.0 | Seed 1, 3.0 | Seed 2, 2.0 | Seed 2, 3.0 (committed) | Seed 3, 2.0 | Seed 3, 3.0 | Seed 4, 2.0 | Seed 4, 3.0 |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | 50 | 66.31 | 62.49 | 63.55 | 63.82 | 63.91 | 65.97 | 66.22 | 64.99 |
| clk_tx | 125 | 138.91 | 145.54 | 153.23 | 144.95 | 160.13 | 134.14 | 154.27 | 151.47 |
| phy0_rxc | 125 | 167.64 | 163.00 | 158.76 | 172.03 | 147.78 | 152.46 | 154.27 | 174.67 |
| phy1_rxc | 125 | 156.08 | 180.15 | 157.23 | 168.89 | 144.51 | 172.41 | 151.52 | 181.39 |
| phy2_rxc | 125 | 148.96 | 137.59 | 168.98 | 145.12 | 166.03 | 147.56 | 157.06 | 186.92 |
| phy3_rxc | 125 | 172.92 | 156.32 | 140.49 | 153.82 | 164.12 | 154.85 | 159.52 | 153.96 |
| clk_sdram | 100 | 121.09 | 123.11 | 104.87 | 121.37 | 110.75 | 117.23 | 106.44 | 118.25 |
| usb_clkout | 60 | 118.74 | 120.18 | 115.14 | 118.61 | 106.58 | 110.46 | 108.83 | 102.20 |

| Resource | Release 2.0, every seed | Release 3.0, every seed | Plan |
|---|---|---|---|
| TRELLIS_COMB (LUTs) | 48,787 (58.3%) | 50,789 (60.7%) | 49,000 |
| TRELLIS_FF | 42,944 (51.3%) | 44,273 (52.9%) | |
| DP16KD (EBRs) | 163 (78.4%) | 168 (80.8%) | 170 |

The 2,002 more LUTs are mostly the five egress lanes' field overlay and the contexts' action store, which grew from
90 to 277 bits, and the five more EBRs are the profile memory at 288 bits (units.md gives each unit's growth and
its cause). The plan's 170 EBRs include the profile memory's eight.

Worst path of each clock, ns, on seeds 1 to 4:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Where |
|---|---|---|---|---|---|
| clk_core | 16.00 | 15.67 | 15.16 | 15.39 | seeds 1, 3, 4: the host bridge's inbound read pointer to the deframer's `skipping`; seed 2: the register stage's address through the core's decode to the table writer's `table_mask` |
| clk_tx | 6.87 | 6.90 | 7.45 | 6.60 | the TX FIFO's EBR read, and on seed 3 the TX MAC's `from_pause` to its state |
| phy0_rxc to phy3_rxc | 6.14 to 7.27 | 5.81 to 6.89 | 5.80 to 6.78 | 5.35 to 6.49 | the RX MAC's control and word registers and the RX FIFO's pointer sample |
| clk_sdram | 8.12 | 8.24 | 8.53 | 8.46 | the trace store's ring and staging control |
| usb_clkout | 8.32 | 8.43 | 9.05 | 9.78 | the USB FIFO pointers to the strobe I/O registers |

The register stage moved the host bridge's register write off the top of the list on three seeds. On seed 2 the path
starts at the stage, which the placer put beside the host bridge, and crosses the die in the core's own address
decode, 15.67 ns against 15.74 in release 2.0. The core's decode is the core's cycle behaviour and stays. The
egress edit window, clk_core's slowest data path inside the core in release 2.0 (15.02 to 15.65 ns), is now 12.49 ns
on seed 2, because the window keeps only the two checksum updates.

```
seed 2, flow/endpoint_delays.py build/pnr-2/routed.sdf
| priority encode, T+4 and T+5 | data | 9.49 | 105.32 |
| action merge | data | 9.92 | 100.78 | core.chain.writer.init_done -> core.chain.ctx_done
| retire | data | 12.68 | 78.85 | core.egress.retire.plan_queue -> core.egress.retire.b_state
| egress field overlay | data | 10.75 | 93.04 | lane[0].ahead_index -> lane[0].overlay_mask
| egress edit window | data | 12.49 | 80.04 | lane[2].sum_low -> lane[2].window
| whole clock | any | 15.67 | 63.82 | core_reg_addr -> core.chain.writer.table_mask/CE
```

## Out-of-context runs

Each unit that release 3 changed was placed and routed alone against 67 MHz before the full image, on seeds 1 to 3,
beside release 2.0 (runs/ooc_release3_chain.md, runs/ooc_release3_egress.md). Every run passes.

| Unit | Release 2.0 (MHz) | Release 3 (MHz) |
|---|---|---|
| `ofp_chain` with the merge and the profile memory | 96.78, 82.35, 84.55 | 98.70, 93.20, 93.34 |
| `ofp_parser` | 78.31, 80.21, 83.31 | 85.87, 86.87, 86.84 |
| `ofp_retire` | 117.33, 124.72, 124.81 | 131.16, 135.65, 122.71 |
| `ofp_egress_lane` | 79.66, 78.86, 82.49 | 98.30, 101.95, 104.92 |
| `ofp_trace` (seed 1) | 78.88 | 83.23 |

The queue is unchanged, because the descriptor stays at three rows, and was not run alone. The whole core was not
placed alone.

## Rate runs

The release run's `make rates` offered 100,000 frames in all per run, 25,000 on each port, and every run passed at
line rate. The rate runs were then made to offer 100,000 frames on each of the four ports (`9c72923`, testbench
only) and run on seeds 1 and 2 from clean clones. Every run passed with no loss (runs/rates):

| Run | Frames, tables, actions | Seed 1 (Mpps, four ports) | Seed 2 |
|---|---|---|---|
| rate64 | 64 B, 2 tables, TTL, DSCP, ECN | 5.949 | 5.948 |
| rate128 | 128 B, 2 tables | 3.377 | 3.377 |
| rate256 | 256 B, 4 tables | 1.811 | 1.811 |
| rate64_fields | 64 B UDP with a tag and a label, 2 tables, all ten set-fields, both TTLs, DSCP, ECN | 5.949 | 5.948 |
| rate64_swap | 64 B, two labels, label swap | 5.949 | 5.948 |
| rate64_tags | 64 B, two tags, pop and push VLAN | 5.949 | 5.948 |
| rate256_fields | 256 B TCP, 4 tables, every set-field, both TTLs | 1.811 | 1.811 |

Retire's worst decision took 5 cycles in every run, against the bound of 8 and the 8.4 cycles per packet of four
ports of 64-byte frames.

## Runs that failed

- The first `make ci` with the board's register stage failed `tb/run.sh stress` case `reset_tx` on seed 1: port 2
  counted 152 sent frames and the wire saw 151 whole ones. The TX MAC counted a frame when its last FCS byte was
  chosen, one clock before that byte reached the output register, and a TX reset in that clock cut the frame on the
  wire. The stage had moved the case's traffic by a few cycles onto that clock. `f6ca7fc` counts the frame from the
  output register, and the case passed.
- With nine staging words a profile took about 6.6 us through the pins, and the pin cases' profile records, 6 us
  apart, were committed up to 12 us late. The pin cases now space profile records 8 us apart, and six hand-written
  cases with records 4 us apart run on the register backdoor (README, known issues).
- The exactness run had sent no real packet-out frame since release 2, because Verilator 5.046 kept only the last
  byte of a `push_front` into an element of an array of queues. The frame is now built apart, and the run fails
  without a decision of the packet-out lane.

## Not checked

- No testbench drops a request at the register stage during a core reset.
- The ASIC build is simulated, never timed, and the whole core was not placed alone.
- The coverage exclusions of the TX MAC stood one line off in this run (runs/coverage).
