# Out-of-context runs of the TCAM and the statistics block, release 2

We timed the mapped `ofp_tcam` and `ofp_stats` alone against 67 MHz, about a third above the 50 MHz core clock, for
release 1.1 (`aab8429`, from a worktree of that commit) and for the 72-rule RTL of this branch, on seeds 1 to 3.
`ofp_stats` was timed again with its rule counters split between block RAM and distributed RAM (`f704ef9`). Both
units pass on every seed, so no timing fix was needed.

## Commands

From each checkout, with N from 1 to 3:

```
yosys -p "read_slang rtl/core/ofp_pkg.sv rtl/ecp5/ofp_tcam_slice.sv rtl/ecp5/ofp_tcam.sv --top ofp_tcam; synth_ecp5 -nowidelut -top ofp_tcam -json tcam.json; tee -o tcam.stat stat"
yosys -p "read_slang rtl/core/ofp_pkg.sv rtl/ecp5/ofp_clock_gate.sv rtl/core/ofp_clock_div2.sv rtl/ecp5/ofp_sram_1r1w.sv rtl/core/ofp_stats.sv --top ofp_stats; synth_ecp5 -nowidelut -top ofp_stats -json stats.json; tee -o stats.stat stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 67 --seed N --json tcam.json --log tcam.pnrN.log --report tcam.pnrN.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 67 --seed N --json stats.json --log stats.pnrN.log --report stats.pnrN.json
```

The commands of the release 1 record name neither `ofp_tcam_slice.sv` nor the clock divider in `rtl/core`, and do
not run as written. These do.

## Results

| Unit | RTL | TRELLIS_COMB | FF | EBR | Fmax seed 1 | Fmax seed 2 | Fmax seed 3 | Worst path |
|---|---|---|---|---|---|---|---|---|
| `ofp_tcam` | aab8429 | 2,958 | 3,475 | 34 | 125.02 | 131.72 | 139.31 | new-rule compare to a slice's sweep write data |
| `ofp_tcam` | release 2 | 3,156 | 3,618 | 34 | 135.96 | 135.92 | 139.86 | new-rule compare to a slice's sweep write data |
| `ofp_stats` | aab8429 | 2,530 | 1,755 | 28 | 120.48 | 117.65 | 124.32 | forwarding select or stage 2 data to a table counter's write data |
| `ofp_stats` | release 2 | 1,573 | 1,877 | 32 | 125.55 | 121.80 | 122.96 | forwarding select or stage 2 data to a table counter's write data |
| `ofp_stats` | f704ef9, split | 2,085 | 1,829 | 30 | 125.61 | 134.30 | 122.67 | forwarding select or stage 2 data through the packet or byte adder to a counter EBR's write data |

Fmax is in MHz. TRELLIS_COMB counts LUT positions, and for release 1.1 it includes the 120 rule counter RAMs of
`ofp_stats` (nextpnr also reports 120 TRELLIS_RAMW for them).

```
release 2 ofp_tcam seed 1:  Info: Max frequency for clock 'clk': 135.96 MHz (PASS at 67.00 MHz)
release 2 ofp_tcam seed 2:  Info: Max frequency for clock 'clk': 135.92 MHz (PASS at 67.00 MHz)
release 2 ofp_stats seed 2: Info: Max frequency for clock 'clk': 121.80 MHz (PASS at 67.00 MHz)
split ofp_stats seed 1:     Info: Max frequency for clock 'clk': 125.61 MHz (PASS at 67.00 MHz)
split ofp_stats seed 3:     Info: Max frequency for clock 'clk': 122.67 MHz (PASS at 67.00 MHz)

release 2 ofp_tcam seed 1, worst path:
Info:   clk-to-q  0.46  0.46 Source g_slice[0].slice.value_TRELLIS_FF_Q_1.Q
Info:    routing  1.73  4.03 Net g_slice[0].slice.care_LUT4_C_Z_LUT4_D_Z[3] (78,41) -> (58,45)
Info:    routing  1.74  5.97 Net g_slice[0].slice.care_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[3] (58,45) -> (82,45)
Info:      setup  0.20  7.36 Source g_slice[0].slice.mem.0.1.DIA15
Info: 1.49 ns logic, 5.86 ns routing

split ofp_stats seed 1, worst path:
Info:   clk-to-q  0.46  0.46 Source stage2_forward_TRELLIS_FF_Q.Q
Info:    routing  0.83  1.29 Net stage2_forward (44,63) -> (43,62)
Info:    routing  1.15  7.76 Net result[39] (37,47) -> (28,46)
Info:      setup  0.20  7.96 Source u_rule_counters.mem.0.1.DIA3
Info: 3.02 ns logic, 4.94 ns routing
```

The priority encode before T+5 is not the worst path on any seed of either release. Every register-to-register path
of the unit is at most 7.36 ns on seeds 1 and 2 and 7.15 ns on seed 3, the encode included, against 14.9 ns at
67 MHz. We did not isolate the encode's own delay, because nextpnr reports only the worst path of a clock.

## Changes made for size

The first synthesis of the 72-rule TCAM gave 3,012 LUT4 against 2,704 for release 1.1 (11.4% more). Each slice pays
one LUT per new column for its sweep write data (136 LUT4 over 17 slices), and the search pipeline merged the valid
and sweep vectors at stage 1, two LUTs per rule. The two vectors now travel to stage 3 unmerged and meet the quad
ANDs there, which fit the same LUTs. That gave 2,902 LUT4, 7.3% more than release 1.1.

With its 72 rule counters in distributed RAM (150 DPR16X4, 1,829 LUT4), `ofp_stats` took 12% more LUT positions than
release 1.1 in Yosys's cell counts out of context (2,823 against 2,520, at six positions per DPR16X4), and 11.9% more
in the per-unit synthesis (runs/release-2.0/units.md). That version was not placed. The rule counters
therefore moved into a fifth `ofp_sram_1r1w` beside the table counters, with the same enables and the same read and
write cycles. Yosys maps it to four DP16KD, so the unit has 32 EBRs instead of 28 and 1,573 LUT positions instead of
2,530.

Four more EBRs is a growth of 14%, so the rule counters were split. Packets and last hit (72 bits) went into an
`ofp_sram_1r1w` of 72 x 72, which Yosys maps to two DP16KD in 512 x 36 mode, and the 48-bit byte count into 72 words
of distributed RAM on the divided clock (60 DPR16X4). Out of context that gives 30 EBRs and 2,085 LUT positions,
17.6% fewer than release 1.1 because the distributed part is 48 bits wide instead of 120. The byte RAM's read
register and its bypass are not on the worst path of any seed. Seed 1 ends at the rule counter EBR's write data
through the packet adder, seed 2 at table 0's through the packet adder and seed 3 at table 3's through the byte adder.

A first build of the split (`4632033`) wrote the byte RAM at every divided edge during reset and was replaced. Its
netlist reached 126.23 and 118.43 MHz on seeds 1 and 2 and was not run on seed 3.

## Not run

- The units were not timed in the full design. The board top of this branch does not build until `ofp_retire` and
  `ofp_egress_lane` follow the release 2 package, so the paths into and out of both units are untimed.
- The 72-word rule instruction memory in `ofp_chain`, read between T+5 and T+6, was not timed out of context.
- Only seeds 1 to 3 were run, and the ASIC build was not timed.
- The split `ofp_stats` was not placed in the full design either, although the board top of `f704ef9` builds.
