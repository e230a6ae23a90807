# Cells per unit, release 1.1 and release 2

`make unit-stats` (`flow/unit_stats.sh build/units`) synthesizes `ofp_board_top` with `synth_ecp5 -nowidelut`,
reading the ECP5 cell blackboxes, `rtl/core`, `rtl/ecp5` and `rtl/board` as `make synth` does, but with
`read_slang --keep-hierarchy` and `-noflatten`, so every instance stays a module of its own. `flow/unit_stats.py`
then gives each instance to a unit of the requirements by its path and counts the cells. We ran it on a worktree of
`aab8429` (release 1.1), with the two script files copied in, and on the 72-rule RTL of the `rules` branch.

The LUT column counts the LUT positions that nextpnr fills: one per LUT4, two per CCU2C and six per DPR16X4. These are
Yosys's counts before placement. Growth is in percent of release 1.1.

| Unit | LUTs 1.1 | LUTs 2 | Growth | FF 1.1 | FF 2 | Growth | DP16KD 1.1 | DP16KD 2 |
|---|---|---|---|---|---|---|---|---|
| Wildcard search in a TCAM wrapper | 2,945 | 3,094 | +5.1 | 3,496 | 3,639 | +4.1 | 34 | 34 |
| Action-set accumulation and execution | 6,762 | 6,755 | -0.1 | 6,691 | 6,691 | 0.0 | 12 | 12 |
| Exact-match lookup, four tables | 6,860 | 6,934 | +1.1 | 5,260 | 5,263 | +0.1 | 32 | 32 |
| Header parser | 5,190 | 5,190 | 0.0 | 4,750 | 4,750 | 0.0 | 4 | 4 |
| Flow and table counters | 2,567 | 1,684 | -34.4 | 1,755 | 1,877 | +7.0 | 28 | 32 |
| Packet buffer and output queues | 2,317 | 2,317 | 0.0 | 928 | 928 | 0.0 | 19 | 19 |
| Trace capture and SDR SDRAM controller | 6,360 | 6,360 | 0.0 | 6,230 | 6,230 | 0.0 | 6 | 6 |
| RGMII port, MAC and speed bridge, four | 8,065 | 8,064 | 0.0 | 8,036 | 8,036 | 0.0 | 24 | 24 |
| Host FIFO bridge, register bus, packet-in/out | 1,662 | 1,662 | 0.0 | 935 | 935 | 0.0 | 3 | 3 |
| Table writer and core registers | 3,083 | 3,107 | +0.8 | 2,000 | 2,001 | +0.1 | 0 | 0 |
| Board registers | 1,514 | 1,514 | 0.0 | 3,029 | 3,029 | 0.0 | 0 | 0 |
| MDIO master | 86 | 86 | 0.0 | 130 | 130 | 0.0 | 0 | 0 |
| Clocks and resets | 85 | 85 | 0.0 | 75 | 75 | 0.0 | 0 | 0 |
| Core top level | 232 | 232 | 0.0 | 112 | 112 | 0.0 | 0 | 0 |
| Board top level | 58 | 58 | 0.0 | 55 | 55 | 0.0 | 0 | 0 |
| Total | 47,786 | 47,142 | -1.3 | 43,482 | 43,751 | +0.6 | 162 | 166 |

LUT4 alone: the TCAM has 2,765 and 2,914 (+5.4%), the counters 1,759 and 1,590 (-9.6%).

## Decision on the rule counters

The same run with the 72 rule counters in distributed RAM gave the counters unit 2,873 LUT positions (150 DPR16X4),
11.9% more than release 1.1, although its LUT4 alone grew only 6.8%. At 10% or more the rule counters go to block RAM,
so they now sit in a fifth counter memory beside the four table memories. That costs four DP16KD, and the unit's
LUT positions fall by a third. Note that its EBRs grow from 28 to 32, which is more than a tenth, and that the
synthesized image now holds 166 DP16KD, above the memory plan's 164.

The same run also showed that Yosys puts the 72 rule instruction words of `ofp_chain` into two EBRs. That memory is
now marked distributed, which keeps the exact-match row at 32 EBRs.

## Mapping

- The TCAM row is `core/chain/tcam` with its 17 slices.
- The action-set row is the retire unit, the five egress lanes, the profile memory and the four exact instruction
  memories. The action merge sits in `ofp_chain` itself, so it is counted with the exact-match lookup.
- The counters row is `ofp_stats`. The per-table lookup and match counters sit in the table writer, which has its own
  row with the core's register decode and commit logic.
- The packet-out lane is counted with the header parser and the packet-in lane with the egress lanes.
- The trace row holds the trace writer, the trace store with its SDRAM controller and the SDRAM I/O cells.
- The board registers, the MDIO master, clocks and resets, and the cells of the two top levels fit no row of the
  requirements and have rows of their own.

The script fails if the top is not `ofp_board_top`, if a unit's pattern matches no instance, or if its totals differ
from Yosys's own statistics. It was seen to fail on each of these: on the TCAM's out-of-context netlist, on a netlist
with the TCAM instance renamed, and with the statistics of the other release.

## Not run

- The release 2 figures come from a copy of the branch whose package keeps release 1's action set and descriptor,
  because `ofp_retire` and `ofp_egress_lane` do not yet build with the release 2 package. The action-set, packet
  buffer and trace rows are therefore release 1's, and the run must be repeated on the merged RTL.
- The hierarchy kept here stops optimization across instances, so the total differs from `make synth`, and these are
  not placed figures. Release 1.1's placed image has 48,445 LUTs and 161 EBRs.
