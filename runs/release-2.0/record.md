# Release 2.0

Release 2.0 is commit `bad84da`. Its RTL is that of `ab8a6d9`: the DSCP and ECN set-field, the 72-rule wildcard
bank, the rule counters split between block RAM and distributed RAM, the TCAM's vectors kept apart to stage 3, the
search request cleared in core reset and the port counters' step register. `bad84da` adds only the testbench
scripts' jobserver fix below. Every release item is `make release` on a clean clone of `bad84da` with an empty
build folder, on the 15-core machine with nothing else running but the out-of-context runs listed below and one board
testbench run at low priority. It started at 14:44 and its simulation items had all passed by 15:13, while the four
seeds were still routing. The placement picture of seed 2 is placement.png (red the table-chain loop with the TCAM, green ingress, blue egress, yellow the
counters, grey the rest of the core, purple the board).

## Results

| Item | Command | Result |
|---|---|---|
| Four seeds, committed seed 2 | `make release-timing` | all four seeds meet every clock, hold included (`seeds meeting every clock: 1 2 3 4`) |
| Crossings on the routed seed 2 | `flow/cdc_delays.py` | 2,600 crossing paths in 54 groups, none unlisted, missing or over its bound |
| SDRAM read capture, seed 2 | `flow/capture_bound.py` | pad to capture register 0.86 to 1.12 ns against 3.70, capture register to `clk_sdram` 0.99 to 1.44 ns against 3.50 |
| SDRAM DQ drive enable, seed 2 | `flow/dq_drive_bound.py` | 1.65 to 2.73 ns against 2.75 on all 32 pins, `sdram_dq[4]` at 2.73 and `sdram_dq[5]` at 2.42, every other pin at 2.02 or less |
| Bitstream | `ecppack --compress` | packs from seed 2 (1.5 MB, not committed) |
| Four-state run | `make xcheck` | pass |
| Netlist smoke test | `make netlist-smoke` | pass, `tb_basic` seed 1, 313 register accesses and no PAUSE frame from the board |
| Trace replay | `make replay` | pass, core level 59,009 records and board level 8,147 records identical on both builds |
| Rate runs | `make rates` | pass, 100,000 frames each with the TTL, DSCP and ECN edits, no loss (runs/rates) |
| Line coverage | `make coverage` | pass, 99.1% (3,525 of 3,558 lines), every file at 92.5% or more (runs/coverage) |
| Protocol models | `make model` | pass, three models and every copy with one fix removed caught |

`make release` took 66 minutes, seed 3 routing last. The only figure close to its bound is the drive enable of
`sdram_dq[4]` on seed 2, 2.73 ns against 2.75. The router took the enable register's output out of its tile and back
to the tristate inverter placed beside it by the floorplan, 1.18 ns of routing where `sdram_dq[3]` has 0.20 ns. The
worst enable on seeds 1, 3 and 4 is 1.88, 2.02 and 1.97 ns, and release 1.1's seed 2 had 1.97 ns.

The rate runs give 1.4881, 0.8446 and 0.4529 Mpps per port at 64, 128 and 256 bytes, the release 1.1 figures, with
every frame edited. Seed 2 of the rate runs was run on `eaef758`, whose RTL is that of the release, and passed with
the same figures to 0.0002 Mpps (runs/rates). The rate runs have no longer variant.

## Timing

Achieved frequencies after routing, in MHz, from `flow/pnr_summary.py`, beside release 1.1 (`aab8429`, from its
record) on the same seed. nextpnr printed no hold or minimum-time violation on any seed. No allow-fail or
allow-unconstrained option is set.

