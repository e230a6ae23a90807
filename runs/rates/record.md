# Rate runs at line rate

Written by `make rates` (tb/stress/rates_record.py) from the logs of `tb/run.sh rates` on commit `bad84da`,
seed 1. Each run offers 100,000 frames in total at line rate on all four ports, with the trace on and
the SDRAM model connected. Every frame is IPv4 and UDP, and its chain decrements the IPv4 TTL and sets DSCP
and ECN. The transmit side rebuilds each frame with these edits and the header checksum computed from
scratch, and compares it byte for byte. The rate of a port is taken between its first and last frame. The
release 1.1 column is from commit `6cdc032`, seed 1, on frames without edits.

| Frames | Tables | Port | Offered (Mpps) | Release 1.1 (Mpps) | Achieved (Mpps) | Result | Wall time |
|---|---|---|---|---|---|---|---|
| 64 B | 2 | 0 | 1.4882 | 1.4881 | 1.4881 | PASS | 242 s |
| 64 B | 2 | 1 | 1.4881 | 1.4881 | 1.4881 | PASS | 242 s |
| 64 B | 2 | 2 | 1.4881 | 1.4881 | 1.4881 | PASS | 242 s |
| 64 B | 2 | 3 | 1.4881 | 1.4881 | 1.4881 | PASS | 242 s |
| 64 B | 2 | all | | 5.942 | 5.941 | | |
| 128 B | 2 | 0 | 0.8446 | 0.8446 | 0.8446 | PASS | 394 s |
| 128 B | 2 | 1 | 0.8446 | 0.8446 | 0.8446 | PASS | 394 s |
| 128 B | 2 | 2 | 0.8446 | 0.8446 | 0.8446 | PASS | 394 s |
| 128 B | 2 | 3 | 0.8446 | 0.8446 | 0.8446 | PASS | 394 s |
| 128 B | 2 | all | | 3.375 | 3.375 | | |
| 256 B | 4 | 0 | 0.4529 | 0.4529 | 0.4529 | PASS | 656 s |
| 256 B | 4 | 1 | 0.4529 | 0.4529 | 0.4529 | PASS | 656 s |
| 256 B | 4 | 2 | 0.4529 | 0.4529 | 0.4529 | PASS | 656 s |
| 256 B | 4 | 3 | 0.4529 | 0.4529 | 0.4529 | PASS | 656 s |
| 256 B | 4 | all | | 1.810 | 1.810 | | |

Table counters and packet records at the end of each run:

```
rate64:
  table 0: 100000 lookups, 100000 matches
  table 1: 100000 lookups, 100000 matches
  table 2: 0 lookups, 0 matches
  table 3: 0 lookups, 0 matches
  100000 packet records checked, 100000 frames from the ports left
rate128:
  table 0: 100000 lookups, 100000 matches
  table 1: 100000 lookups, 100000 matches
  table 2: 0 lookups, 0 matches
  table 3: 0 lookups, 0 matches
  100000 packet records checked, 100000 frames from the ports left
rate256:
  table 0: 100000 lookups, 100000 matches
  table 1: 100000 lookups, 100000 matches
  table 2: 100000 lookups, 100000 matches
  table 3: 100000 lookups, 100000 matches
  100000 packet records checked, 100000 frames from the ports left
```

## Trace capture

Four ports of 64-byte frames at line rate with the same edits, each partner sending PAUSE so that the TX
FIFOs stay full. The stored records and the offered frames are in build/tb/rates/trace.records and
trace.frames.

```
trace: 8147 records stored, 0 lost, 0 gap records, 8000 frames offered
trace: SDRAM writes 153.7 MB/s over 1696.0 us, 8147 write bursts
PASS
```

The achieved total counts the time from the table setup to the end of the drain, so it lies a little below
the per-port figures. No frame was lost in a passing run, and every frame was checked byte for byte.

## Second seed

`tb/run.sh rates --seed 2` on a clean clone of commit `eaef758`, whose RTL is that of the release. It passed all four
items, with the same table counter and packet record lines as seed 1 and the same trace capture (8,147 records, none lost, 153.7 MB/s).

