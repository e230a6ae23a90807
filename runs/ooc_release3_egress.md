# Out-of-context runs of retire and the egress lane, release 3

We timed the mapped `ofp_retire` and `ofp_egress_lane` alone against 67 MHz, about a third above the 50 MHz core
clock, for release 2.0 (`bad84da`) and for the release 3 RTL (`d2905d7`), on seeds 1 to 3 side by side. Each run
used an export of that commit's `rtl` folder. Both units pass on every seed, and the lane is 23 to 29% faster than
in release 2.0 seed for seed, so no timing fix was needed.

## Commands

From each export, with UNIT `ofp_retire` or `ofp_egress_lane` and N from 1 to 3:

```
yosys -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v rtl/core/ofp_pkg.sv rtl/core/ofp_hash_pkg.sv <other rtl/core files> rtl/ecp5/*.sv --top UNIT; synth_ecp5 -nowidelut -top UNIT -json UNIT.json; tee -o UNIT.stat stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 67 --seed N --json UNIT.json --log UNIT.pnrN.log --report UNIT.pnrN.json
```

## Results

| Unit | RTL | TRELLIS_COMB | FF | Fmax seed 1 | Fmax seed 2 | Fmax seed 3 |
|---|---|---|---|---|---|---|
| `ofp_retire` | bad84da | 1,584 | 1,158 | 117.33 | 124.72 | 124.81 |
| `ofp_retire` | d2905d7 | 1,151 | 1,121 | 131.16 | 135.65 | 122.71 |
| `ofp_egress_lane` | bad84da | 1,109 | 1,032 | 79.66 | 78.86 | 82.49 |
| `ofp_egress_lane` | d2905d7 | 1,377 | 1,103 | 98.30 | 101.95 | 104.92 |

Fmax is in MHz, from nextpnr's last report of the run. TRELLIS_COMB counts LUT positions. Neither unit uses an EBR.
The release 2.0 figures equal those of the release 2.0 record. A synthesis of the whole `ofp_egress` (retire, packet
buffer, queues and five lanes) with the same command and `--top ofp_egress`, not placed, gives 7,794 LUT4, 695 CCU2C
and 7,569 flip-flops against 7,283, 547 and 7,254 for release 2.0, with 19 DP16KD in both.

| Unit | RTL | Seed | Worst path | ns |
|---|---|---|---|---|
| `ofp_retire` | bad84da | 1 to 3 | `plan_queue` through the queue admission compare to stage B's state | 8.01 to 8.52 |
| `ofp_retire` | d2905d7 | 1, 2 | `ins_vlan` or `del_vlan` through the edited length and its padding compare to `plan_desc` | 7.62, 7.37 |
| `ofp_retire` | d2905d7 | 3 | `plan_queue` through the queue admission compare to stage B's state | 8.15 |
| `ofp_egress_lane` | bad84da | 1 to 3 | `desc_bits` through the patch compare, the patch merge and the checksum update to `window` | 12.12 to 12.68 |
| `ofp_egress_lane` | d2905d7 | 1 | `in_last` through the last-word compare, `step` and the overlay's load enable to `overlay_value` | 10.17 |
| `ofp_egress_lane` | d2905d7 | 2, 3 | `raw` through the checksum update to `window` | 9.81, 9.53 |

```
d2905d7 ofp_egress_lane seed 2: Info: Max frequency for clock 'clk': 101.95 MHz (PASS at 67.00 MHz)
d2905d7 ofp_retire seed 3:      Info: Max frequency for clock 'clk': 122.71 MHz (PASS at 67.00 MHz)
bad84da ofp_egress_lane seed 2: Info: Max frequency for clock 'clk': 78.86 MHz (PASS at 67.00 MHz)

d2905d7 ofp_egress_lane seed 2, worst path:
Info:   clk-to-q  0.46  0.46 Source raw_TRELLIS_FF_Q_17.Q
Info:      setup  0.00  9.81 Source window_TRELLIS_FF_Q_49.DI
Info: 3.89 ns logic, 5.92 ns routing

bad84da ofp_egress_lane seed 2, worst path:
Info:   clk-to-q  0.46  0.46 Source desc_bits_TRELLIS_FF_Q_328.Q
Info:      setup  0.00 12.68 Source window_TRELLIS_FF_Q_53.DI
Info: 4.56 ns logic, 8.12 ns routing
```

## Cause

In release 2.0 the lane's window path started at the descriptor. Each of the four patches compared its word index
with the word entering the window, the masks and values were merged, and only then came the checksum update. In
release 3 every field value is placed into the input word before `raw`, from a mask and value registered one word
ahead, and the checksum select, half, delta and UDP flag are registered as the word enters `raw`. The window keeps
the one's complement add, its end-around carry and the UDP rules, and on seeds 2 and 3 that is still the worst path,
2.6 to 2.9 ns shorter than before on the same seeds. On seed 1 the lane's control path to the overlay registers is the longest, at
10.17 ns. The input word itself is on no seed's worst path.

The lane grew by 268 LUT positions (24%), about 1,340 over the five lanes, for the overlay of ten field values by
halfword. Retire shrank by 433, because the patch builder with its byte shifts is gone and each checksum term now has
a fixed place. Its worst path stays the queue admission compare on seed 3, and on seeds 1 and 2 it is the edited
length that fills `total`.

## Not run

- The units were not timed in the full design. The core does not build on this branch until the chain, parser and
  trace units follow the release 3 package, so the paths into and out of both units are untimed, and the edit window's
  routed delay in the image (15.02 to 15.65 ns on the release 2.0 seeds) has no release 3 figure yet.
- `ofp_egress` with its five lanes, `ofp_queue` and `ofp_pktbuf` were not timed alone, and the ASIC build was not
  timed.
- Only seeds 1 to 3 were run. The per-unit synthesis with the hierarchy kept (`make unit-stats`) was not run.
