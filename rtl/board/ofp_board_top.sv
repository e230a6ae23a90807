// Board top level: clocks, resets, the four RGMII ports and the core, with every pin of the board.
module ofp_board_top
  import ofp_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 2**19     // 10.5 ms at 50 MHz
) (
  input  logic        clk_25m,
  input  logic        btn_reset_n,
  output logic [7:0]  led,

  // RGMII PHYS
  input  logic        phy0_rxc,
  input  logic        phy0_rx_ctl,
  input  logic [3:0]  phy0_rxd,
  output logic        phy0_txc,
  output logic        phy0_tx_ctl,
  output logic [3:0]  phy0_txd,
  output logic        phy0_mdc,
  inout  wire         phy0_mdio,
  output logic        phy0_reset_n,

  input  logic        phy1_rxc,
  input  logic        phy1_rx_ctl,
  input  logic [3:0]  phy1_rxd,
  output logic        phy1_txc,
  output logic        phy1_tx_ctl,
  output logic [3:0]  phy1_txd,
  output logic        phy1_mdc,
  inout  wire         phy1_mdio,
  output logic        phy1_reset_n,

  input  logic        phy2_rxc,
  input  logic        phy2_rx_ctl,
  input  logic [3:0]  phy2_rxd,
  output logic        phy2_txc,
  output logic        phy2_tx_ctl,
  output logic [3:0]  phy2_txd,
  output logic        phy2_mdc,
  inout  wire         phy2_mdio,
  output logic        phy2_reset_n,

  input  logic        phy3_rxc,
  input  logic        phy3_rx_ctl,
  input  logic [3:0]  phy3_rxd,
  output logic        phy3_txc,
  output logic        phy3_tx_ctl,
  output logic [3:0]  phy3_txd,
  output logic        phy3_mdc,
  inout  wire         phy3_mdio,
  output logic        phy3_reset_n,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm,

  // USB FIFO BRIDGE
  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // CLOCKS
  logic clk_core, clk_tx, clk_tx90, pll0_locked;
  logic clk_sdram, pll1_locked;
  /* verilator lint_off UNUSEDSIGNAL */
  logic clk_sdram_capture;
  /* verilator lint_on UNUSEDSIGNAL */
  logic clk_usb;

  ofp_clocks clocks (
    .clk_25m, .clk_core, .clk_tx, .clk_tx90, .pll0_locked, .clk_sdram, .clk_sdram_capture, .pll1_locked);

  assign clk_usb = usb_clkout;

  // RESETS
  logic sys_core, sys_tx, rst_core, rst_tx;
  /* verilator lint_off UNUSEDSIGNAL */
  logic sys_sdram, rst_sdram, rst_usb;
  /* verilator lint_on UNUSEDSIGNAL */
  logic soft_reset_req;

  ofp_resets resets (
    .clk_25m, .btn_reset_n, .clk_core, .pll0_locked, .soft_reset_req, .clk_tx, .clk_sdram, .pll1_locked,
    .clk_usb, .sys_core, .sys_tx, .rst_core, .rst_tx, .sys_sdram, .rst_sdram, .rst_usb);

  // PORTS
  logic [NUM_PORTS-1:0]       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [NUM_PORTS-1:0][3:0]  rgmii_rxd, rgmii_txd;

  assign rgmii_rxc    = {phy3_rxc, phy2_rxc, phy1_rxc, phy0_rxc};
  assign rgmii_rx_ctl = {phy3_rx_ctl, phy2_rx_ctl, phy1_rx_ctl, phy0_rx_ctl};
  assign rgmii_rxd    = {phy3_rxd, phy2_rxd, phy1_rxd, phy0_rxd};
  assign {phy3_txc, phy2_txc, phy1_txc, phy0_txc} = rgmii_txc;
  assign {phy3_tx_ctl, phy2_tx_ctl, phy1_tx_ctl, phy0_tx_ctl} = rgmii_tx_ctl;
  assign {phy3_txd, phy2_txd, phy1_txd, phy0_txd} = rgmii_txd;

  logic [NUM_PORTS-1:0]        rx_valid, rx_ready, rx_last;
  logic [NUM_PORTS-1:0][31:0]  rx_data;
  logic [NUM_PORTS-1:0][1:0]   rx_bytes;
  logic [NUM_PORTS-1:0]        tx_valid, tx_ready, tx_last;
  logic [NUM_PORTS-1:0][31:0]  tx_data;
  logic [NUM_PORTS-1:0][1:0]   tx_bytes;
  logic [NUM_PORTS-1:0][10:0]  tx_space;
  logic [NUM_PORTS-1:0]        link_up, pause_rx, pause_tx;
  logic [NUM_PORTS-1:0][10:0][31:0] port_count_gray;
  logic [NUM_PORTS-1:0]        rx_counts_ready, tx_counts_ready;
  logic [NUM_PORTS-1:0][3:0]   inband_status;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : port
    ofp_port #(.STATION({40'h02_00_00_00_00, 8'(p)})) bridge (
      .clk_core, .sys_core, .rst_core, .clk_tx, .clk_tx90, .sys_tx_in(sys_tx), .rst_tx_in(rst_tx),
      .rgmii_rxc(rgmii_rxc[p]), .rgmii_rx_ctl(rgmii_rx_ctl[p]), .rgmii_rxd(rgmii_rxd[p]),
      .rgmii_txc(rgmii_txc[p]), .rgmii_tx_ctl(rgmii_tx_ctl[p]), .rgmii_txd(rgmii_txd[p]),
      .rx_valid(rx_valid[p]), .rx_ready(rx_ready[p]), .rx_data(rx_data[p]), .rx_last(rx_last[p]),
      .rx_bytes(rx_bytes[p]),
      .tx_valid(tx_valid[p]), .tx_ready(tx_ready[p]), .tx_data(tx_data[p]), .tx_last(tx_last[p]),
      .tx_bytes(tx_bytes[p]), .tx_space(tx_space[p]),
      .link_up(link_up[p]), .pause_rx(pause_rx[p]), .pause_tx(pause_tx[p]),
      .count_gray(port_count_gray[p]), .rx_counts_ready(rx_counts_ready[p]),
      .tx_counts_ready(tx_counts_ready[p]), .inband_status(inband_status[p]));
  end

  // PHY MANAGEMENT
  // The PHYs are held in reset after a board reset for PHY_RESET_CYCLES. The
  // flop starts in reset from configuration, before the PLL runs.
  logic [$clog2(PHY_RESET_CYCLES+1)-1:0] phy_reset_count;
  /* verilator lint_off PROCASSINIT */
  logic phy_reset_n = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core)
    if (sys_core) begin
      phy_reset_count <= '0;
      phy_reset_n <= 1'b0;
    end else if (phy_reset_count != PHY_RESET_CYCLES[$bits(phy_reset_count)-1:0]) begin
      phy_reset_count <= phy_reset_count + 1'b1;
    end else begin
      phy_reset_n <= 1'b1;
    end

  assign {phy3_reset_n, phy2_reset_n, phy1_reset_n, phy0_reset_n} = {4{phy_reset_n}};

  // MDIO, one master for the four buses, open drain on the board's pull-ups
  logic        mdio_start, mdio_write, mdio_busy, mdio_no_answer;
  logic [1:0]  mdio_port;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_wdata, mdio_rdata;
  logic [3:0]  mdio_low;

  ofp_mdio mdio (
    .clk(clk_core), .rst(sys_core), .start(mdio_start), .write(mdio_write), .port(mdio_port), .phy(mdio_phy),
    .register(mdio_register), .wdata(mdio_wdata), .busy(mdio_busy), .rdata(mdio_rdata),
    .no_answer(mdio_no_answer), .mdc({phy3_mdc, phy2_mdc, phy1_mdc, phy0_mdc}), .mdio_low,
    .mdio_in({phy3_mdio, phy2_mdio, phy1_mdio, phy0_mdio}));

  assign phy0_mdio = mdio_low[0] ? 1'b0 : 1'bz;
  assign phy1_mdio = mdio_low[1] ? 1'b0 : 1'bz;
  assign phy2_mdio = mdio_low[2] ? 1'b0 : 1'bz;
  assign phy3_mdio = mdio_low[3] ? 1'b0 : 1'bz;

  // HOST BRIDGE
  logic        host_reg_req, host_reg_write, host_reg_ack, host_reg_error;
  logic [15:0] host_reg_addr;
  logic [31:0] host_reg_wdata, host_reg_rdata;
  logic        host_po_valid, host_po_ready, host_po_last;
  logic [31:0] host_po_data;
  logic [1:0]  host_po_bytes;
  logic        host_pi_valid, host_pi_ready, host_pi_last;
  logic [31:0] host_pi_data;
  logic [1:0]  host_pi_bytes;
  logic [7:0]  usb_data_out;
  logic        usb_data_drive;
  logic        usb_up;
  logic [15:0] host_drop_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        readout_valid, readout_ready;
  logic [31:0] readout_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ofp_host_bridge host (
    .clk_core, .sys_core, .rst_core, .clk_usb, .rst_usb,
    .usb_data_in(usb_data), .usb_data_out, .usb_data_drive,
    .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .reg_req(host_reg_req), .reg_write(host_reg_write), .reg_addr(host_reg_addr), .reg_wdata(host_reg_wdata),
    .reg_ack(host_reg_ack), .reg_rdata(host_reg_rdata), .reg_error(host_reg_error),
    .po_valid(host_po_valid), .po_ready(host_po_ready), .po_data(host_po_data), .po_last(host_po_last),
    .po_bytes(host_po_bytes),
    .pi_valid(host_pi_valid), .pi_ready(host_pi_ready), .pi_data(host_pi_data), .pi_last(host_pi_last),
    .pi_bytes(host_pi_bytes),
    .readout_valid, .readout_ready, .readout_data,
    .usb_up, .drop_count(host_drop_count));

  assign usb_data = usb_data_drive ? usb_data_out : 8'bzzzz_zzzz;

  // BOARD REGISTERS
  logic        stage_reg_req, stage_reg_write;
  logic [15:0] stage_reg_addr;
  logic [31:0] stage_reg_wdata;
  logic        core_reg_req, core_reg_write, core_reg_ack, core_reg_error;
  logic [15:0] core_reg_addr;
  logic [31:0] core_reg_wdata, core_reg_rdata;

  // Trace store registers, answered through the board register block
  logic                store_req, store_ack, store_error;
  logic [31:0]         store_rdata;

  ofp_board_regs board_regs (
    .clk(clk_core), .sys_core, .rst_core,
    .host_req(host_reg_req), .host_write(host_reg_write), .host_addr(host_reg_addr), .host_wdata(host_reg_wdata),
    .host_ack(host_reg_ack), .host_rdata(host_reg_rdata), .host_error(host_reg_error),
    .core_req(stage_reg_req), .core_write(stage_reg_write), .core_addr(stage_reg_addr), .core_wdata(stage_reg_wdata),
    .core_ack(core_reg_ack), .core_rdata(core_reg_rdata), .core_error(core_reg_error),
    .count_gray(port_count_gray), .rx_counts_ready, .tx_counts_ready, .link_up, .pause_rx, .pause_tx,
    .inband_status, .usb_up, .host_drop_count,
    .mdio_start, .mdio_write, .mdio_port, .mdio_phy, .mdio_register, .mdio_wdata, .mdio_busy, .mdio_rdata,
    .mdio_no_answer,
    .store_req, .store_ack, .store_rdata, .store_error);

  // TRACE STORE AND SDRAM
  logic                trace_valid;
  logic [TRACE_W-1:0]  trace_data;
  logic                sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
  logic [1:0]          sd_ba;
  logic [12:0]         sd_a;
  logic [3:0]          sd_dqm;
  logic [31:0]         sd_dq_out, sd_dq_in;

  ofp_trace_store trace_store (
    .clk_core, .sys_core, .trace_valid, .trace_data,
    .reg_req(store_req), .reg_write(host_reg_write), .reg_addr(host_reg_addr), .reg_wdata(host_reg_wdata),
    .reg_ack(store_ack), .reg_rdata(store_rdata), .reg_error(store_error),
    .readout_valid, .readout_ready, .readout_data,
    .clk_sdram, .sys_sdram, .rst_sdram,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq_out, .sd_dq_oe, .sd_dq_in);

  ofp_sdram_phy sdram_phy (
    .clk(clk_sdram), .clk_capture(clk_sdram_capture),
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq_out, .sd_dq_oe, .sd_dq_in,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm,
    .sdram_dq);

  // CORE REGISTER STAGE
  // Core requests are registered once on their way across the die to the table writer, so the core sees each one
  // a cycle after the board register block passes it. A request in a cycle with rst_core high is dropped, because
  // the bridge has already answered it with an abort. The testbench backdoor forces core.reg_* over these registers.
  always_ff @(posedge clk_core) begin
    core_reg_req   <= stage_reg_req && !rst_core;
    core_reg_write <= stage_reg_write;
    core_reg_addr  <= stage_reg_addr;
    core_reg_wdata <= stage_reg_wdata;
  end

  // CORE
  ofp_core core (
    .clk(clk_core), .rst_n(!rst_core),
    .rx_valid, .rx_ready, .rx_data, .rx_last, .rx_bytes,
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_bytes, .tx_space,
    .po_valid(host_po_valid), .po_ready(host_po_ready), .po_data(host_po_data), .po_last(host_po_last),
    .po_bytes(host_po_bytes),
    .pi_valid(host_pi_valid), .pi_ready(host_pi_ready), .pi_data(host_pi_data), .pi_last(host_pi_last),
    .pi_bytes(host_pi_bytes),
    .reg_req(core_reg_req), .reg_write(core_reg_write), .reg_addr(core_reg_addr), .reg_wdata(core_reg_wdata),
    .reg_ack(core_reg_ack), .reg_rdata(core_reg_rdata), .reg_error(core_reg_error),
    .trace_valid, .trace_data,
    .link_up, .pause_rx, .pause_tx, .soft_reset_req);

  // LEDS
  logic [25:0] heartbeat;
  logic [1:0]  locked_core;

  ofp_sync #(.WIDTH(2)) sync_locks (.clk(clk_core), .d({pll1_locked, pll0_locked}), .q(locked_core));

  always_ff @(posedge clk_core) begin
    heartbeat <= rst_core ? '0 : heartbeat + 1'b1;
    led <= {heartbeat[25], |pause_tx, !rst_core, &locked_core, link_up};
  end

endmodule
