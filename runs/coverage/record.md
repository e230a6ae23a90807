# Line coverage

## Release 3.0

`make coverage`, run by `make release` on a clean clone of commit `f6ca7fc`, release 3.0: 91 data files from tcam,
exact, core (the new case `staging` included), top (the mapped build's cases and the five release 2 and three release
3 cases on the ASIC build), cover, store, units and the trace replay with its board-level capture, every bench
passing. The line-rate cases of `tb/run.sh stress` ran and passed but add no data, because their build has no
coverage hook. The merged data cover 99.1% of the RTL's lines (3,552 of 3,584), every file at 93.9% or more. Every
file that release 3 changed is at 98.6% or more: `ofp_egress_lane` 99.5%, `ofp_retire` 99.1%, `ofp_trace_records`
98.9%, `ofp_tx_mac` 98.6%, and `ofp_chain`, `ofp_chain_writer`, `ofp_parser`, `ofp_pktbuf`, `ofp_board_top` and
`ofp_sdram_phy` 100%. `ofp_bidir_pad` is not simulated in Verilator, as the other ECP5 I/O cells are not.

The TX MAC's two exclusions in tb/cover/exclusions.txt named lines 79 to 97 and 262 in this run, one line above where
they stand since the frame count's declaration was added, so lines 98 and 263 (the last PAUSE byte item and the enum
default) are listed as not reached below, and lines 79 and 262 (the case statement and a blank line) were excluded in
their place, so the figure can only be lower for it. Commit `a598abe` moves the exclusions to 80 to 98 and 263, and
`make coverage` on commit `416ad32`, whose RTL is that of the release, then gave 99.2% (3,553 of 3,583 lines) with
`ofp_tx_mac` at 100% and every other file as below. The coverage script does
not check that an excluded line is one that the data miss. The report as written by `flow/coverage_report.py`:

| File | Lines hit | Lines | Coverage | Excluded |
|---|---|---|---|---|
| rtl/asic/ofp_clock_gate.sv | 2 | 2 | 100.0% |  |
| rtl/asic/ofp_sram_1r1w.sv | 7 | 7 | 100.0% |  |
| rtl/asic/ofp_tcam.sv | 34 | 34 | 100.0% |  |
| rtl/board/ofp_board_regs.sv | 67 | 67 | 100.0% |  |
| rtl/board/ofp_board_regs_clear.sv | 12 | 12 | 100.0% |  |
| rtl/board/ofp_board_regs_count.sv | 16 | 16 | 100.0% |  |
| rtl/board/ofp_board_top.sv | 22 | 22 | 100.0% |  |
| rtl/board/ofp_clock_monitor.sv | 16 | 16 | 100.0% |  |
| rtl/board/ofp_crc32.sv | 4 | 4 | 100.0% |  |
| rtl/board/ofp_host_bridge.sv | 16 | 16 | 100.0% |  |
| rtl/board/ofp_host_cdc.sv | 32 | 32 | 100.0% |  |
| rtl/board/ofp_host_master.sv | 39 | 39 | 100.0% |  |
| rtl/board/ofp_host_rx.sv | 105 | 107 | 98.1% |  |
| rtl/board/ofp_host_store.sv | 35 | 35 | 100.0% |  |
| rtl/board/ofp_host_tx.sv | 89 | 93 | 95.7% |  |
| rtl/board/ofp_host_usb.sv | 83 | 83 | 100.0% |  |
| rtl/board/ofp_inband_status.sv | 13 | 13 | 100.0% |  |
| rtl/board/ofp_mdio.sv | 39 | 39 | 100.0% |  |
| rtl/board/ofp_port.sv | 46 | 46 | 100.0% |  |
| rtl/board/ofp_reset_sync.sv | 2 | 2 | 100.0% |  |
| rtl/board/ofp_resets.sv | 22 | 22 | 100.0% |  |
| rtl/board/ofp_rx_fifo.sv | 116 | 119 | 97.5% |  |
| rtl/board/ofp_rx_mac.sv | 134 | 140 | 95.7% |  |
| rtl/board/ofp_sdram.sv | 154 | 156 | 98.7% |  |
| rtl/board/ofp_sdram_phy.sv | 8 | 8 | 100.0% |  |
| rtl/board/ofp_sync.sv | 9 | 9 | 100.0% |  |
| rtl/board/ofp_trace_store.sv | 227 | 227 | 100.0% |  |
| rtl/board/ofp_tx_fifo.sv | 54 | 54 | 100.0% |  |
| rtl/board/ofp_tx_mac.sv | 139 | 141 | 98.6% | 19 |
| rtl/core/ofp_chain.sv | 174 | 174 | 100.0% |  |
| rtl/core/ofp_chain_table.sv | 5 | 5 | 100.0% |  |
| rtl/core/ofp_chain_writer.sv | 262 | 262 | 100.0% |  |
| rtl/core/ofp_clock_div2.sv | 2 | 2 | 100.0% |  |
| rtl/core/ofp_core.sv | 49 | 51 | 96.1% |  |
| rtl/core/ofp_egress.sv | 46 | 49 | 93.9% |  |
| rtl/core/ofp_egress_lane.sv | 211 | 212 | 99.5% |  |
| rtl/core/ofp_ingress.sv | 136 | 136 | 100.0% |  |
| rtl/core/ofp_ingress_lane.sv | 59 | 59 | 100.0% |  |
| rtl/core/ofp_parser.sv | 161 | 161 | 100.0% |  |
| rtl/core/ofp_pktbuf.sv | 72 | 72 | 100.0% |  |
| rtl/core/ofp_queue.sv | 60 | 60 | 100.0% |  |
| rtl/core/ofp_retire.sv | 215 | 217 | 99.1% |  |
| rtl/core/ofp_stats.sv | 100 | 102 | 98.0% |  |
| rtl/core/ofp_trace.sv | 40 | 40 | 100.0% |  |
| rtl/core/ofp_trace_lanes.sv | 32 | 32 | 100.0% |  |
| rtl/core/ofp_trace_records.sv | 263 | 266 | 98.9% |  |
| rtl/ecp5/ofp_sram_1r1w.sv | 11 | 11 | 100.0% |  |
| rtl/ecp5/ofp_tcam.sv | 73 | 73 | 100.0% |  |
| rtl/ecp5/ofp_tcam_slice.sv | 39 | 39 | 100.0% |  |
| total | 3552 | 3584 | 99.1% | |

