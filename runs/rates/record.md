# Rate runs at line rate

Written by `make rates` (tb/stress/rates_record.py) from the logs of `tb/run.sh rates` on commit `15e1517`,
seed 1. Each run offers 100,000 frames at line rate on each of the four ports. The trace store writes
every record into the SDRAM model, and its readout is on, carried through the bridge chip model to a host
that takes 40 MB/s. Every frame is IPv4, and every chain decrements the IPv4 TTL and sets DSCP and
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
| rate64 | 64 B | 2 | 0 | 1.4882 | 1.4881 | 1.4881 | PASS | 698 s |
| rate64 | 64 B | 2 | 1 | 1.4881 | 1.4881 | 1.4881 | PASS | 698 s |
| rate64 | 64 B | 2 | 2 | 1.4881 | 1.4881 | 1.4881 | PASS | 698 s |
| rate64 | 64 B | 2 | 3 | 1.4881 | 1.4881 | 1.4881 | PASS | 698 s |
| rate64 | 64 B | 2 | all | | 5.941 | 5.949 | | |
| rate128 | 128 B | 2 | 0 | 0.8446 | 0.8446 | 0.8446 | PASS | 1179 s |
| rate128 | 128 B | 2 | 1 | 0.8446 | 0.8446 | 0.8446 | PASS | 1179 s |
| rate128 | 128 B | 2 | 2 | 0.8446 | 0.8446 | 0.8446 | PASS | 1179 s |
| rate128 | 128 B | 2 | 3 | 0.8446 | 0.8446 | 0.8446 | PASS | 1179 s |
| rate128 | 128 B | 2 | all | | 3.375 | 3.377 | | |
| rate256 | 256 B | 4 | 0 | 0.4529 | 0.4529 | 0.4529 | PASS | 2183 s |
| rate256 | 256 B | 4 | 1 | 0.4529 | 0.4529 | 0.4529 | PASS | 2183 s |
| rate256 | 256 B | 4 | 2 | 0.4529 | 0.4529 | 0.4529 | PASS | 2183 s |
| rate256 | 256 B | 4 | 3 | 0.4529 | 0.4529 | 0.4529 | PASS | 2183 s |
| rate256 | 256 B | 4 | all | | 1.810 | 1.811 | | |
| rate64_fields | 64 B | 2 | 0 | 1.4882 | - | 1.4881 | PASS | 720 s |
| rate64_fields | 64 B | 2 | 1 | 1.4881 | - | 1.4881 | PASS | 720 s |
| rate64_fields | 64 B | 2 | 2 | 1.4881 | - | 1.4881 | PASS | 720 s |
| rate64_fields | 64 B | 2 | 3 | 1.4881 | - | 1.4881 | PASS | 720 s |
| rate64_fields | 64 B | 2 | all | | - | 5.949 | | |
| rate64_swap | 64 B | 2 | 0 | 1.4882 | - | 1.4881 | PASS | 693 s |
| rate64_swap | 64 B | 2 | 1 | 1.4881 | - | 1.4881 | PASS | 693 s |
| rate64_swap | 64 B | 2 | 2 | 1.4881 | - | 1.4881 | PASS | 693 s |
| rate64_swap | 64 B | 2 | 3 | 1.4881 | - | 1.4881 | PASS | 693 s |
| rate64_swap | 64 B | 2 | all | | - | 5.949 | | |
| rate64_tags | 64 B | 2 | 0 | 1.4882 | - | 1.4881 | PASS | 689 s |
| rate64_tags | 64 B | 2 | 1 | 1.4881 | - | 1.4881 | PASS | 689 s |
| rate64_tags | 64 B | 2 | 2 | 1.4881 | - | 1.4881 | PASS | 689 s |
| rate64_tags | 64 B | 2 | 3 | 1.4881 | - | 1.4881 | PASS | 689 s |
| rate64_tags | 64 B | 2 | all | | - | 5.949 | | |
| rate256_fields | 256 B | 4 | 0 | 0.4529 | - | 0.4529 | PASS | 2162 s |
| rate256_fields | 256 B | 4 | 1 | 0.4529 | - | 0.4529 | PASS | 2162 s |
| rate256_fields | 256 B | 4 | 2 | 0.4529 | - | 0.4529 | PASS | 2162 s |
| rate256_fields | 256 B | 4 | 3 | 0.4529 | - | 0.4529 | PASS | 2162 s |
| rate256_fields | 256 B | 4 | all | | - | 1.811 | | |

