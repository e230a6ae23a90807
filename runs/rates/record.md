# Rate runs at line rate

Written by `make rates` (tb/stress/rates_record.py) from the logs of `tb/run.sh rates` on commit `9c72923`,
seed 1. Each run offers 100,000 frames at line rate on each of the four ports, with the trace on and
the SDRAM model connected. Every frame is IPv4, and every chain decrements the IPv4 TTL and sets DSCP and
ECN. The transmit side rebuilds each frame with the chain's edits and every checksum computed from scratch,
and compares it byte for byte. The rate of a port is taken between its first and last frame. The release
2.0 column is from commit `bad84da`, seed 1. The frames and the further actions of each run:

- `rate64`: 64-byte frames, 2 tables, UDP
- `rate128`: 128-byte frames, 2 tables, UDP
- `rate256`: 256-byte frames, 4 tables, UDP
- `rate64_fields`: 64-byte frames, 2 tables, UDP, tag, label, all ten set-fields, MPLS TTL
- `rate64_swap`: 64-byte frames, 2 tables, UDP, two labels, label swap
- `rate64_tags`: 64-byte frames, 2 tables, UDP, two tags, pop and push VLAN
- `rate256_fields`: 256-byte frames, 4 tables, TCP, tag, label, all ten set-fields, MPLS TTL

| Run | Frames | Tables | Port | Offered (Mpps) | Release 2.0 (Mpps) | Achieved (Mpps) | Result | Wall time |
|---|---|---|---|---|---|---|---|---|
| rate64 | 64 B | 2 | 0 | 1.4882 | 1.4881 | 1.4881 | PASS | 740 s |
| rate64 | 64 B | 2 | 1 | 1.4881 | 1.4881 | 1.4881 | PASS | 740 s |
| rate64 | 64 B | 2 | 2 | 1.4881 | 1.4881 | 1.4881 | PASS | 740 s |
| rate64 | 64 B | 2 | 3 | 1.4881 | 1.4881 | 1.4881 | PASS | 740 s |
| rate64 | 64 B | 2 | all | | 5.941 | 5.949 | | |
| rate128 | 128 B | 2 | 0 | 0.8446 | 0.8446 | 0.8446 | PASS | 1079 s |
| rate128 | 128 B | 2 | 1 | 0.8446 | 0.8446 | 0.8446 | PASS | 1079 s |
| rate128 | 128 B | 2 | 2 | 0.8446 | 0.8446 | 0.8446 | PASS | 1079 s |
| rate128 | 128 B | 2 | 3 | 0.8446 | 0.8446 | 0.8446 | PASS | 1079 s |
| rate128 | 128 B | 2 | all | | 3.375 | 3.377 | | |
| rate256 | 256 B | 4 | 0 | 0.4529 | 0.4529 | 0.4529 | PASS | 1929 s |
| rate256 | 256 B | 4 | 1 | 0.4529 | 0.4529 | 0.4529 | PASS | 1929 s |
| rate256 | 256 B | 4 | 2 | 0.4529 | 0.4529 | 0.4529 | PASS | 1929 s |
| rate256 | 256 B | 4 | 3 | 0.4529 | 0.4529 | 0.4529 | PASS | 1929 s |
| rate256 | 256 B | 4 | all | | 1.810 | 1.811 | | |
| rate64_fields | 64 B | 2 | 0 | 1.4882 | - | 1.4881 | PASS | 749 s |
| rate64_fields | 64 B | 2 | 1 | 1.4881 | - | 1.4881 | PASS | 749 s |
| rate64_fields | 64 B | 2 | 2 | 1.4881 | - | 1.4881 | PASS | 749 s |
| rate64_fields | 64 B | 2 | 3 | 1.4881 | - | 1.4881 | PASS | 749 s |
| rate64_fields | 64 B | 2 | all | | - | 5.949 | | |
| rate64_swap | 64 B | 2 | 0 | 1.4882 | - | 1.4881 | PASS | 676 s |
| rate64_swap | 64 B | 2 | 1 | 1.4881 | - | 1.4881 | PASS | 676 s |
| rate64_swap | 64 B | 2 | 2 | 1.4881 | - | 1.4881 | PASS | 676 s |
| rate64_swap | 64 B | 2 | 3 | 1.4881 | - | 1.4881 | PASS | 676 s |
| rate64_swap | 64 B | 2 | all | | - | 5.949 | | |
| rate64_tags | 64 B | 2 | 0 | 1.4882 | - | 1.4881 | PASS | 699 s |
| rate64_tags | 64 B | 2 | 1 | 1.4881 | - | 1.4881 | PASS | 699 s |
| rate64_tags | 64 B | 2 | 2 | 1.4881 | - | 1.4881 | PASS | 699 s |
| rate64_tags | 64 B | 2 | 3 | 1.4881 | - | 1.4881 | PASS | 699 s |
| rate64_tags | 64 B | 2 | all | | - | 5.949 | | |
| rate256_fields | 256 B | 4 | 0 | 0.4529 | - | 0.4529 | PASS | 1899 s |
| rate256_fields | 256 B | 4 | 1 | 0.4529 | - | 0.4529 | PASS | 1899 s |
| rate256_fields | 256 B | 4 | 2 | 0.4529 | - | 0.4529 | PASS | 1899 s |
| rate256_fields | 256 B | 4 | 3 | 0.4529 | - | 0.4529 | PASS | 1899 s |
| rate256_fields | 256 B | 4 | all | | - | 1.811 | | |