Not simulated in Verilator: rtl/board/ofp_bidir_pad.sv, rtl/board/ofp_clocks.sv, rtl/board/ofp_ddr_in.sv, rtl/board/ofp_ddr_out.sv

No line coverage points, as they hold no always or initial block: rtl/core/ofp_hash_pkg.sv, rtl/core/ofp_pkg.sv, rtl/ecp5/ofp_clock_gate.sv

rtl/board/ofp_host_rx.sv: 153-154
rtl/board/ofp_host_tx.sv: 193-194, 234-235
rtl/board/ofp_rx_fifo.sv: 285-287
rtl/board/ofp_rx_mac.sv: 132, 154-155, 244-246
rtl/board/ofp_sdram.sv: 302, 328
rtl/board/ofp_tx_mac.sv: 98, 263
rtl/core/ofp_core.sv: 124, 134
rtl/core/ofp_egress.sv: 233, 236-237
rtl/core/ofp_egress_lane.sv: 395
rtl/core/ofp_retire.sv: 205, 346
rtl/core/ofp_stats.sv: 114, 161
rtl/core/ofp_trace_records.sv: 592-593, 617
excluded rtl/board/ofp_tx_mac.sv 79-97: Verilator 5.046 records no hit on a case item that ends in return. Written as assignments, every item is hit by tb_tx_mac.sv, which checks each PAUSE byte.
excluded rtl/board/ofp_tx_mac.sv 262-262: The default of a seven-state enum in three bits, which no assignment reaches.

line coverage 99.1% against a target of 90%

## Release 2.0

`make coverage`, run by `make release` on a clean clone of commit `bad84da`, release 2.0, whose RTL is that of
`ab8a6d9`: 78 data files from tcam, exact, core (the new case `rule_counters` included), top (the mapped build's cases and the three release 2
cases on the ASIC build), cover, store, units and the trace replay with its board-level capture, every bench
passing. The line-rate cases of `tb/run.sh stress` ran and passed but add no data, because their build has no
coverage hook. The merged data cover 99.1% of the RTL's lines (3,525 of 3,558), every file at 92.5% or more. Every
file that release 2 changed is at 97.1% or more: `ofp_retire` 99.2%, `ofp_egress_lane` 99.4%, `ofp_trace_records`
98.9%, `ofp_stats` 97.1%, `ofp_chain_writer` 99.6%, and `ofp_chain`, both TCAM builds, `ofp_tcam_slice` and
`ofp_board_regs_count` 100%. The report as written by `flow/coverage_report.py`:

