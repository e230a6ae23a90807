# Trace replay

`make replay` (tb/replay/run.sh) captures a trace of `ofp_core` and replays it on both builds from the record file
and the frame bytes alone. The core-level capture runs 400,000 cycles on the mapped build, and the board-level
capture is the `trace` case of the line-rate testbench. Both builds must give every record again, stamps included.

## Release 3

`make replay`, run by `make release` on a clean clone of `f6ca7fc` (release 3.0), passed all eight items. The
core-level capture stages its profiles in nine words, and the board-level capture's port 2 profile sets all ten
set-field types, so its packet records carry every valid bit. The capture fails unless a record carries all ten.

```
captured 59029 records and 47144 frames in 400000 cycles
replayed 59029 of 59029 records in 400000 cycles, 0 differ
PASS replay ecp5
replayed 59029 of 59029 records in 400000 cycles, 0 differ
PASS replay asic
trace: 8179 records stored, 0 lost, 0 gap records, 8000 frames offered
trace: SDRAM writes 154.3 MB/s over 1696.0 us, 8179 write bursts
replayed 8179 of 8179 records in 94689 cycles, 0 differ
PASS board replay ecp5
replayed 8179 of 8179 records in 94689 cycles, 0 differ
PASS board replay asic
8 passed, 0 failed
```

## Release 2

We ran `make replay` on commit `5333f6d`, which holds the RTL of the TOS edit and the 72-rule bank, with seed 1 for
the board capture, and again on `7befc6f`, which adds the later RTL changes of the release (rule counters in block
RAM, the TCAM's vectors kept apart to stage 3, the search request cleared in core reset, the port counters' step
register). All eight items passed on both commits with the figures below. The release run (`make release` on a
clean clone of `bad84da`, whose RTL is that of `7befc6f`) passed all eight items again with the same 59,009 and
8,147 records, every record identical on both builds. On each commit the board capture and its
replay on both builds were also run by hand with seed 2 from the same build (`stress +test=trace +seed=2`, then
`replay +mode=replay` on each build).

Both captures now carry the release 2 actions:

- Core level. Seven frames in eight are IPv4 with a correct header checksum and any TTL. The table 0 rules set a
  DSCP per port and on two ports an ECN, port 1's also sets IP_SRC, and table 1's table-miss rule decrements the TTL
  and sets ECN 3, which replaces the earlier ECN. Three of the five rules sit at 64, 67 and 71, and rule 71's
  counter is read. The capture checks that all 10 commits left their record.
- Board level. Every frame is IPv4 and UDP, every chain decrements the TTL and sets DSCP and ECN, and port 3's chain
  meets rule 71 in table 1.

```
capture: 10 commits, forwarded 43240 with rule hits in both tables, 43240 with DSCP, 43240 with ECN,
capture: 10547 with IP_SRC, 334 TTL drops
replayed 59009 of 59009 records in 400000 cycles, 0 differ
PASS replay ecp5
replayed 59009 of 59009 records in 400000 cycles, 0 differ
PASS replay asic
rule 71: 2000 packets
trace: 8147 records stored, 0 lost, 0 gap records, 8000 frames offered
trace: SDRAM writes 153.7 MB/s over 1696.0 us, 8147 write bursts
replayed 8147 of 8147 records in 94429 cycles, 0 differ
PASS board replay ecp5
replayed 8147 of 8147 records in 94429 cycles, 0 differ
PASS board replay asic
8 passed, 0 failed
```

| Capture | Release 1.1 (`aab8429`) | Release 2 (`5333f6d`, `7befc6f`) | Replay on both builds |
|---|---|---|---|
| core level, records | 59,091 | 59,009 | every record identical |
| core level, packet records | 47,144 | 47,144 | |
| core level, dropped at a full queue | 3,441 | 3,210 | |
| core level, TTL drops | none | 334 | |
| board level seed 1, records | 8,118 | 8,147 | every record identical, 94,429 cycles |
| board level seed 1, forwarded and dropped at a full queue | | 380 and 7,620 | |
| board level seed 2, records | not run | 8,147 | every record identical, 94,403 cycles |

The core-level capture offers the same 47,144 frames. Its verdicts and its other records differ from release 1.1
because frames now expire and the action sets differ, and we did not break the 82 fewer records down further. The
board capture has 29 more configuration and commit records, which the four more action profiles and the rule write
in place of an exact entry account for (25 register writes and 4 commits). The two replays of a file with a register write
moved a cycle late and with the lane cycles cleared still fail, as they must.

Not run: a board-level capture with packet-out, packet-in or a link loss, a board capture with a rule write racing
its own traffic, and the core-level capture at other lengths than 400,000 cycles.

## Release 1

The figures below are from commit `1237dcf` and the commits that the table names.

### Core level

The capture runs 400,000 cycles on the mapped build. Four lanes get 64-byte frames at line rate (one every 33.6
cycles each) through two-table chains, and each port's partner holds its TX FIFO with PAUSE for 4,000 of every
20,000 cycles, so queues fill and drop at enqueue. Port 3's frames go to the host, which stalls a quarter of the
cycles ahead of each header. The replay offers each frame's first word in the cycle that its packet record gives
(stamp less word 3 less bits [23:0]), and the frame file's times are not read.