Table counters, packet records and retire's worst cycles per decision at the end of each run:

```
rate64:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 0 lookups, 0 matches
  table 3: 0 lookups, 0 matches
  retire: worst 5 cycles per decision
  400000 packet records checked, 400000 frames from the ports left
rate128:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 0 lookups, 0 matches
  table 3: 0 lookups, 0 matches
  retire: worst 5 cycles per decision
  400000 packet records checked, 400000 frames from the ports left
rate256:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 400000 lookups, 400000 matches
  table 3: 400000 lookups, 400000 matches
  retire: worst 5 cycles per decision
  400000 packet records checked, 400000 frames from the ports left
rate64_fields:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 0 lookups, 0 matches
  table 3: 0 lookups, 0 matches
  retire: worst 5 cycles per decision
  400000 packet records checked, 400000 frames from the ports left
rate64_swap:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 0 lookups, 0 matches
  table 3: 0 lookups, 0 matches
  retire: worst 5 cycles per decision
  400000 packet records checked, 400000 frames from the ports left
rate64_tags:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 0 lookups, 0 matches
  table 3: 0 lookups, 0 matches
  retire: worst 5 cycles per decision
  400000 packet records checked, 400000 frames from the ports left
rate256_fields:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 400000 lookups, 400000 matches
  table 3: 400000 lookups, 400000 matches
  retire: worst 5 cycles per decision
  400000 packet records checked, 400000 frames from the ports left
```

## Trace capture

Four ports of 64-byte frames at line rate with the TTL, DSCP and ECN edits, each partner sending PAUSE so
that the TX FIFOs stay full. The stored records and the offered frames are in build/tb/rates/trace.records
and trace.frames.

```
trace: 8179 records stored, 0 lost, 0 gap records, 8000 frames offered
trace: SDRAM writes 154.3 MB/s over 1696.0 us, 8179 write bursts
PASS
```

The achieved total counts the time from the table setup to the end of the drain, so it lies a little below
the per-port figures. No frame was lost in a passing run, and every frame was checked byte for byte.

## Seed 2

The same command with `--seed 2` on a clean clone of `9c72923` passed every run, no frame lost, retire's worst decision
at 5 cycles in each (the rows for all four ports together):

| Run | Frames | Tables | Port | Offered (Mpps) | Release 2.0 (Mpps) | Achieved (Mpps) | Result | Wall time |
|---|---|---|---|---|---|---|---|---|
| rate64 | 64 B | 2 | all | | 5.941 | 5.948 | | |
| rate128 | 128 B | 2 | all | | 3.375 | 3.377 | | |
| rate256 | 256 B | 4 | all | | 1.810 | 1.811 | | |
| rate64_fields | 64 B | 2 | all | | - | 5.948 | | |
| rate64_swap | 64 B | 2 | all | | - | 5.948 | | |
| rate64_tags | 64 B | 2 | all | | - | 5.948 | | |
| rate256_fields | 256 B | 4 | all | | - | 1.811 | | |
