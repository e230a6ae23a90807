# Netlist smoke test

`make netlist-smoke` synthesizes `ofp_board_top` with `synth_ecp5 -nowidelut`, keeps the core as its own module,
writes the netlist as Verilog and runs `tb_basic` through `tb/top/tb_top.sv` on it with the register backdoor. The run
recorded here is commit `644cb0a` of the netlist branch, whose RTL is that of `b9efa56` (the RX FIFO's whole-frame
read, RX_LINK_DROPS and resets from configuration included). It passes.

Release 3.0: `make netlist-smoke`, run by `make release` on a clean clone of `f6ca7fc`, passes on the netlist of the
release 3 RTL (set-field by type, the DQ pads as instantiated bidirectional buffers with the project's own
`TRELLIS_IO` model, the board's register stage), with no PAUSE frame from the board:

```
seed 1: latest COMMIT write issued 20 ns after its record's time
seed 1: 353 register accesses, 0 PAUSE frames from the board, frames sent 100 100 100 100
PASS netlist smoke tb_basic seed 1
```

Release 2.0: `make netlist-smoke`, run by `make release` on a clean clone of `bad84da` (the RTL of `ab8a6d9`), passes on the netlist of the
release 2 RTL (the TOS edit, 72 rules, the split rule counters), with no PAUSE frame from the board:

```
seed 1: latest COMMIT write issued 20 ns after its record's time
seed 1: 313 register accesses, 0 PAUSE frames from the board, frames sent 100 100 100 100
PASS top tests/cases/tb_basic.case seed 1
PASS netlist smoke tb_basic seed 1
```

```
300 frames checked against 353 expected records
32 counter records checked
seed 1: 313 register accesses, 8 PAUSE frames from the board, frames sent 100 100 100 100
PASS top tests/cases/tb_basic.case seed 1
PASS netlist smoke tb_basic seed 1
- Verilator: $finish at 512us; walltime 56.301 s; speed 9.092 us/s
```

## Cause

The earlier runs built and ran, the links came up and every register access was answered, but no received frame
reached the core. We synthesized one `ofp_port` alone with the same options and sent it three frames on the RGMII
pins, in the RTL and in the netlist. Both counted three good frames, and the RX FIFO's pointers, crossing copy and
whole-frame pointer agreed, but every word that the netlist's FIFO handed to the lane was zero. The RX FIFO's four
EBRs read nothing.

Yosys 0.69 ships DP16KD in `cells_sim.v` only as a module marked `(* blackbox *)`, with ports and parameters and no
behaviour. Verilator accepts it and leaves DOA and DOB at zero, and the primitive check of `tb/netlist/run.sh` looked
only for a module of that name, so it passed. Every one of the 161 EBRs of the board read zero. No RTL or synthesis
fault was found.

## Fix

- `tb/models/ecp5_dp16kd.sv` models DP16KD in the modes that the netlist uses: 9 and 18-bit true dual port
  (READBEFOREWRITE, byte enables on AD[1:0] at 18 bits) and the 36-bit pseudo dual port (byte enables on ADA[3:0],
  read on DOA and DOB), with INITVAL loaded and no output register. It stops the run on any other width or
  register mode. It is read ahead of `cells_sim.v`, so Verilator reports MODDUP and keeps it.
- The primitive check fails on a cell type whose only model is a blackbox.
- The testbench is built with `NETLIST` defined, which leaves out the watches on `host.usb.busy_reset` and
  `rst_sdram`. Neither net exists in the netlist. The SDRAM model then sees the pins from power-up.
- `clk_sdram_capture`, which the testbench now forces, joins the clock nets that `clock_nets.py` renames.

We checked the model against the RTL on a small memory design (512 x 36 pseudo dual port, 1,024 x 18 and
2,048 x 9 with a read-write port and a read port, 24 addresses so that reads and writes collide often). The RTL and
the synthesized netlist gave the same outputs on all 20,000 random cycles. With Yosys's blackbox in place of the
model, 19,964 of the 20,000 cycles differ. The primitive check was seen to fail on a netlist when
`ecp5_dp16kd.sv` was left out of the model list (`only a blackbox of DP16KD`). Neither the small design nor the
one-port comparison is committed.

## Results

| Run | Before | After |
|---|---|---|
| `tb_basic`, backdoor, seed 1 | time-out after 20,000 us, no frame forwarded | PASS at 512 us, 300 frames and 32 counter records checked |
| `tb_basic` through the USB pins, seed 1 | no frame forwarded, every counter zero | PASS at 1 ms, 277 frames, 32 counter records and the board registers checked, 609 trace records written to the SDRAM and read out whole |
| Synthesis of the board | 22 minutes | 7 minutes |
| Verilator build, 4 jobs | 22 minutes | 22 minutes (1,340 s) |
| Simulation speed | 17 us/s | 9 us/s |

The run prints 110 warnings of frames sent late on ports 2 and 3 and eight PAUSE frames from the board. The RTL run
of `tb_basic` with the backdoor on the same RTL prints the same 110 late case lines and eight PAUSE frames, so they
come from the case, not from the netlist. The USB pin run used the same build, started by hand without `+backdoor`
(156 s of wall time). It reports 9 link trace records where an RTL run of the same case on another branch reported
10, which we have not compared further.

## Not run

- Other seeds and every other case. The USB pin run is not a make target.
- Cases that expect the first access after a USB reset cannot pass on the netlist, because the trigger is left out.
- The flattened netlist of `make synth` is not the one simulated, because the core keeps its own module here.
- The DP16KD model does not model the output registers, a reset that is not tied low, or what the EBR returns
  when both ports meet on one address at the same edge. The netlist uses none of the first two.