| File | Lines hit | Lines | Coverage | Excluded |
|---|---|---|---|---|
| rtl/asic/ofp_clock_gate.sv | 2 | 2 | 100.0% |  |
| rtl/asic/ofp_sram_1r1w.sv | 7 | 7 | 100.0% |  |
| rtl/asic/ofp_tcam.sv | 34 | 34 | 100.0% |  |
| rtl/board/ofp_board_regs.sv | 67 | 67 | 100.0% |  |
| rtl/board/ofp_board_regs_clear.sv | 12 | 12 | 100.0% |  |
| rtl/board/ofp_board_regs_count.sv | 16 | 16 | 100.0% |  |
| rtl/board/ofp_board_top.sv | 17 | 17 | 100.0% |  |
| rtl/board/ofp_clock_monitor.sv | 16 | 16 | 100.0% |  |
| rtl/board/ofp_crc32.sv | 4 | 4 | 100.0% |  |
| rtl/board/ofp_host_bridge.sv | 16 | 16 | 100.0% |  |
| rtl/board/ofp_host_cdc.sv | 32 | 32 | 100.0% |  |
| rtl/board/ofp_host_master.sv | 39 | 39 | 100.0% |  |
| rtl/board/ofp_host_rx.sv | 105 | 107 | 98.1% |  |
| rtl/board/ofp_host_store.sv | 35 | 35 | 100.0% |  |
| rtl/board/ofp_host_tx.sv | 86 | 93 | 92.5% |  |
| rtl/board/ofp_host_usb.sv | 83 | 83 | 100.0% |  |
| rtl/board/ofp_inband_status.sv | 13 | 13 | 100.0% |  |
| rtl/board/ofp_mdio.sv | 39 | 39 | 100.0% |  |
| rtl/board/ofp_port.sv | 46 | 46 | 100.0% |  |
| rtl/board/ofp_reset_sync.sv | 2 | 2 | 100.0% |  |
| rtl/board/ofp_resets.sv | 22 | 22 | 100.0% |  |
| rtl/board/ofp_rx_fifo.sv | 116 | 119 | 97.5% |  |
| rtl/board/ofp_rx_mac.sv | 134 | 140 | 95.7% |  |
| rtl/board/ofp_sdram.sv | 154 | 156 | 98.7% |  |
| rtl/board/ofp_sdram_phy.sv | 9 | 9 | 100.0% |  |
| rtl/board/ofp_sync.sv | 9 | 9 | 100.0% |  |
| rtl/board/ofp_trace_store.sv | 227 | 227 | 100.0% |  |
| rtl/board/ofp_tx_fifo.sv | 54 | 54 | 100.0% |  |
| rtl/board/ofp_tx_mac.sv | 136 | 136 | 100.0% | 20 |
| rtl/core/ofp_chain.sv | 174 | 174 | 100.0% |  |
| rtl/core/ofp_chain_table.sv | 5 | 5 | 100.0% |  |
| rtl/core/ofp_chain_writer.sv | 261 | 262 | 99.6% |  |
| rtl/core/ofp_clock_div2.sv | 2 | 2 | 100.0% |  |
| rtl/core/ofp_core.sv | 49 | 51 | 96.1% |  |
| rtl/core/ofp_egress.sv | 48 | 49 | 98.0% |  |
| rtl/core/ofp_egress_lane.sv | 162 | 163 | 99.4% |  |
| rtl/core/ofp_ingress.sv | 136 | 136 | 100.0% |  |
| rtl/core/ofp_ingress_lane.sv | 59 | 59 | 100.0% |  |
| rtl/core/ofp_parser.sv | 157 | 157 | 100.0% |  |
| rtl/core/ofp_pktbuf.sv | 72 | 72 | 100.0% |  |
| rtl/core/ofp_queue.sv | 60 | 60 | 100.0% |  |
| rtl/core/ofp_retire.sv | 253 | 255 | 99.2% |  |
| rtl/core/ofp_stats.sv | 99 | 102 | 97.1% |  |
| rtl/core/ofp_trace.sv | 40 | 40 | 100.0% |  |
| rtl/core/ofp_trace_lanes.sv | 32 | 32 | 100.0% |  |
| rtl/core/ofp_trace_records.sv | 261 | 264 | 98.9% |  |
| rtl/ecp5/ofp_sram_1r1w.sv | 11 | 11 | 100.0% |  |
| rtl/ecp5/ofp_tcam.sv | 73 | 73 | 100.0% |  |
| rtl/ecp5/ofp_tcam_slice.sv | 39 | 39 | 100.0% |  |
| total | 3525 | 3558 | 99.1% | |

Not simulated in Verilator: rtl/board/ofp_clocks.sv, rtl/board/ofp_ddr_in.sv, rtl/board/ofp_ddr_out.sv

No line coverage points, as they hold no always or initial block: rtl/core/ofp_hash_pkg.sv, rtl/core/ofp_pkg.sv, rtl/ecp5/ofp_clock_gate.sv