| Clock | Target | Seed 1, 1.1 | Seed 1, 2.0 | Seed 2, 1.1 | Seed 2, 2.0 (committed) | Seed 3, 1.1 | Seed 3, 2.0 | Seed 4, 1.1 | Seed 4, 2.0 |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | 50 | 66.12 | 66.31 | 68.33 | 63.55 | 65.92 | 63.91 | 64.69 | 66.22 |
| clk_tx | 125 | 147.69 | 138.91 | 152.14 | 153.23 | 148.79 | 160.13 | 153.68 | 154.27 |
| phy0_rxc | 125 | 143.78 | 167.64 | 148.79 | 158.76 | 135.37 | 147.78 | 164.45 | 154.27 |
| phy1_rxc | 125 | 147.08 | 156.08 | 167.39 | 157.23 | 129.12 | 144.51 | 155.62 | 151.52 |
| phy2_rxc | 125 | 177.81 | 148.96 | 154.30 | 168.98 | 173.37 | 166.03 | 174.13 | 157.06 |
| phy3_rxc | 125 | 157.28 | 172.92 | 163.16 | 140.49 | 168.01 | 164.12 | 144.01 | 159.52 |
| clk_sdram | 100 | 115.25 | 121.09 | 115.79 | 104.87 | 109.13 | 110.75 | 123.53 | 106.44 |
| usb_clkout | 60 | 99.88 | 118.74 | 104.41 | 115.14 | 119.16 | 106.58 | 110.42 | 108.83 |

| Resource | Release 1.1, seed 2 | Release 2.0, every seed | Plan |
|---|---|---|---|
| TRELLIS_COMB (LUTs) | 48,445 | 48,787 (58.3%) | 49,000 |
| TRELLIS_FF | 42,330 | 42,944 (51.3%) | |
| DP16KD (EBRs) | 161 | 163 (78.4%) | 164 |

The two more EBRs are the rule counters' packets and last hit (72 x 72 bits) in the counters unit. The per-unit
figures, each unit below a tenth of growth, are in units.md.

Worst path of each clock on the committed seed 2:

| Clock | Path | Delay (ns) |
|---|---|---|
| clk_core | `host.master.reg_addr` to `core.chain.writer.table_mask`, 3.53 ns logic and 12.20 ns routing | 15.74 |
| clk_tx | port 1's TX FIFO EBR output to its register, 5.05 ns inside the EBR | 6.53 |
| phy0_rxc | `port[0].bridge.rx_fifo.rd_gray_held` to `rd_seen_rx` | 6.30 |
| phy1_rxc | `port[1].bridge.rx_mac.is_sfd` to the enable of `control` | 6.36 |
| phy2_rxc | `port[2].bridge.rx_fifo.rd_gray_held` to `rd_seen_rx` | 5.92 |
| phy3_rxc | `port[3].bridge.rx_mac.is_sfd` to the enable of `control` | 7.12 |
| clk_sdram | `trace_store.controller.read_marks` to `trace_store.held` | 9.54 |
| usb_clkout | `host.outbound.write_seen` to the `usb_rd_n` output register | 8.69 |

The clk_core path of seed 2 is a register write that crosses the die from the host bridge to the table writer, which
release 2 did not change. The paths that release 2 touched were measured on the routed delays with
`flow/endpoint_delays.py`, which takes the worst clk_core arrival into each group of registers from the routed SDF.
Its whole-clock row equals nextpnr's figure on every seed. "Data" counts only D and M inputs and RAM write data,
because the reset and enable fan-out ends several groups' worst paths.

| Endpoints | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| priority encode, T+4 and T+5, data | 8.33 | 8.21 | 9.06 | 8.69 |
| priority encode, T+4 and T+5, every pin | 10.04 | 9.77 | 10.17 | 9.65 |
| action merge (`action_store`, `ctx_*`) | 11.45 | 11.52 | 10.76 | 10.55 |
| egress edit window (`lane[N].lane.window`) | 15.08 | 15.41 | 15.65 | 15.02 |
| clk_core, every endpoint | 15.08 | 15.74 | 15.65 | 15.10 |

```
seed 2, flow/endpoint_delays.py build/pnr-2/routed.sdf
| priority encode, T+4 and T+5 | data | 8.21 | 121.85 | `core.chain.tcam.stage3_quad_new_match_TRELLIS_FF_Q_4` | `core.chain.tcam.stage4_group_index_TRELLIS_FF_Q_25/DI` |
| action merge | data | 11.52 | 86.78 | `core.chain.writer.init_done_TRELLIS_FF_Q` | `core.chain.ctx_done_TRELLIS_FF_Q_4/DI` |
| egress edit window | data | 15.41 | 64.88 | `core.egress.lane[1].lane.raw_index_TRELLIS_FF_Q_1` | `core.egress.lane[1].lane.window_TRELLIS_FF_Q_51/DI` |
| whole clock | any | 15.74 | 63.55 | `host.master.reg_addr_TRELLIS_FF_Q_15` | `core.chain.writer.table_mask_TRELLIS_FF_Q_363/M` |
```

