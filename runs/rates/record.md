# Rate runs at line rate

Written by `make rates` (tb/stress/rates_record.py) from the logs of `tb/run.sh rates` on commit `6cdc032`.
Each run offers 100,000 frames in total at line rate on all four ports, seed 1, with the trace on and the
SDRAM model connected. The rate of a port is taken between its first and last frame.

| Frames | Tables | Port | Offered (Mpps) | Achieved (Mpps) | Result | Wall time |
|---|---|---|---|---|---|---|
| 64 B | 2 | 0 | 1.4882 | 1.4881 | PASS | 320 s |
| 64 B | 2 | 1 | 1.4881 | 1.4881 | PASS | 320 s |
| 64 B | 2 | 2 | 1.4881 | 1.4881 | PASS | 320 s |
| 64 B | 2 | 3 | 1.4881 | 1.4881 | PASS | 320 s |
| 64 B | 2 | all | | 5.942 Mpps in total | | |
| 128 B | 2 | 0 | 0.8446 | 0.8446 | PASS | 512 s |
| 128 B | 2 | 1 | 0.8446 | 0.8446 | PASS | 512 s |
| 128 B | 2 | 2 | 0.8446 | 0.8446 | PASS | 512 s |
| 128 B | 2 | 3 | 0.8446 | 0.8446 | PASS | 512 s |
| 128 B | 2 | all | | 3.375 Mpps in total | | |
| 256 B | 4 | 0 | 0.4529 | 0.4529 | PASS | 960 s |
| 256 B | 4 | 1 | 0.4529 | 0.4529 | PASS | 960 s |
| 256 B | 4 | 2 | 0.4529 | 0.4529 | PASS | 960 s |
| 256 B | 4 | 3 | 0.4529 | 0.4529 | PASS | 960 s |
| 256 B | 4 | all | | 1.810 Mpps in total | | |

## Trace capture

Four ports of 64-byte frames at line rate, each partner sending PAUSE so that the TX FIFOs stay full.
The stored records and the offered frames are in build/tb/rates/trace.records and trace.frames.

```
trace: 8118 records stored, 0 lost, 0 gap records, 8000 frames offered
trace: SDRAM writes 153.2 MB/s over 1696.0 us, 8118 write bursts
PASS
```

The achieved total counts the time from the table setup to the end of the drain, so it lies a little below
the per-port figures. No frame was lost in a passing run, and every frame was checked byte for byte.