rtl/board/ofp_host_rx.sv: 153-154
rtl/board/ofp_host_tx.sv: 193-194, 217, 220-221, 234-235
rtl/board/ofp_rx_fifo.sv: 285-287
rtl/board/ofp_rx_mac.sv: 132, 154-155, 244-246
rtl/board/ofp_sdram.sv: 302, 328
rtl/core/ofp_chain_writer.sv: 234
rtl/core/ofp_core.sv: 124, 134
rtl/core/ofp_egress.sv: 234
rtl/core/ofp_egress_lane.sv: 316
rtl/core/ofp_retire.sv: 311, 442
rtl/core/ofp_stats.sv: 114, 121, 161
rtl/core/ofp_trace_records.sv: 580-581, 605
excluded rtl/board/ofp_tx_mac.sv 79-97: Verilator 5.046 records no hit on a case item that ends in return. Written as assignments, every item is hit by tb_tx_mac.sv, which checks each PAUSE byte.
excluded rtl/board/ofp_tx_mac.sv 262-262: The default of a seven-state enum in three bits, which no assignment reaches.

line coverage 99.1% against a target of 90%

## Release 1.1

`make coverage` on a clean clone of commit `aab8429`, the RTL of release 1.1: 59 data files from tcam, exact, core,
top (39 runs), cover, store, units (the RX FIFO bench included) and the trace replay with its board-level capture,
which runs the line-rate testbench's trace case, every bench passing. The line-rate cases of `tb/run.sh stress` ran
and passed but add no data, because their build has no coverage hook. The data files were merged with
`verilator_coverage`: 99.0% of the RTL's lines (3,490 of 3,526), every file at 92.5% or more. The run took 38
minutes beside the release's four seeds.

| File | Lines hit | Lines | Coverage | Excluded |
|---|---|---|---|---|
| rtl/asic/ofp_clock_gate.sv | 2 | 2 | 100.0% |  |
| rtl/asic/ofp_sram_1r1w.sv | 7 | 7 | 100.0% |  |
| rtl/asic/ofp_tcam.sv | 34 | 34 | 100.0% |  |
| rtl/board/ofp_board_regs.sv | 67 | 67 | 100.0% |  |
| rtl/board/ofp_board_regs_clear.sv | 12 | 12 | 100.0% |  |
| rtl/board/ofp_board_regs_count.sv | 14 | 14 | 100.0% |  |
| rtl/board/ofp_board_top.sv | 17 | 17 | 100.0% |  |
| rtl/board/ofp_clock_monitor.sv | 16 | 16 | 100.0% |  |
| rtl/board/ofp_crc32.sv | 4 | 4 | 100.0% |  |
| rtl/board/ofp_host_bridge.sv | 16 | 16 | 100.0% |  |
| rtl/board/ofp_host_cdc.sv | 32 | 32 | 100.0% |  |
| rtl/board/ofp_host_master.sv | 39 | 39 | 100.0% |  |
| rtl/board/ofp_host_rx.sv | 105 | 107 | 98.1% |  |
| rtl/board/ofp_host_store.sv | 35 | 35 | 100.0% |  |
| rtl/board/ofp_host_tx.sv | 86 | 93 | 92.5% |  |
| rtl/board/ofp_host_usb.sv | 83 | 83 | 100.0% |  |
| rtl/board/ofp_inband_status.sv | 13 | 13 | 100.0% |  |
| rtl/board/ofp_mdio.sv | 39 | 39 | 100.0% |  |
| rtl/board/ofp_port.sv | 46 | 46 | 100.0% |  |
| rtl/board/ofp_reset_sync.sv | 2 | 2 | 100.0% |  |
| rtl/board/ofp_resets.sv | 22 | 22 | 100.0% |  |
| rtl/board/ofp_rx_fifo.sv | 116 | 119 | 97.5% |  |
| rtl/board/ofp_rx_mac.sv | 134 | 140 | 95.7% |  |
| rtl/board/ofp_sdram.sv | 154 | 156 | 98.7% |  |
| rtl/board/ofp_sdram_phy.sv | 9 | 9 | 100.0% |  |
| rtl/board/ofp_sync.sv | 9 | 9 | 100.0% |  |
| rtl/board/ofp_trace_store.sv | 227 | 227 | 100.0% |  |
| rtl/board/ofp_tx_fifo.sv | 54 | 54 | 100.0% |  |
| rtl/board/ofp_tx_mac.sv | 136 | 136 | 100.0% | 20 |
| rtl/core/ofp_chain.sv | 174 | 174 | 100.0% |  |
| rtl/core/ofp_chain_table.sv | 5 | 5 | 100.0% |  |
| rtl/core/ofp_chain_writer.sv | 260 | 262 | 99.2% |  |
| rtl/core/ofp_clock_div2.sv | 2 | 2 | 100.0% |  |
| rtl/core/ofp_core.sv | 49 | 51 | 96.1% |  |
| rtl/core/ofp_egress.sv | 46 | 49 | 93.9% |  |
| rtl/core/ofp_egress_lane.sv | 149 | 150 | 99.3% |  |
| rtl/core/ofp_ingress.sv | 136 | 136 | 100.0% |  |
| rtl/core/ofp_ingress_lane.sv | 59 | 59 | 100.0% |  |
| rtl/core/ofp_parser.sv | 157 | 157 | 100.0% |  |
| rtl/core/ofp_pktbuf.sv | 72 | 72 | 100.0% |  |
| rtl/core/ofp_queue.sv | 60 | 60 | 100.0% |  |
| rtl/core/ofp_retire.sv | 243 | 246 | 98.8% |  |
| rtl/core/ofp_stats.sv | 96 | 98 | 98.0% |  |
| rtl/core/ofp_trace.sv | 40 | 40 | 100.0% |  |
| rtl/core/ofp_trace_lanes.sv | 32 | 32 | 100.0% |  |
| rtl/core/ofp_trace_records.sv | 257 | 260 | 98.8% |  |
| rtl/ecp5/ofp_sram_1r1w.sv | 11 | 11 | 100.0% |  |
| rtl/ecp5/ofp_tcam.sv | 73 | 73 | 100.0% |  |
| rtl/ecp5/ofp_tcam_slice.sv | 39 | 39 | 100.0% |  |
| total | 3490 | 3526 | 99.0% | |

