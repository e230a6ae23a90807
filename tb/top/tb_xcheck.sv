// Four-state check that no control pin of the board top and no core handshake is unknown after reset.
`timescale 1ns / 1ps
module tb_xcheck;

  reg        clk_25m = 1'b0;
  reg        btn_reset_n = 1'b0;
  reg        usb_clkout = 1'b0;
  reg  [3:0] rxc = 4'b0000;
  reg  [3:0] rx_ctl = 4'b0000;
  reg  [3:0] rxd = 4'b1101;             // in-band status: link, 1000 Mb/s, full duplex
  wire [7:0] led;
  wire [3:0] txc, tx_ctl, mdc, phy_reset_n;
  wire [3:0] txd0, txd1, txd2, txd3;
  tri1 [3:0] mdio;
  wire       sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0] sdram_dqm;
  tri  [31:0] sdram_dq;
  tri  [7:0] usb_data;
  wire       usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  ofp_board_top #(.PHY_RESET_CYCLES(64)) dut (
    .clk_25m(clk_25m), .btn_reset_n(btn_reset_n), .led(led),
    .phy0_rxc(rxc[0]), .phy0_rx_ctl(rx_ctl[0]), .phy0_rxd(rxd), .phy0_txc(txc[0]), .phy0_tx_ctl(tx_ctl[0]),
    .phy0_txd(txd0), .phy0_mdc(mdc[0]), .phy0_mdio(mdio[0]), .phy0_reset_n(phy_reset_n[0]),
    .phy1_rxc(rxc[1]), .phy1_rx_ctl(rx_ctl[1]), .phy1_rxd(rxd), .phy1_txc(txc[1]), .phy1_tx_ctl(tx_ctl[1]),
    .phy1_txd(txd1), .phy1_mdc(mdc[1]), .phy1_mdio(mdio[1]), .phy1_reset_n(phy_reset_n[1]),
    .phy2_rxc(rxc[2]), .phy2_rx_ctl(rx_ctl[2]), .phy2_rxd(rxd), .phy2_txc(txc[2]), .phy2_tx_ctl(tx_ctl[2]),
    .phy2_txd(txd2), .phy2_mdc(mdc[2]), .phy2_mdio(mdio[2]), .phy2_reset_n(phy_reset_n[2]),
    .phy3_rxc(rxc[3]), .phy3_rx_ctl(rx_ctl[3]), .phy3_rxd(rxd), .phy3_txc(txc[3]), .phy3_tx_ctl(tx_ctl[3]),
    .phy3_txd(txd3), .phy3_mdc(mdc[3]), .phy3_mdio(mdio[3]), .phy3_reset_n(phy_reset_n[3]),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm),
    .usb_clkout(usb_clkout), .usb_data(usb_data), .usb_rxf_n(1'b1), .usb_txe_n(1'b1), .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n));

  // The SDRAM's power-up wait is cut from 200 us to 20 us, so the initialization commands fall inside the window.
  defparam dut.trace_store.INIT_CYCLES = 2000;

  // CLOCKS
  always #20 clk_25m = ~clk_25m;
  always #8.333 usb_clkout = ~usb_clkout;

  // Each PHY's RXC runs with data centred on its edges, and the data stays at idle status.
  always #4.001 rxc[0] = ~rxc[0];
  always #3.999 rxc[1] = ~rxc[1];
  always #4.0004 rxc[2] = ~rxc[2];
  always #3.9996 rxc[3] = ~rxc[3];

  // CONTROL PINS AND HANDSHAKES
  wire [3:0] sdram_command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  wire [3:0] txd [4];

  assign txd[0] = txd0;
  assign txd[1] = txd1;
  assign txd[2] = txd2;
  assign txd[3] = txd3;

  wire [48:0] pins = {txc, tx_ctl, mdc, mdio, phy_reset_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, led,
                      sdram_clk, sdram_cke, sdram_command, sdram_dqm};

  wire [34:0] handshakes = {dut.core.rx_valid, dut.core.rx_ready, dut.core.tx_valid, dut.core.tx_ready,
                            dut.core.po_valid, dut.core.po_ready, dut.core.pi_valid, dut.core.pi_ready,
                            dut.core.reg_req, dut.core.reg_ack, dut.core.trace_valid, dut.core.soft_reset_req,
                            dut.core.link_up, dut.core.pause_rx, dut.core.pause_tx, dut.core.rst_n};

  // A bus that nobody drives floats at z, so only an x bit counts there.
  function automatic has_x(input [31:0] value);
    integer i;
    begin
      has_x = 1'b0;
      for (i = 0; i < 32; i = i + 1)
        if (value[i] === 1'bx) has_x = 1'b1;
    end
  endfunction

  // The controller resets its bank and address registers, so these pins are known in every cycle after reset.
  function automatic address_unknown(input [1:0] bank, input [12:0] address);
    begin
      address_unknown = ^{bank, address} === 1'bx;
    end
  endfunction

  function automatic data_unknown(input [3:0] control, input [3:0] data);
    begin
      data_unknown = control === 1'b1 && ^data === 1'bx;
    end
  endfunction

  integer errors = 0;
  integer samples = 0;
  integer mode_commands = 0;
  integer refreshes = 0;
  integer port;
  reg     unknown_now;

  task report_unknown;
    begin
      if (^pins === 1'bx)
        $display("ERROR %0t: TXC %b TX_CTL %b MDC %b MDIO %b PHY reset %b bridge strobes %b LEDs %b SDRAM %b %b %b %b",
                 $time, txc, tx_ctl, mdc, mdio, phy_reset_n, {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n}, led,
                 sdram_clk, sdram_cke, sdram_command, sdram_dqm);
      if (address_unknown(sdram_ba, sdram_a))
        $display("ERROR %0t: SDRAM command %b with bank %b address %b", $time, sdram_command, sdram_ba, sdram_a);
      if (has_x(sdram_dq) || has_x({24'd0, usb_data}))
        $display("ERROR %0t: SDRAM DQ %b, USB data %b", $time, sdram_dq, usb_data);
      for (port = 0; port < 4; port = port + 1)
        if (data_unknown(tx_ctl[port], txd[port])) $display("ERROR %0t: port %0d TXD %b", $time, port, txd[port]);
      if (^handshakes === 1'bx)
        $display("ERROR %0t: core rx %b/%b tx %b/%b po %b/%b pi %b/%b reg %b/%b trace %b soft reset %b, link %b pause %b %b",
                 $time, dut.core.rx_valid, dut.core.rx_ready, dut.core.tx_valid, dut.core.tx_ready,
                 dut.core.po_valid, dut.core.po_ready, dut.core.pi_valid, dut.core.pi_ready, dut.core.reg_req,
                 dut.core.reg_ack, dut.core.trace_valid, dut.core.soft_reset_req, dut.core.link_up,
                 dut.core.pause_rx, dut.core.pause_tx);
    end
  endtask

  always @(posedge sdram_clk)
    if (sdram_cke === 1'b1) begin
      if (sdram_command === 4'b0000) mode_commands = mode_commands + 1;
      if (sdram_command === 4'b0001) refreshes = refreshes + 1;
    end

  initial begin
    #400 btn_reset_n = 1'b1;

    wait (dut.core.rst_n === 1'b1);
    #5000;
    $display("core out of reset at %0t, links %b", $time, dut.link_up);

    repeat (30000) begin
      #1.3;
      samples = samples + 1;
      unknown_now = ^pins === 1'bx || ^handshakes === 1'bx || address_unknown(sdram_ba, sdram_a) ||
                    has_x(sdram_dq) || has_x({24'd0, usb_data});
      for (port = 0; port < 4; port = port + 1)
        if (data_unknown(tx_ctl[port], txd[port])) unknown_now = 1'b1;
      if (unknown_now) begin
        errors = errors + 1;
        if (errors <= 5) report_unknown;
      end
    end

    $display("xcheck: %0d samples, %0d with an unknown control pin or handshake, %0d SDRAM mode commands, %0d refreshes",
             samples, errors, mode_commands, refreshes);
    if (mode_commands == 0) $display("ERROR the SDRAM initialization did not finish inside the window");
    if (errors == 0 && mode_commands > 0) $display("PASS xcheck");
    else                                  $display("FAIL xcheck");
    $finish;
  end

  initial begin
    #5000000;
    $display("ERROR time-out, the core never left reset");
    $display("FAIL xcheck");
    $finish;
  end

endmodule