| Frames | Tables | Port | Offered (Mpps) | Release 1.1 (Mpps) | Achieved (Mpps) | Result | Wall time |
|---|---|---|---|---|---|---|---|
| 64 B | 2 | 0 | 1.4881 | 1.4881 | 1.4879 | PASS | 176 s |
| 64 B | 2 | 1 | 1.4881 | 1.4881 | 1.4879 | PASS | 176 s |
| 64 B | 2 | 2 | 1.4881 | 1.4881 | 1.4879 | PASS | 176 s |
| 64 B | 2 | 3 | 1.4881 | 1.4881 | 1.4879 | PASS | 176 s |
| 64 B | 2 | all | | 5.942 | 5.941 | | |
| 128 B | 2 | 0 | 0.8446 | 0.8446 | 0.8445 | PASS | 352 s |
| 128 B | 2 | 1 | 0.8446 | 0.8446 | 0.8445 | PASS | 352 s |
| 128 B | 2 | 2 | 0.8446 | 0.8446 | 0.8445 | PASS | 352 s |
| 128 B | 2 | 3 | 0.8446 | 0.8446 | 0.8445 | PASS | 352 s |
| 128 B | 2 | all | | 3.375 | 3.375 | | |
| 256 B | 4 | 0 | 0.4529 | 0.4529 | 0.4529 | PASS | 786 s |
| 256 B | 4 | 1 | 0.4529 | 0.4529 | 0.4529 | PASS | 786 s |
| 256 B | 4 | 2 | 0.4529 | 0.4529 | 0.4529 | PASS | 786 s |
| 256 B | 4 | 3 | 0.4529 | 0.4529 | 0.4529 | PASS | 786 s |
| 256 B | 4 | all | | 1.810 | 1.810 | | |

With seed 2 the oscillator runs 90.1 ppm slow and the four RXCs 5.0 to 23.9 ppm fast, so every output port sends
about 100 ppm slower than its input port receives. The queues hold the difference, about three frames per port at
the end of 25,000, which is why the 64-byte and 128-byte outputs read 0.0002 and 0.0001 Mpps below the offer. With
seed 1 the largest such offset is 38 ppm (port 0 into port 1), which does not show in four decimals. The check
allows 0.1 %, which covers the 200 ppm between two 100 ppm clocks. A run long enough to fill a queue at this offset
would drop at enqueue, as any port that receives faster than it sends must.

## Runs

| Run | Command | Commit | Seed | Result |
|---|---|---|---|---|
| release 2.0 | `make rates` inside `make release` on a clean clone | `bad84da` | 1 | pass, the tables above, 11 min |
| release 2.0, earlier run | `make rates` inside an earlier `make release` of the same RTL, whose build folder was lost | `ab8a6d9` | 1 | pass, the same figures, 35 min |
| release 2, first seed | `make rates` on a clean clone | `eaef758` | 1 | pass, the same figures, 39 min at a load of 10 to 18 on 15 cores |
| release 2, second seed | `tb/run.sh rates --seed 2` on a clean clone | `eaef758` | 2 | pass, 34 min |
| release 2 before the last RTL changes | `make rates`, `tb/run.sh rates --seed 2` | `b5bcf27` | 1, 2 | pass, the same figures in every cell, 47 and 46 min |
| release 1.1 | `make rates` | `6cdc032` | 1 | pass, the release 1.1 column above |

Commit `b5bcf27` holds the RTL of the TOS edit and of the 72-rule bank, and the testbench that sets DSCP and ECN
and decrements the TTL on every frame. Commit `eaef758` adds the release's later RTL changes (rule counters in block
RAM, the TCAM's vectors kept apart to stage 3, the search request cleared in core reset, the port counters' step
register). Per port the figures equal release 1.1's. The 64-byte total is 0.001 Mpps lower because the setup, which
the total includes, now writes eight action profiles instead of four.

Not run: `make rates` has no `--long` variant (`tb/run.sh rates` takes a seed but no length), so nothing longer
than 100,000 frames was simulated, and no seed other than 1 and 2. The rate runs chain exact entries only, so a
wildcard rule is hit only in the trace capture (rule 71 on port 3), which is not a rate run.
