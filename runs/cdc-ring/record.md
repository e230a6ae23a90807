# Crossing check with the trace ring read pointer bounded at 30 ns

`flow/cdc_delays.py` held both trace ring pointers to 80 ns, the interval of one SDRAM burst. The read pointer
also steps every third `clk_sdram` clock, 30 ns apart, while the store discards the ring after an SDRAM reset
(`discard_phase` in `ofp_trace_store`). A routed skew of 30 to 80 ns on `ring_rd_gray` could then let the core
sample a pointer value that never existed, and the check would still pass. Commit `674663d` splits the row: the
read pointer's copy is held to 30 ns, the write pointer's keeps 80 ns, and the crossing notes' table says the same.

## Check of the check

`flow/test_cdc_delays.py` runs the script on a small SDF with one ring pointer bit crossing from `clk_sdram` to
the first flop of its synchronizer on `clk_core`. Run against the script before the change, the 40 ns read-pointer
case failed its test, because the script reported the path as passing:

```
>       assert verdict(tmp_path, "rd", 40000) == ("30.00", "OVER")
E       AssertionError: assert ('80.00', 'ok') == ('30.00', 'OVER')
2 failed, 1 passed in 0.30s
```

After the change all three cases pass: a 40 ns read-pointer path is over its 30 ns bound, 29 ns passes, and the
write pointer passes at 40 ns and fails at 81 ns. `make flow-test` runs the file in CI.

## Routed release seeds

The build folder of the release run was gone with the machine it ran on, so `make seeds` was run again on a clean
clone of `f6ca7fc` (release 3.0). All four seeds gave the release run's figures to the last digit (clk_core 62.49,
63.82, 65.97 and 64.99 MHz on seeds 1 to 4, 50,789 LUTs and 168 EBRs), and the placement picture of seed 2 is
byte-identical to runs/release-3.0/placement.png, so none is added here. The script of `674663d` then read each
seed's `routed.sdf`:

| Seed | Crossing paths, groups | `sync_ring_rd` worst, bound | `sync_ring_wr` worst, bound | Unlisted, missing or over |
|---|---|---|---|---|
| 1 | 2,600 in 54 | 1.30 ns, 30 ns | 1.34 ns, 80 ns | none |
| 2 | 2,600 in 54 | 1.61 ns, 30 ns | 1.37 ns, 80 ns | none |
| 3 | 2,600 in 54 | 1.44 ns, 30 ns | 1.35 ns, 80 ns | none |
| 4 | 2,600 in 54 | 1.36 ns, 30 ns | 1.34 ns, 80 ns | none |

```
trace_store.sync_ring_rd   clk_sdram  clk_core  21  1.61  30.00  ok  Gray, one step per burst, per three clocks in a discard
trace_store.sync_ring_wr   clk_sdram  clk_core  21  1.37  80.00  ok  Gray, one step per burst
2600 crossing paths in 54 groups, 0 unlisted, missing or over their bound
```

The release's own script gave the same 2,600 paths in 54 groups with none over on every seed. Before and after, on
the committed seed 2:

| Check | Before (`f6ca7fc`) | After (`674663d`) |
|---|---|---|
| `sync_ring_rd` bound | 80 ns | 30 ns |
| `sync_ring_rd` worst routed delay | 1.61 ns | 1.61 ns |
| Result | pass | pass |

Other figures of the same runs, worst over the four seeds: a synchronizer path 3.09 ns (RX FIFO `sync_taken`,
bound 8 ns, seed 1), a RAM read 14.48 ns (host inbound RAM, bound 40 ns), the SDRAM capture transfer 1.38 ns
(bound 3.5 ns). Not run here: the read capture, DQ drive and endpoint scripts, which this change does not touch.