## Trace store during the runs

Each run waits for the SDRAM to finish its power-up wait and switches the readout on before it writes the
tables. The columns are:

- Records stored: every record written into the SDRAM ring since the board reset, the setup's configuration
  and commit records and the link records included.
- Read out: the records that the host took from whole readout messages by the end of the run. The readout
  is not waited for, so most records stay in the ring.
- Read out (MB/s) and SDRAM writes (MB/s): record bytes read out and written during the traffic, from the
  start of the generators to the PHYs' last frame, over that time.
- TRACE_LOST: read after the traffic, and it must be zero.
- Gap records: those found when the whole ring is read back from the SDRAM model, and those in the readout
  stream. Both must be zero.

A run also fails when a readout message holds a partial record, when a record read out differs from the
one stored at its place, when the sequence numbers skip, when the records stored are not those that the
core offered less TRACE_LOST plus the gap records, or when the host's bus takes more than its 40 MB/s or
less than 95% of it over the traffic. The lines after the tables give each run's stored records by kind
and the host's bus rate.

| Run | Records stored | Read out | Read out (MB/s) | TRACE_LOST | Gap records, stored and read out | SDRAM writes (MB/s) |
|---|---|---|---|---|---|---|
| rate64 | 400,174 | 82,749 | 39.38 | 0 | 0, 0 | 190.50 |
| rate128 | 400,174 | 145,773 | 39.39 | 0 | 0, 0 | 108.12 |
| rate256 | 400,318 | 271,817 | 39.38 | 0 | 0, 0 | 57.98 |
| rate64_fields | 400,174 | 82,749 | 39.38 | 0 | 0, 0 | 190.50 |
| rate64_swap | 400,174 | 82,749 | 39.38 | 0 | 0, 0 | 190.50 |
| rate64_tags | 400,174 | 82,749 | 39.38 | 0 | 0, 0 | 190.50 |
| rate256_fields | 400,318 | 271,817 | 39.38 | 0 | 0, 0 | 57.98 |

Table counters, packet records, retire's worst cycles per decision and the trace records at the end of each run:

