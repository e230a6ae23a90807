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

We tried three places for the 72 rule counters. The limits are those of the counters unit in release 1.1, 2,567 LUT
positions and 28 EBRs, each to grow by less than a tenth (at most 2,823 and 30).

| Rule counters | `ofp_stats` of | LUTs | Growth | FF | DP16KD | Growth | Image DP16KD |
|---|---|---|---|---|---|---|---|
| 64 x 120 in distributed RAM (release 1.1) | aab8429 | 2,567 | | 1,755 | 28 | | 162 |
| 72 x 120 in distributed RAM | 5c24405 | 2,873 | +11.9 | | 28 | 0.0 | |
| 72 x 120 in a fifth ofp_sram_1r1w | 8b3c4b1 | 1,684 | -34.4 | 1,877 | 32 | +14.3 | 166 |
| 72 x 72 in ofp_sram_1r1w, 72 x 48 in distributed RAM | f704ef9 | 2,147 | -16.4 | 1,829 | 30 | +7.1 | 164 |

With the whole entry in distributed RAM (150 DPR16X4) the unit took 11.9% more LUT positions than release 1.1,
although its LUT4 alone grew only 6.8%. With the whole entry in a fifth block RAM its LUT positions fell by a third,
but its EBRs grew from 28 to 32 and the image held 166 DP16KD, above the memory plan's 164. Neither meets both limits.
The run with the rule counters in distributed RAM also showed that Yosys put the 72 rule instruction words of
`ofp_chain` into two EBRs. That memory is now marked distributed, which keeps the exact-match row at 32 EBRs.

The split meets both. Two more EBRs is the most that stays below a tenth, and two DP16KD in 512 x 36 mode hold 72 bits
a word, so at least 48 bits of every rule counter must be in distributed RAM whatever the split. The packets and last
hit are exactly 72 bits, and the byte count exactly 48, so no field spans the two memories. The 48 bits take 12
DPR16X4 for each 16 words, 60 for 72 words, which is 360 LUT positions against 900 for the whole entry. Any other
split of 72 and 48 bits needs the same RAM and only cuts a field across the two memories, so we kept this one. The
split counters unit has 1,693 LUT4 (release 1.1 had 1,759), 47 CCU2C and 60 DPR16X4, and the image is back at 164
DP16KD, the memory plan's total. Its flow and table counters row still plans 28, and the split needs 30.

The lines of this run for the counters:

```
| Flow and table counters | 2147 | 1693 | 47 | 60 | 1829 | 30 |
| Total | 48157 | 37361 | 2869 | 843 | 44032 | 164 |
```

## All units on the merged RTL

The split was measured on `f704ef9`, where `ofp_retire` and `ofp_egress_lane` build with the release 2 package, so
this run has every unit of release 2. Growth is in percent of release 1.1.

| Unit | LUTs 1.1 | LUTs 2 | Growth | FF 1.1 | FF 2 | Growth | DP16KD 1.1 | DP16KD 2 |
|---|---|---|---|---|---|---|---|---|
| Wildcard search in a TCAM wrapper | 2,945 | 3,094 | +5.1 | 3,496 | 3,639 | +4.1 | 34 | 34 |
| Action-set accumulation and execution | 6,762 | 7,145 | +5.7 | 6,691 | 6,912 | +3.3 | 12 | 12 |
| Exact-match lookup, four tables | 6,860 | 6,967 | +1.6 | 5,260 | 5,283 | +0.4 | 32 | 32 |
| Header parser | 5,190 | 5,190 | 0.0 | 4,750 | 4,750 | 0.0 | 4 | 4 |
| Flow and table counters | 2,567 | 2,147 | -16.4 | 1,755 | 1,829 | +4.2 | 28 | 30 |
| Packet buffer and output queues | 2,317 | 2,351 | +1.5 | 928 | 928 | 0.0 | 19 | 19 |
| Trace capture and SDR SDRAM controller | 6,360 | 6,440 | +1.3 | 6,230 | 6,318 | +1.4 | 6 | 6 |
| RGMII port, MAC and speed bridge, four | 8,065 | 8,060 | -0.1 | 8,036 | 8,036 | 0.0 | 24 | 24 |
| Host FIFO bridge, register bus, packet-in/out | 1,662 | 1,662 | 0.0 | 935 | 935 | 0.0 | 3 | 3 |
| Table writer and core registers | 3,083 | 3,107 | +0.8 | 2,000 | 2,001 | +0.1 | 0 | 0 |
| Board registers | 1,514 | 1,514 | 0.0 | 3,029 | 3,029 | 0.0 | 0 | 0 |
| MDIO master | 86 | 86 | 0.0 | 130 | 130 | 0.0 | 0 | 0 |
| Clocks and resets | 85 | 85 | 0.0 | 75 | 75 | 0.0 | 0 | 0 |
| Core top level | 232 | 251 | +8.2 | 112 | 112 | 0.0 | 0 | 0 |
| Board top level | 58 | 58 | 0.0 | 55 | 55 | 0.0 | 0 | 0 |
| Total | 47,786 | 48,157 | +0.8 | 43,482 | 44,032 | +1.3 | 162 | 164 |

Every unit stays below a tenth of LUT growth. The core top level, which is no unit of the requirements, grows by 8.2%.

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

- The first table's release 2 figures come from a copy of the branch whose package keeps release 1's action set and
  descriptor, because `ofp_retire` and `ofp_egress_lane` did not yet build with the release 2 package. Its action-set,
  packet buffer and trace rows are therefore release 1's. The table of the merged RTL above replaces them.
- The distributed RAM attempt was counted for LUTs only, and its FF and image EBR figures were not kept.
- The hierarchy kept here stops optimization across instances, so the total differs from `make synth`, and these are
  not placed figures. Release 1.1's placed image has 48,445 LUTs and 161 EBRs.
