# Cells per unit, release 2.0 and release 3

`make unit-stats` (`flow/unit_stats.sh build/units`) synthesizes `ofp_board_top` with the hierarchy kept and gives
each instance to a unit of the requirements, as runs/release-2.0/units.md describes. We ran it on a clone of
`bad84da` (release 2.0) and on commit `f6ca7fc`, the release 3 RTL. The LUT column counts the LUT positions that
nextpnr fills: one per LUT4, two per CCU2C and six per DPR16X4. These are Yosys's counts before placement, and
growth is in percent of release 2.0. No unit has a growth limit in release 3.

| Unit | LUTs 2.0 | LUTs 3 | Growth | FF 2.0 | FF 3 | Growth | DP16KD 2.0 | DP16KD 3 |
|---|---|---|---|---|---|---|---|---|
| Wildcard search in a TCAM wrapper | 3,094 | 3,092 | -0.1 | 3,639 | 3,639 | +0.0 | 34 | 34 |
| Action-set accumulation and execution | 7,145 | 8,125 | +13.7 | 6,912 | 7,518 | +8.8 | 12 | 16 |
| Table writer and core registers | 3,107 | 3,230 | +4.0 | 2,001 | 2,145 | +7.2 | 0 | 0 |
| Exact-match lookup, four tables | 6,974 | 7,732 | +10.9 | 5,283 | 5,668 | +7.3 | 32 | 32 |
| Header parser | 5,190 | 5,171 | -0.4 | 4,750 | 4,783 | +0.7 | 4 | 4 |
| Flow and table counters | 2,147 | 2,147 | +0.0 | 1,829 | 1,829 | +0.0 | 30 | 30 |
| Packet buffer and output queues | 2,351 | 2,281 | -3.0 | 928 | 925 | -0.3 | 19 | 19 |
| Trace capture and SDR SDRAM controller | 6,440 | 6,487 | +0.7 | 6,318 | 6,545 | +3.6 | 6 | 6 |
| Core top level | 251 | 245 | -2.4 | 112 | 112 | +0.0 | 0 | 0 |
| RGMII port, MAC and speed bridge, four | 8,059 | 8,077 | +0.2 | 8,080 | 8,088 | +0.1 | 24 | 24 |
| Host FIFO bridge, register bus, packet-in/out | 1,662 | 1,662 | +0.0 | 935 | 935 | +0.0 | 3 | 3 |
| Board registers | 1,514 | 1,514 | +0.0 | 3,029 | 3,029 | +0.0 | 0 | 0 |
| MDIO master | 86 | 86 | +0.0 | 130 | 130 | +0.0 | 0 | 0 |
| Clocks and resets | 85 | 85 | +0.0 | 75 | 75 | +0.0 | 0 | 0 |
| Board top level | 58 | 59 | +1.7 | 55 | 105 | +90.9 | 0 | 0 |
| Total | 48,163 | 49,993 | +3.8 | 44,076 | 45,526 | +3.3 | 164 | 168 |

The causes, from the instances' own counts in the same two runs:

- Action set: each of the five egress lanes grows from about 1,060 to 1,320 LUT positions and by 71 flip-flops,
  for the field overlay that places ten field values, the EtherType, the TTL and the tag and label masks into the
  input word a word ahead (about 1,330 in all). Retire falls from 1,492 to 1,061, because its buffer read and the
  four patches are gone and the fields need no shifter. The profile memory takes 8 EBRs instead of 4, and its
  wrapper's same-word bypass grows with the width (152 to 301 LUTs, 290 to 578 flip-flops).
- Exact-match lookup, which holds the loop's contexts: the eight contexts' action store grows from 90 to 277 bits in
  LUT RAM (97 more DPR16X4, 582 LUT positions), and the per-slot merge and the wider decision add 176 LUTs and 385
  flip-flops in `ofp_chain`.
- Table writer: four more staging words of 32 bits and their read-back (123 LUTs, 144 flip-flops).
- Packet buffer: retire's read port and its arbiter slot are gone (70 fewer LUTs).
- Trace: the ten valid bits in the pending entries and the last table and table-miss flag in LUT RAM beside the
  path bits (227 more flip-flops, 8 more DPR16X4).
- Header parser: the inner tag's PCP and the second label's TTL in the metadata (33 flip-flops).
- Board top level: the register stage in front of the core's register port (50 flip-flops).
- RGMII ports: the TX frame count moved one register later in each TX MAC.

The image's EBRs grow from 163 to 168 after placement. Release 2.0's flat synthesis kept only three of the profile
memory's four EBRs, because its bits 90 to 143 were never read, and release 3 reads all eight. The memory plan is 170.