```
rate64:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 0 lookups, 0 matches
  table 3: 0 lookups, 0 matches
  retire: worst 5 cycles per decision
  trace records stored: 400000 packet, 16 commit, 156 configuration, 2 link and PAUSE, 0 other
  trace readout: 5174 messages, host took 40.00 MB/s of bus bytes at a rate of 40.0 MB/s
  400000 packet records checked, 400000 frames from the ports left
rate128:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 0 lookups, 0 matches
  table 3: 0 lookups, 0 matches
  retire: worst 5 cycles per decision
  trace records stored: 400000 packet, 16 commit, 156 configuration, 2 link and PAUSE, 0 other
  trace readout: 9113 messages, host took 40.00 MB/s of bus bytes at a rate of 40.0 MB/s
  400000 packet records checked, 400000 frames from the ports left
rate256:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 400000 lookups, 400000 matches
  table 3: 400000 lookups, 400000 matches
  retire: worst 5 cycles per decision
  trace records stored: 400000 packet, 32 commit, 284 configuration, 2 link and PAUSE, 0 other
  trace readout: 16993 messages, host took 40.00 MB/s of bus bytes at a rate of 40.0 MB/s
  400000 packet records checked, 400000 frames from the ports left
rate64_fields:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 0 lookups, 0 matches
  table 3: 0 lookups, 0 matches
  retire: worst 5 cycles per decision
  trace records stored: 400000 packet, 16 commit, 156 configuration, 2 link and PAUSE, 0 other
  trace readout: 5174 messages, host took 40.00 MB/s of bus bytes at a rate of 40.0 MB/s
  400000 packet records checked, 400000 frames from the ports left
rate64_swap:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 0 lookups, 0 matches
  table 3: 0 lookups, 0 matches
  retire: worst 5 cycles per decision
  trace records stored: 400000 packet, 16 commit, 156 configuration, 2 link and PAUSE, 0 other
  trace readout: 5174 messages, host took 40.00 MB/s of bus bytes at a rate of 40.0 MB/s
  400000 packet records checked, 400000 frames from the ports left
rate64_tags:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 0 lookups, 0 matches
  table 3: 0 lookups, 0 matches
  retire: worst 5 cycles per decision
  trace records stored: 400000 packet, 16 commit, 156 configuration, 2 link and PAUSE, 0 other
  trace readout: 5174 messages, host took 40.00 MB/s of bus bytes at a rate of 40.0 MB/s
  400000 packet records checked, 400000 frames from the ports left
rate256_fields:
  table 0: 400000 lookups, 400000 matches
  table 1: 400000 lookups, 400000 matches
  table 2: 400000 lookups, 400000 matches
  table 3: 400000 lookups, 400000 matches
  retire: worst 5 cycles per decision
  trace records stored: 400000 packet, 32 commit, 284 configuration, 2 link and PAUSE, 0 other
  trace readout: 16993 messages, host took 40.00 MB/s of bus bytes at a rate of 40.0 MB/s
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

## Trace readout at line rate

This section and those after it were written after the run and are not produced by `make rates`.

The rate runs of `9c72923` left the readout off and read neither TRACE_LOST nor the ring, so a store that fell
behind at line rate would have passed them. From `e666a5f` on, each rate run switches the readout on before the
traffic and fails on any lost record (tb/README.md, line-rate board testbench). With 64-byte frames the store
wrote 190.50 MB/s into the SDRAM while 39.38 MB/s of records were read out, 229.9 MB/s together against the
280 MB/s usable. The host's bus ran at 40.00 MB/s in every run, so the host set the readout's pace, not the store.
No record was lost and no gap record was written, in the readout or anywhere in the ring.

The runs hold 2 link records each and no PAUSE record, so the specification's worst case of 254.8 MB/s, which
adds 25 MB/s of link and PAUSE records, was not simulated. The highest SDRAM load simulated is the 229.9 MB/s
above. The trace capture behind PAUSE stores PAUSE records, but at 154.3 MB/s and without the readout.

The chip model and the power-up wait add up to 14% of wall time, at 256 bytes. Wall times of the same runs, each
side with all eight runs side by side:

| Run | `9c72923` | `15e1517` |
|---|---|---|
| rate64, rate64_fields, rate64_swap, rate64_tags | 676 to 749 s | 689 to 720 s |
| rate128 | 1,079 s | 1,179 s |
| rate256, rate256_fields | 1,899 to 1,929 s | 2,162 to 2,183 s |

## Lossy store

`tb/stress/lossy_store.sh` at `15e1517` copies rtl and tb into build/lossy-store, cuts the trace store's record FIFO
to two records (`FIFO_W` 3) and its record crossing to two (`CROSS_W` 1), builds the line-rate testbench there and
runs `rate_short` on seed 1. It exited 0, because the case failed on the trace checks alone:

```
lossy store at 15e1517: FIFO_W 3, CROSS_W 1
trace records stored: 3996 packet, 8 commit, 14 configuration, 2 link and PAUSE, 71 other
trace store: 4091 records stored, 874 read out at 39.57 MB/s, TRACE_LOST 154, 71 gap records stored and 70 read out, SDRAM writes 189.90 MB/s over 672.0 us of traffic
ERROR 917560 ns: TRACE_LOST 154 after line-rate traffic
ERROR 917560 ns: 70 gap records read out and 71 stored in the ring
FAIL stress rate_short seed 1: 2 errors
lossy store: rate_short failed on the trace loss
```

Most of the losses fall in the table setup, whose register writes on the backdoor come a few core cycles apart.
Four packet records were lost at line rate. By the gap records' numbers they were the 47th, 55th, 75th and
939th packet records, three within the first 13 us of the traffic and one about 160 us into it.
Every frame still passed its own checks. The same store with the testbench of `6e252a5` passed `rate_short`, and
failed the trace capture of `make rates` (190 records lost), whose table setup has the same bursts. The script
also takes other sizes, which were run on `bd1fc23`:

| Record FIFO | Record crossing | TRACE_LOST | Gap records | Packet records lost | `rate_short` |
|---|---|---|---|---|---|
| 128 records | 16 records | 0 | 0 | 0 | PASS |
| 2 | 16 | 125 | 56 | 0 | FAIL |
| 2 | 4 | 144 | 63 | 0 | FAIL |
| 2 | 2 | 154 | 71 | 4 | FAIL |

The store of the release therefore has a wide margin at line rate with the readout on. A FIFO of two records
keeps up with the packet records and loses only in the setup's bursts, and the crossing must shrink to two records
before packet records are lost.

## Not run

Seed 2 was not run on this commit. Its figures for `9c72923`, before the trace checks, were 5.948 Mpps in total at
64 bytes in every 64-byte run, 3.377 at 128 bytes and 1.811 at 256 bytes, with no frame lost.
