# Out-of-context runs of the table-chain loop and the parser, release 3

Release 3 widens the action profile to 288 bits, merges it slot by slot into a 277-bit action set in each of the
eight contexts, and adds the second tag's PCP and the second label's TTL to the parser's metadata. We placed and
routed `ofp_chain` (with its table writer, exact tables, TCAM, profile memory and merge) and `ofp_parser` alone in
the mapped build against 67 MHz, about a third above the core clock, on seeds 1 to 3 side by side. The before figures
are release 2.0 (`bad84da`, exported with `git archive` into a folder of its own). The after figures are the RTL of
commit `d17ba65`. The trace writer, whose pending store changed with the record layout, was run on seed 1 only.

## Commands

From each checkout, with TOP `ofp_chain`, `ofp_parser` or `ofp_trace`, CORE the two packages followed by the other
files of `rtl/core`, and N from 1 to 3:

```
yosys -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v $CORE rtl/ecp5/*.sv --top TOP; synth_ecp5 -nowidelut -top TOP -json TOP.json; tee -o TOP.stat stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 67 --seed N --json TOP.json --log TOP.pnrN.log --report TOP.pnrN.json
```

## Results

| Unit | Release | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | FF | TRELLIS_RAMW | EBR |
|---|---|---|---|---|---|---|---|---|
| `ofp_chain` | 2.0 | 96.78 | 82.35 | 84.55 | 13,444 | 10,640 | 308 | 77 |
| `ofp_chain` | 3 | 98.70 | 93.20 | 93.34 | 14,431 | 11,543 | 405 | 82 |
| `ofp_parser` | 2.0 | 78.31 | 80.21 | 83.31 | 2,886 | 2,385 | 89 | 0 |
| `ofp_parser` | 3 | 85.87 | 86.87 | 86.84 | 2,960 | 2,418 | 91 | 0 |
| `ofp_trace` | 2.0 | 78.88 | | | 3,984 | 3,934 | 129 | 4 |
| `ofp_trace` | 3 | 83.23 | | | 4,200 | 3,968 | 137 | 4 |

Fmax is in MHz after routing. The cell counts are nextpnr's and do not change with the seed. Every run passes 67 MHz,
so no timing fix was made.

```
release 3 ofp_chain seed 2:   Info: Max frequency for clock 'clk': 93.20 MHz (PASS at 67.00 MHz)
release 3 ofp_chain seed 3:   Info: Max frequency for clock 'clk': 93.34 MHz (PASS at 67.00 MHz)
release 3 ofp_parser seed 1:  Info: Max frequency for clock 'clk': 85.87 MHz (PASS at 67.00 MHz)
release 2.0 ofp_chain seed 2: Info: Max frequency for clock 'clk': 82.35 MHz (PASS at 67.00 MHz)
```

## Worst paths

| Unit | Release | Seed | Path (ns) | From, to |
|---|---|---|---|---|
| `ofp_chain` | 2.0 | 1 | 10.33 | `ctx_wait` to `step[0]`, the issue select |
| `ofp_chain` | 2.0 | 2, 3 | 12.14, 11.82 | `phase` to the writer's `valid_we`, the valid-bit clear after reset |
| `ofp_chain` | 3 | 1 | 10.13 | `key_a` through the H3 hashes to `read_addr` (T-1) |
| `ofp_chain` | 3 | 2 | 10.73 | `ctx_wait` to `step[0]`, the issue select |
| `ofp_chain` | 3 | 3 | 10.71 | the writer's `init_done` to `valid_we` |
| `ofp_parser` | both | 1 to 3 | 11.52 to 12.76 | header register through the tag and label count and `l3_word` to `s1_ip_src` and `s1_ip_ttl_proto` (seed 3 of release 3 ends in `s1_ipv4`) |
| `ofp_trace` | 2.0 | 1 | 12.68 | the walker's `listed` to `list_head` |
| `ofp_trace` | 3 | 1 | 12.02 | the walker's `listed` through the LUT RAM read to `pend_lookup_d` |

```
release 3 ofp_parser seed 1:
Info:      logic  0.21  6.70 Source is_mpls_LUT4_Z.F
Info:      logic  0.21  7.84 Source l3_word_LUT4_Z_2.F
Info:      setup  0.00  11.65 Source s1_ip_src_TRELLIS_FF_Q_24.DI
Info: 2.75 ns logic, 8.90 ns routing
```

nextpnr reports only the worst path of a clock, so we ran each seed of `ofp_chain` once more with `--sdf` (the same
placement and Fmax came out) and took the worst routed arrival into the merge's registers from the SDF. The script
was a copy of `flow/endpoint_delays.py` and `flow/cdc_delays.py` that takes the undriven clock port of an
out-of-context run as the clock. It is not committed. Its whole-clock row equals nextpnr's worst path on all six
runs.

| Endpoints | Release | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| action store write data (the merge at T+14) | 2.0 | 5.35 | 6.04 | 5.70 |
| action store write data (the merge at T+14) | 3 | 6.33 | 6.19 | 6.23 |
| `profile_data` (T+13 to T+14) | 2.0 | 1.90 | 1.88 | 2.50 |
| `profile_data` (T+13 to T+14) | 3 | 2.95 | 1.89 | 2.00 |
| context state (`ctx_wait`, `ctx_done` and the others set at the merge) | 2.0 | 8.64 | 8.77 | 9.11 |
| context state | 3 | 9.59 | 8.65 | 9.07 |

The figures are in ns against 14.93 ns at 67 MHz. Every worst path into the action store starts at a step register
(the context, table or instruction of step 8), not at the profile data.

## Cause

The merge stays a two-input select per slot on the profile's valid bits, with the table-0 and clear-actions select of
the base in front of it, so the wider set adds width and no depth. The merge's worst arrival grew by about 0.5 ns and
keeps more than half the period spare. The chain's worst paths on all six runs lie in the issue select, the hashes
and the writer's valid-bit clear, none of which release 3 touched, and their spread between seeds is larger than the
change between the releases.

The parser's worst path is stage 1's selection of the IPv4 header words, in both releases. The PCP and TTL taken in
the same stage sit beside it (the PCP gated by the tag count, the TTL selected by the tag count and gated by the
EtherType and the first label's bottom-of-stack bit) and are never on the worst path. The faster release 3 figures come from placement, not from the RTL.

The profile memory takes 8 EBRs where release 2.0's took 3. Release 2.0 read only 90 of its 144 bits, and Yosys
dropped the EBR that held only unread bits, so the chain grows by 5 EBRs, not the 4 of the plan's count. The 97 more
TRELLIS_RAMW are mostly the action store's, because its two read ports (merge and retire) each need their own copy
of the 187 new bits. The trace writer keeps its four EBRs. Its pending store holds 143 bits there, and the 11 lookup bits in LUT
RAM add 8 DPR16X4.

Once the retire unit and the egress lanes had followed the new action set, we ran `make synth` on the RTL of commit
`d471b82`. The image holds 168 DP16KD against 163 in release 2.0, the 8 of the profile memory and the unchanged 4 of
the pending store among them, with 37,465 LUT4, 2,996 CCU2C, 946 DPR16X4 and 44,242 FF. It was not placed.

## What went unchecked

- Only the chain, the parser and the trace writer were placed and routed. The whole core and the image were not.
- The trace writer ran on one seed of each release.
- The SDF figures come from a script that is not in the repository, and only for the groups above.