Lines not reached, and why:

| File | Lines | What they handle |
|---|---|---|
| rtl/board/ofp_rx_fifo.sv | 285-287 | the output buffer holding two words while one leaves and one arrives |
| rtl/board/ofp_rx_mac.sv | 132, 154-155 | RX_ER on the first byte of a frame and the skip to its end |
| rtl/board/ofp_rx_mac.sv | 244-246 | state machine `default`, unreachable |
| rtl/board/ofp_host_rx.sv | 153-154 | an inbound message cut by a USB reset in the deframer's own clock |
| rtl/board/ofp_host_tx.sv | 193-194, 217, 220-221 | a packet-in message finished with zero bytes and a wrong CRC after a core reset |
| rtl/board/ofp_host_tx.sv | 234-235 | state machine `default`, unreachable |
| rtl/board/ofp_sdram.sv | 302, 328 | `default` branches of the action and state cases, unreachable |
| rtl/core | as below | the same lines and reasons as the run of `0e97808` |

The RX FIFO's XOFF and full-FIFO lines and the port's PAUSE timer load, which release 1.0 did not reach, are now
reached by the RX FIFO bench and the board-level capture. The two exclusions of `ofp_tx_mac.sv` have their reasons in
tb/cover/exclusions.txt.

## Release 1.0

`make coverage` on a clean clone of commit `2aa5dda`, whose RTL is that of release 1.0 (`4cc1902`): 56 data files from
tcam, exact, core (nine cases), top (38 runs), cover, store, units and the core-level replay, every bench passing,
merged with `verilator_coverage`. 98.8% of the RTL's lines (3,471 of 3,514), every file at 91.9% or more.