| Run | Records | Packet records | Dropped at a full queue | Result |
|---|---|---|---|---|
| capture, mapped build | 59,091 | 47,144 | 3,441 | PASS |
| replay, mapped build | 59,091 | 47,144 | 3,441 | PASS, every record identical |
| replay, ASIC build | 59,091 | 47,144 | 3,441 | PASS, every record identical |
| replay of the file with one register write a cycle late | | | | FAIL, as it must |
| replay of the file with bits [23:0] of every packet record cleared | | | | FAIL, as it must |

```
replayed 59091 of 59091 records in 400000 cycles, 0 differ
PASS replay records
```

Moving one frame's lane cycle a cycle late (bits [23:0] less one) is not a usable check. Tried on an 80,000-cycle
capture before `1237dcf`, that replay gave all 11,343 records again, because the frame still reached the parser in the same cycle, so
the lane cycle of a frame is not always the only one that fits its records.

### Board level

`tb/stress` (`+test=trace`, seed 1) drives 2,000 frames of 64 bytes on each port at line rate. Every partner sends
PAUSE every 4 us, so the TX FIFOs stay full and most frames drop at enqueue. The records are read from the SDRAM
model in stored order.

```
trace: 8118 records stored, 0 lost, 0 gap records, 8000 frames offered
trace: SDRAM writes 153.2 MB/s over 1696.0 us, 8118 write bursts
PASS stress trace seed 1
```

No record was lost, and the store wrote 153.2 MB/s of records. The offered rate is below the line rate of 5.95 Mpps
because the partners' PAUSE frames take wire time, so this is not the 190 MB/s worst case.

The first board runs failed in three ways.

- The store wrote an empty SDRAM gap record at the start of every run, because `rst_sdram` ends a clock after the
  board reset and the store took that clock for an SDRAM reset. The capture case counts gap records, so it failed.
  The store now counts a reset only after it has run.
- The replay issued COMMIT writes two cycles before the commit record's stamp, which holds for profiles and rules.
  An exact entry waits for a probe slot in the loop, here 11 cycles, so the next register write came late. The
  commit record now gives the cycles from its COMMIT write in word 3.
- From the first packet record on, the replayed decisions come 4 cycles early. The RX FIFO offers each word when
  its crossing copy covers it, one word every three RX clocks (24 ns), so every frame reaches the lane with gaps
  and takes about 18 cycles for its 15 words. The record gives only the first word's cycle, and the replay offers
  the rest one a cycle.

```
  captured 10d2000000002920000000720000003c0000000f0820608cb000000205000047
  replayed 10d2000000002920000000720000003c000000130820608cb000000205000043
replayed 8110 of 8118 records in 94365 cycles, 7987 differ
FAIL board replay ecp5
```

Commit `310e6a8` fixed the third one. The RX FIFO's core side read only up to a value of the crossing copy that had
held for five core cycles, a frame boundary while RXC runs, so a whole frame was offered one word a cycle, and the
same capture replayed on both builds:

```
replayed 8118 of 8118 records in 94364 cycles, 0 differ
PASS board replay ecp5
replayed 8118 of 8118 records in 94364 cycles, 0 differ
PASS board replay asic
```

That change held each frame for the whole walk of the copy, up to 9 us for a full-size frame, before the core read
it. With back-to-back 1,514-byte frames the FIFO then held about three frames, above XOFF, and the board sent PAUSE
at line rate (runs/tb_basic-seed4). It was taken back, so the board-level replay fails again as at `1237dcf`.

| Run | Commit | Records replayed | Differ | Result |
|---|---|---|---|---|
| board capture, RX FIFO offering words as they cross | `1237dcf` | 8,110 of 8,118 | 7,987 | FAIL on both builds |
| board capture, RX FIFO offering whole frames only | `310e6a8` | 8,118 of 8,118 | 0 | PASS on both builds, but PAUSE at line rate |
| board capture, words as they cross again | release 1.0 | see runs/release-1.0 | | FAIL, listed miss |
| board capture, final commit crossing under a handshake | `b58cc4b` | 8,118 of 8,118 | 0 | PASS on both builds |

Commit `b58cc4b` crosses the final commit whole, as a pointer held under a two-phase toggle handshake, in place of
the Gray copy. The pointer the core holds is always a frame boundary, so frames reach the lane whole, and a frame
reaches the core at most about 200 ns after its commit is final instead of after the walk of the copy. The same
capture replays on both builds, and `tb_basic` through the pins sends no PAUSE with seeds 1 and 4 to 6, where seed 4
sent PAUSE under `310e6a8`.

```
trace: 8118 records stored, 0 lost, 0 gap records, 8000 frames offered
trace: SDRAM writes 153.2 MB/s over 1696.0 us, 8118 write bursts
replayed 8118 of 8118 records in 94369 cycles, 0 differ
PASS board replay ecp5
replayed 8118 of 8118 records in 94369 cycles, 0 differ
PASS board replay asic
8 passed, 0 failed
```

The first release run of the handshake, on `8618730`, failed to build the board capture, because the line-rate
testbench had gained the bridge chip model for `reset_usb` and the replay's own build line lacked it. Commit
`7ff3b49` adds it, and `make replay` there passes all eight items, the board replay with the same 8,118 records on
both builds.

Not run: a board-level capture with packet-out, packet-in or a link loss, and the board replay at other seeds.
