# Trace comparison of tb_reset

`tb_reset` makes a soft reset at 127 us, in the middle of 480 frames on four ports, and then writes its 16 table
records again through the USB pins. Its trace was a listed miss, because `model/check_trace.py` refused any case
with a core reset. The checker of commit `f4f6cb6` follows the trace across the reset (interface notes, Trace
comparison), and `tb_reset` left `TOP_CHECK_MISSES` in commit `384d320`. The RTL is that of commit `b58cc4b`.

## What the trace holds

The record file of seed 1 around the reset, decoded:

```
line 242  serial 241  packet         stamp 16757  port 2, port number 33, verdict 0, queue 3
line 243  serial 242  configuration  stamp 16758  CONTROL 00000001
line 244  serial   0  link           stamp     0  now 00f, before 000
line 245  serial   1  configuration  stamp    50  TABLE_PROFILE(0) 00000000
line 246  serial   2  packet         stamp    58  port 0, port number 0, verdict 2 (MISS), path 03, first word in cycle 2
```

Frames 0 to 33 of each port have their records before the reset, frames 34 and 35 of each port have none, and
frames 36 to 119 are numbered 0 to 83 after it. The writes after the reset end at cycle 3,477 (about 70 us), so
only the last frames of ports 0 and 1 find their entries again, and every other frame after the reset misses in
table 0. The testbench saw fewer frames leave the ports than there are sent records (141 against 145 with seed 1).
That fits a frame cut in its TX FIFO by the reset after its egress start was recorded, but we did not trace which
frames those were.

## Runs

| Run | Records | Before the reset | After it | Without a record | Comparison |
|---|---|---|---|---|---|
| seed 1, checker of `b58cc4b` | 684 | 136 | 336 | 8 | refused, listed miss |
| seed 1, checker of `f4f6cb6` | 684 | 136 | 336 | 8 | pass |
| seeds 2, 3 and 4, checker of `f4f6cb6` | 684 each | 136 | 336 | 8 | pass |
| seeds 2 to 5 of `--long`, checker of `f7b4c91` | 684 each | 136 | 336 | 8 | pass |

`tb/run.sh top` at `384d320` passed all 39 runs on seed 1, 14 of them trace comparisons. Seeds 2 to 4 were run
with the testbench binary and the checker by hand, with the options that `tb/run.sh` gives the case. `tb/run.sh top
--long --seed 2` then passed 153 of 153 runs on seeds 2 to 5, 56 of them trace comparisons, `tb_reset` included.
The checker changed during that run, so its 56 record files and the 14 of seed 1 were compared again with the
checker of `f7b4c91`, which adds the order of decisions within a port, and all passed.

The seed 1 record file was also changed by hand, and the checker of `f7b4c91` failed each copy:

| Change | Checker output |
|---|---|
| stamp of the first record after the reset set to 16,770 | the first record after the core reset is not a link record of stamp 0 |
| a sent port 0 record after the reset moved 1,000 cycles earlier, ahead of its table write | port 0 packet 76 left the chain in cycle 1691, not after packet 75, and port 0 packet of case line 486 differs after the reset |
| sequence number 100 after the reset made 101 | sequence number 101, expected 100 |
| one packet record after the reset left out, numbers closed up | port 3 packet of case line 341 differs after the reset |
| the record of frame 10 of port 2 left out before the reset, numbers closed up | port 2 packet of case line 60 (surely recorded before the core reset) differs |
| the record of frame 28 of port 0 left out before the reset, numbers closed up | port 0 packet record before the core reset fits no frame ahead of case line 186 |
| sequence numbers run on across the reset | the sequence numbers start again 0 times, but the case resets the core once |

## Not checked

Leaving out the last record of a port before the reset, with the numbers closed up, passes, because frames 21 to
41 of each port lie too close to the reset for the model to place their records on one side of it. A table state
inside the six writes of a key profile is not modelled. Rule writes, queue shares, link changes, packet-out and
packet-in are refused in a case with a reset, and no such case exists.