| File | Lines hit | Lines | Coverage | Excluded |
|---|---|---|---|---|
| rtl/asic/ofp_clock_gate.sv | 2 | 2 | 100.0% |  |
| rtl/asic/ofp_sram_1r1w.sv | 7 | 7 | 100.0% |  |
| rtl/asic/ofp_tcam.sv | 34 | 34 | 100.0% |  |
| rtl/board/ofp_board_regs.sv | 67 | 67 | 100.0% |  |
| rtl/board/ofp_board_regs_clear.sv | 12 | 12 | 100.0% |  |
| rtl/board/ofp_board_regs_count.sv | 12 | 12 | 100.0% |  |
| rtl/board/ofp_board_top.sv | 17 | 17 | 100.0% |  |
| rtl/board/ofp_clock_monitor.sv | 16 | 16 | 100.0% |  |
| rtl/board/ofp_crc32.sv | 4 | 4 | 100.0% |  |
| rtl/board/ofp_host_bridge.sv | 16 | 16 | 100.0% |  |
| rtl/board/ofp_host_cdc.sv | 32 | 32 | 100.0% |  |
| rtl/board/ofp_host_master.sv | 39 | 39 | 100.0% |  |
| rtl/board/ofp_host_rx.sv | 105 | 107 | 98.1% |  |
| rtl/board/ofp_host_store.sv | 35 | 35 | 100.0% |  |
| rtl/board/ofp_host_tx.sv | 86 | 93 | 92.5% |  |
| rtl/board/ofp_host_usb.sv | 83 | 83 | 100.0% |  |
| rtl/board/ofp_inband_status.sv | 13 | 13 | 100.0% |  |
| rtl/board/ofp_mdio.sv | 39 | 39 | 100.0% |  |
| rtl/board/ofp_port.sv | 45 | 46 | 97.8% |  |
| rtl/board/ofp_reset_sync.sv | 2 | 2 | 100.0% |  |
| rtl/board/ofp_resets.sv | 22 | 22 | 100.0% |  |
| rtl/board/ofp_rx_fifo.sv | 102 | 111 | 91.9% |  |
| rtl/board/ofp_rx_mac.sv | 134 | 140 | 95.7% |  |
| rtl/board/ofp_sdram.sv | 152 | 154 | 98.7% |  |
| rtl/board/ofp_sdram_phy.sv | 9 | 9 | 100.0% |  |
| rtl/board/ofp_sync.sv | 9 | 9 | 100.0% |  |
| rtl/board/ofp_trace_store.sv | 227 | 227 | 100.0% |  |
| rtl/board/ofp_tx_fifo.sv | 54 | 54 | 100.0% |  |
| rtl/board/ofp_tx_mac.sv | 136 | 136 | 100.0% | 20 |
| rtl/core/ofp_chain.sv | 174 | 174 | 100.0% |  |
| rtl/core/ofp_chain_table.sv | 5 | 5 | 100.0% |  |
| rtl/core/ofp_chain_writer.sv | 260 | 262 | 99.2% |  |
| rtl/core/ofp_clock_div2.sv | 2 | 2 | 100.0% |  |
| rtl/core/ofp_core.sv | 49 | 51 | 96.1% |  |
| rtl/core/ofp_egress.sv | 46 | 49 | 93.9% |  |
| rtl/core/ofp_egress_lane.sv | 149 | 150 | 99.3% |  |
| rtl/core/ofp_ingress.sv | 136 | 136 | 100.0% |  |
| rtl/core/ofp_ingress_lane.sv | 59 | 59 | 100.0% |  |
| rtl/core/ofp_parser.sv | 157 | 157 | 100.0% |  |
| rtl/core/ofp_pktbuf.sv | 72 | 72 | 100.0% |  |
| rtl/core/ofp_queue.sv | 60 | 60 | 100.0% |  |
| rtl/core/ofp_retire.sv | 243 | 246 | 98.8% |  |
| rtl/core/ofp_stats.sv | 96 | 98 | 98.0% |  |
| rtl/core/ofp_trace.sv | 40 | 40 | 100.0% |  |
| rtl/core/ofp_trace_lanes.sv | 32 | 32 | 100.0% |  |
| rtl/core/ofp_trace_records.sv | 257 | 260 | 98.8% |  |
| rtl/ecp5/ofp_sram_1r1w.sv | 11 | 11 | 100.0% |  |
| rtl/ecp5/ofp_tcam.sv | 73 | 73 | 100.0% |  |
| rtl/ecp5/ofp_tcam_slice.sv | 39 | 39 | 100.0% |  |
| total | 3471 | 3514 | 98.8% | |

Lines not reached, and why:

| File | Lines | What they handle |
|---|---|---|
| rtl/board/ofp_rx_fifo.sv | 162, 173-177 | XOFF and the drop of a frame into a full FIFO. The line-rate testbench (`tb/run.sh stress`, case `pause_headroom`) aims at them, but its build has no coverage hook, so nothing it reaches is counted |
| rtl/board/ofp_port.sv | 135 | the partner's PAUSE timer load, the same |
| rtl/board/ofp_rx_mac.sv | 132, 154-155 | RX_ER on the first byte of a frame and the skip to its end |
| rtl/board/ofp_rx_mac.sv | 244-246 | state machine `default`, unreachable |
| rtl/board/ofp_rx_fifo.sv | 263-265 | the output buffer holding two words while one leaves and one arrives |
| rtl/board/ofp_host_rx.sv | 153-154 | an inbound message cut by a USB reset in the deframer's own clock |
| rtl/board/ofp_host_tx.sv | 193-194, 217, 220-221 | a packet-in message finished with zero bytes and a wrong CRC after a core reset |
| rtl/board/ofp_host_tx.sv | 234-235 | state machine `default`, unreachable |
| rtl/board/ofp_sdram.sv | 300, 326 | `default` branches of the action and state cases, unreachable (290 and 316 below) |
| rtl/core | as below | the same lines and reasons as the run of `0e97808` |

The two exclusions of `ofp_tx_mac.sv` are those of tb/cover/exclusions.txt, with their reasons below.

## Earlier run

`make coverage` (flow/coverage.sh) on commit `0e97808`, with Verilator 5.046 and `--coverage-line`. The benches were
`tb/run.sh tcam`, `exact`, `core` (the six CI cases, not the listed miss `drain_cycle`), `top` (23 cases, their
trace checks and the four-state run, which adds no data), `cover`, `store`, `units` and `replay` (core-level capture
and replay on both builds, and the board-level capture of `tb/stress`). 52 data files were merged, and the benches
reported 65 checks passed and none failed.

