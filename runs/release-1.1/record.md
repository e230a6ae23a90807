# Release 1.1

Release 1.1 is commit `aab8429`. Its RTL differs from release 1.0 in the RX FIFO's crossing and reset handling, the
SDRAM DQ drive enable and address reset, and the board counters' step register. The timing run is `make
release-timing` on a clean clone of `aab8429`. The other items ran on clean clones of `aab8429` or of later commits
that change no RTL, constraint, floorplan or synthesis setting, side by side with the four seeds on a machine at a
load of 6 to 30 on 15 cores. The placement picture of seed 2 is placement.png.

## Results

| Item | Command | Commit | Result |
|---|---|---|---|
| Four seeds, committed seed 2 | `make release-timing` | `aab8429` | all four seeds meet every clock, hold included |
| Crossings on the routed seed 2 | `flow/cdc_delays.py` | `aab8429` | 2,600 crossing paths in 54 groups, none unlisted, missing or over its bound |
| SDRAM read capture, seed 2 | `flow/capture_bound.py` | `aab8429` | pad to capture register 0.86 to 1.05 ns against 3.70, capture register to `clk_sdram` 0.90 to 1.59 ns against 3.50 |
| SDRAM DQ drive enable, seed 2 | `flow/dq_drive_bound.py` | `aab8429` | 1.65 to 1.97 ns against 2.75 on all 32 pins |
| Four-state run | `make xcheck` | `aab8429` | pass, bank and address pins known in every cycle too |
| Netlist smoke test | `make netlist-smoke` | `aab8429` | pass, `tb_basic` seed 1 with the register backdoor |
| Trace replay | `make replay` | `aab8429` | pass, core level 59,091 records and board level 8,118 records identical on both builds |
| Rate runs | `make rates` | `6cdc032` | pass, 100,000 frames each, no loss (runs/rates) |
| Line coverage | `make coverage` | `aab8429` | pass, 99.0%, every file at 92.5% or more (runs/coverage) |
| Protocol models | `make model` | `aab8429` | pass, three models and every copy caught |

## Timing

Achieved frequencies after routing, in MHz, from `flow/pnr_summary.py`. nextpnr printed no hold or minimum-time
violation on any finished seed. No allow-fail or allow-unconstrained option is set.

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 | 66.12 | 68.33 | 65.92 | 64.69 |
| clk_tx | 125 | 147.69 | 152.14 | 148.79 | 153.68 |
| phy0_rxc | 125 | 143.78 | 148.79 | 135.37 | 164.45 |
| phy1_rxc | 125 | 147.08 | 167.39 | 129.12 | 155.62 |
| phy2_rxc | 125 | 177.81 | 154.30 | 173.37 | 174.13 |
| phy3_rxc | 125 | 157.28 | 163.16 | 168.01 | 144.01 |
| clk_sdram | 100 | 115.25 | 115.79 | 109.13 | 123.53 |
| usb_clkout | 60 | 99.88 | 104.41 | 119.16 | 110.42 |

`make release-timing` printed `seeds meeting every clock: 1 2 3 4`, then passed its crossing, read-capture and
drive-enable checks and `ecppack` on seed 2 (1.5 MB, not committed). It took 88 minutes, seed 1 routing last.
Seed 2 uses 48,445 LUTs (58%), 42,330 flip-flops and 161 EBRs (77%). Worst paths of seed 2:

```
clk_core   14.64 ns  core.egress.lane[1].lane.raw_index -> window, 5.27 ns logic, 9.36 ns routing
clk_tx      6.58 ns  port[0].bridge.tx_fifo.mem.0.1.DOB9, 5.05 ns inside the EBR
phy0_rxc    6.72 ns  port[0].bridge.pause_timer, 1.50 ns logic, 5.22 ns routing
```

## First attempt

The first release run, of commit `8618730`, missed `phy0_rxc` and `phy1_rxc` on seeds 1, 2 and 4. Seed 3 was
stopped before it had routed, to free the machine for the fix. The other clocks met on all three seeds.

| Clock | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|
| phy0_rxc | 107.97 | 104.94 | 113.25 |
| phy1_rxc | 119.62 | 110.51 | 114.35 |

```
phy0_rxc  9.53 ns  port[0].bridge.link_drop_counter.backlog (14,52) -> step -> count carry chain (94,59)
phy1_rxc  9.05 ns  port[1].bridge.link_drop_counter.backlog (16,68) -> step -> count carry chain (97,62)
```

The port counters count in their port's clock but sit beside the register read mux, across the die from ports 0
and 1. The step that paces a counter was computed from its backlog next to the port and fed the count's carry chain
beside the mux in the same clock, so one path had logic at both ends of a route of 80 columns. The same path had
7.07 ns on seed 3 of `b58cc4b`. Commit `aab8429` registers the step before the carry chain, so the long route ends
in a flop. `phy0_rxc` and `phy1_rxc` then reached 129.12 to 167.39 MHz on seeds 2 to 4.

The same run's replay failed to build the board capture, because the line-rate testbench had gained the bridge chip
model and the replay's build line lacked it (runs/replay), and its coverage failed on that replay. Both were run
again on the fixed commits above.

## What went unchecked

- The rate runs used seed 1 only, and no `--long` variant was run.
- The netlist smoke test runs only `tb_basic` on seed 1.
- The line-rate cases of `tb/run.sh stress` ran inside the coverage run and passed, but add no coverage data.