The priority encode's data paths (stage 3's quads into the group encoders at T+4) leave more than half of the
period spare. The action merge's worst path is the table writer's `init_done` into a context's state, not the merge of the
profile data. The egress edit window is still the slowest data path inside the core, 15.02 to 15.65 ns against
14.64 ns in release 1.1's seed 2, and it is clk_core's worst path on seeds 1 and 3. On seeds 2 and 4 a path from the
host bridge is a little slower.

## Out-of-context runs

Each unit that release 2 changed was placed and routed alone against 67 MHz, about a third above the core clock,
before the full image. The TCAM and the counters are in runs/ooc_release2_tcam_stats.md (TCAM 135.92 to 139.86 MHz,
split counters 122.67 to 134.30 MHz). The retire unit and an egress lane were run for this record, beside release 1.1, with the
commands of that record and `--top ofp_retire` or `--top ofp_egress_lane` over all of `rtl/core` and `rtl/ecp5`:

| Unit | Release | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `ofp_retire` | 1.1 | 109.21 | 115.14 | 112.80 |
| `ofp_retire` | 2.0 | 117.33 | 124.72 | 124.81 |
| `ofp_egress_lane` | 1.1 | 75.40 | 81.61 | 79.64 |
| `ofp_egress_lane` | 2.0 | 79.66 | 78.86 | 82.49 |

The whole mapped core was also placed and routed alone with `--top ofp_core` on seeds 1 to 3 for each release, as in
runs/ooc_core.md. Release 2.0's seed 1 reached 71.04 MHz. The other five runs were stopped after about 55 minutes
of routing, each still about 45,000 to 55,000 arcs from the end (one of release 1.1 about 2,600), to free the machine
for the last CI run, and give no figure. Release 1.1's core was last routed alone at commit
`97853f6` (72.09 MHz, runs/ooc_core.md).

## Runs that failed

The first clean-clone CI run on this machine (commit `e30a427`, the RTL of the release) stood still about 8 minutes
in. Every testbench script waited in a read on make's jobserver, four of them holding a build lock, the pool held no
token and nothing ran. The scripts took tokens with bash's `read -t`, which waits in `select` and then reads. A script
whose token another reader took in between stays blocked in that read, even after its own job has ended and its own
slot is free, and we saw scripts in that state with finished children. Which path emptied the pool was not traced.
Commit `bad84da` takes each token through `tb/common/take_token.py`, which opens the pool without blocking and either
takes a byte or gives up after a second, and the next clean-clone CI run passed in 5 min 48 s.

The first routed run of the release 2 RTL (`384190d`, with the whole rule counter entry in block RAM) missed
`phy1_rxc` on seed 2 at 105.11 MHz. The placer had put a link drop counter's step LUT beside the register read mux,
between the two local ends of the counter's backlog loop. Seeds 1, 3 and 4 met every clock, clk_core at 65.30,
66.48 and 67.06 MHz. Commit `8704ad7` makes the step a register decided in the cycle before it is used, and seeds 2
and 4 of the next run met every clock with the figures that this release run gives again.

## What went unchecked

- The endpoint groups were measured by hand on the release seeds. `make release-timing` runs the script on the
  committed seed from the next release on.
- Release 1.1's routed delays were not kept, so the touched paths have no before figures except release 1.1's worst
  clk_core path (14.64 ns in the edit window, seed 2).
- The rate runs used seeds 1 and 2, and the netlist smoke test runs only `tb_basic` on seed 1.
- The line-rate cases of `tb/run.sh stress` ran inside the coverage run and passed, but add no coverage data.
- The ASIC build was not placed or timed.