```
| total | 3474 | 3507 | 99.1% | |
line coverage 99.1% against a target of 90%
PASS coverage
```

## Cause and fix

The first run, on commit `88632e2` before any bench of our own, gave 91.7% in total, but nine files were below 90%.
The board testbench reaches the core through its register backdoor, so the host bridge, the board registers and the
MDIO master were barely touched, and it never made the TX MAC send PAUSE, pad or discard. The host bridge unit test
that landed later covers the bridge. We wrote three unit benches in `tb/cover` from the interface notes and the
clause 22 and PAUSE frame formats: `tb_tx_mac.sv`, `tb_mdio.sv` and `tb_board_regs.sv`. Each was run once against
copies of its RTL with planted faults and caught every fault but one (dropping `!rst_core` from the board registers'
request decode, which the answer register's own reset makes equivalent).

Two ranges of `ofp_tx_mac.sv` are excluded in `tb/cover/exclusions.txt`. Verilator 5.046 records no hit on a case
item that ends in `return`. With the returns of the PAUSE byte function written as assignments in a scratch copy,
every item was hit by `tb_tx_mac.sv`, seven times each. The other range is the `default` of a seven-state enum.

| File | Before (`88632e2`) | After (`0e97808`) |
|---|---|---|
| rtl/board/ofp_board_regs.sv | 70.1% | 100.0% |
| rtl/board/ofp_host_master.sv | 38.5% | 100.0% |
| rtl/board/ofp_host_rx.sv | 20.6% | 98.1% |
| rtl/board/ofp_host_tx.sv | 81.7% | 97.8% |
| rtl/board/ofp_host_usb.sv | 88.6% | 100.0% |
| rtl/board/ofp_mdio.sv | 38.5% | 100.0% |
| rtl/board/ofp_rx_fifo.sv | 89.7% | 95.5% |
| rtl/board/ofp_trace_store.sv | 89.4% | 100.0% |
| rtl/board/ofp_tx_mac.sv | 75.8% | 100.0% (20 lines excluded) |
| total | 91.7% | 99.1% |

## Figures per file

| File | Lines hit | Lines | Coverage | Excluded |
|---|---|---|---|---|
| rtl/asic/ofp_clock_gate.sv | 2 | 2 | 100.0% |  |
| rtl/asic/ofp_sram_1r1w.sv | 7 | 7 | 100.0% |  |
| rtl/asic/ofp_tcam.sv | 34 | 34 | 100.0% |  |
| rtl/board/ofp_board_regs.sv | 67 | 67 | 100.0% |  |
| rtl/board/ofp_board_regs_clear.sv | 12 | 12 | 100.0% |  |
| rtl/board/ofp_board_regs_count.sv | 12 | 12 | 100.0% |  |
| rtl/board/ofp_board_top.sv | 17 | 17 | 100.0% |  |
| rtl/board/ofp_clock_monitor.sv | 16 | 16 | 100.0% |  |
| rtl/board/ofp_crc32.sv | 4 | 4 | 100.0% |  |
| rtl/board/ofp_host_bridge.sv | 16 | 16 | 100.0% |  |
| rtl/board/ofp_host_cdc.sv | 32 | 32 | 100.0% |  |
| rtl/board/ofp_host_master.sv | 39 | 39 | 100.0% |  |
| rtl/board/ofp_host_rx.sv | 105 | 107 | 98.1% |  |
| rtl/board/ofp_host_store.sv | 35 | 35 | 100.0% |  |
| rtl/board/ofp_host_tx.sv | 91 | 93 | 97.8% |  |
| rtl/board/ofp_host_usb.sv | 82 | 82 | 100.0% |  |
| rtl/board/ofp_inband_status.sv | 13 | 13 | 100.0% |  |
| rtl/board/ofp_mdio.sv | 39 | 39 | 100.0% |  |
| rtl/board/ofp_port.sv | 44 | 44 | 100.0% |  |
| rtl/board/ofp_reset_sync.sv | 2 | 2 | 100.0% |  |
| rtl/board/ofp_resets.sv | 23 | 23 | 100.0% |  |
| rtl/board/ofp_rx_fifo.sv | 107 | 112 | 95.5% |  |
| rtl/board/ofp_rx_mac.sv | 132 | 138 | 95.7% |  |
| rtl/board/ofp_sdram.sv | 148 | 150 | 98.7% |  |
| rtl/board/ofp_sdram_phy.sv | 9 | 9 | 100.0% |  |
| rtl/board/ofp_sync.sv | 9 | 9 | 100.0% |  |
| rtl/board/ofp_trace_store.sv | 227 | 227 | 100.0% |  |
| rtl/board/ofp_tx_fifo.sv | 54 | 54 | 100.0% |  |
| rtl/board/ofp_tx_mac.sv | 136 | 136 | 100.0% | 20 |
| rtl/core/ofp_chain.sv | 174 | 174 | 100.0% |  |
| rtl/core/ofp_chain_table.sv | 5 | 5 | 100.0% |  |
| rtl/core/ofp_chain_writer.sv | 260 | 262 | 99.2% |  |
| rtl/core/ofp_clock_div2.sv | 2 | 2 | 100.0% |  |
| rtl/core/ofp_core.sv | 49 | 51 | 96.1% |  |
| rtl/core/ofp_egress.sv | 46 | 49 | 93.9% |  |
| rtl/core/ofp_egress_lane.sv | 149 | 150 | 99.3% |  |
| rtl/core/ofp_ingress.sv | 136 | 136 | 100.0% |  |
| rtl/core/ofp_ingress_lane.sv | 59 | 59 | 100.0% |  |
| rtl/core/ofp_parser.sv | 157 | 157 | 100.0% |  |
| rtl/core/ofp_pktbuf.sv | 72 | 72 | 100.0% |  |
| rtl/core/ofp_queue.sv | 60 | 60 | 100.0% |  |
| rtl/core/ofp_retire.sv | 243 | 246 | 98.8% |  |
| rtl/core/ofp_stats.sv | 96 | 98 | 98.0% |  |
| rtl/core/ofp_trace.sv | 40 | 40 | 100.0% |  |
| rtl/core/ofp_trace_lanes.sv | 32 | 32 | 100.0% |  |
| rtl/core/ofp_trace_records.sv | 257 | 260 | 98.8% |  |
| rtl/ecp5/ofp_sram_1r1w.sv | 11 | 11 | 100.0% |  |
| rtl/ecp5/ofp_tcam.sv | 73 | 73 | 100.0% |  |
| rtl/ecp5/ofp_tcam_slice.sv | 39 | 39 | 100.0% |  |
| total | 3474 | 3507 | 99.1% | |
`ofp_clocks.sv`, `ofp_ddr_in.sv` and `ofp_ddr_out.sv` are not simulated in Verilator, because every bench uses their
models in `rtl/board/sim`. The packages and `rtl/ecp5/ofp_clock_gate.sv` hold no `always` or `initial` block and
have no line points.

## Lines not reached

| File | Lines | What they handle |
|---|---|---|
| rtl/board/ofp_host_rx.sv | 153-154 | the first byte of a new USB session while a message is in progress |
| rtl/board/ofp_host_tx.sv | 193-194 | a core reset while a packet-in frame leaves over USB |
| rtl/board/ofp_rx_fifo.sv | 158-159 | a frame end while the FIFO is dropping a frame for lack of room |
| rtl/board/ofp_rx_fifo.sv | 262-264 | a pop and a landing read with two words in the output stage |
| rtl/board/ofp_rx_mac.sv | 129, 151-152 | RX_ER on the first byte of a frame, and the SKIP state it leads to |
| rtl/board/ofp_rx_mac.sv | 241-243 | state machine `default`, unreachable |
| rtl/board/ofp_sdram.sv | 290, 316 | `default` branches of the action and state cases, unreachable |
| rtl/core/ofp_chain_writer.sv | 234 | a write to a staging word that has no field |
| rtl/core/ofp_chain_writer.sv | 302 | a rule write with an index of 64 or more |
| rtl/core/ofp_core.sv | 124, 134 | a read of CONTROL, and an unmapped address in the core's own block |
| rtl/core/ofp_egress.sv | 234, 237-238 | a write to a read-only egress register, and an unmapped egress address |
| rtl/core/ofp_egress_lane.sv | 287 | state machine `default`, unreachable |
| rtl/core/ofp_retire.sv | 202 | set-field of the VLAN PCP on a pushed tag |
| rtl/core/ofp_retire.sv | 296, 424 | state machine `default` branches, unreachable |
| rtl/core/ofp_stats.sv | 109, 156 | a read of COUNT_SELECT, and line 156, whose missing case we did not work out |
| rtl/core/ofp_trace_records.sv | 572-573, 597 | a gap record after records were lost to a full record FIFO |

## Not run

- `tb/stress` on its own (`tb/run.sh stress`, eight cases) was left out for its length. Only its trace capture,
  which `tb/replay/run.sh` runs, is in the figures.
- `drain_cycle` of the core testbench is a listed miss and is not in the figures.
- Every bench ran on seed 1 at CI length. No `--long` run was measured.
