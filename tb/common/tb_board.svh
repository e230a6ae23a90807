// Board pins and instance, drifting clocks and the frame check on the wire, shared by the board testbenches.

  // BOARD PINS
  // The including testbench declares the USB pins and error() first.
  logic                       clk_25m = 1'b0;
  logic                       btn_reset_n = 1'b0;
  wire  [7:0]                 led;
  logic [NUM_PORTS-1:0]       phy_rxc = '0, phy_rx_ctl = '0;
  logic [NUM_PORTS-1:0][3:0]  phy_rxd = '0;
  wire  [NUM_PORTS-1:0]       phy_txc, phy_tx_ctl, phy_mdc, phy_reset_n;
  wire  [NUM_PORTS-1:0][3:0]  phy_txd;
  tri1  [NUM_PORTS-1:0]       phy_mdio;
  wire                        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]                 sdram_ba;
  wire  [12:0]                sdram_a;
  wire  [3:0]                 sdram_dqm;
  tri   [31:0]                sdram_dq;

  ofp_board_top #(.PHY_RESET_CYCLES(64)) dut (
    .clk_25m, .btn_reset_n, .led,
    .phy0_rxc(phy_rxc[0]), .phy0_rx_ctl(phy_rx_ctl[0]), .phy0_rxd(phy_rxd[0]), .phy0_txc(phy_txc[0]),
    .phy0_tx_ctl(phy_tx_ctl[0]), .phy0_txd(phy_txd[0]), .phy0_mdc(phy_mdc[0]), .phy0_mdio(phy_mdio[0]),
    .phy0_reset_n(phy_reset_n[0]),
    .phy1_rxc(phy_rxc[1]), .phy1_rx_ctl(phy_rx_ctl[1]), .phy1_rxd(phy_rxd[1]), .phy1_txc(phy_txc[1]),
    .phy1_tx_ctl(phy_tx_ctl[1]), .phy1_txd(phy_txd[1]), .phy1_mdc(phy_mdc[1]), .phy1_mdio(phy_mdio[1]),
    .phy1_reset_n(phy_reset_n[1]),
    .phy2_rxc(phy_rxc[2]), .phy2_rx_ctl(phy_rx_ctl[2]), .phy2_rxd(phy_rxd[2]), .phy2_txc(phy_txc[2]),
    .phy2_tx_ctl(phy_tx_ctl[2]), .phy2_txd(phy_txd[2]), .phy2_mdc(phy_mdc[2]), .phy2_mdio(phy_mdio[2]),
    .phy2_reset_n(phy_reset_n[2]),
    .phy3_rxc(phy_rxc[3]), .phy3_rx_ctl(phy_rx_ctl[3]), .phy3_rxd(phy_rxd[3]), .phy3_txc(phy_txc[3]),
    .phy3_tx_ctl(phy_tx_ctl[3]), .phy3_txd(phy_txd[3]), .phy3_mdc(phy_mdc[3]), .phy3_mdio(phy_mdio[3]),
    .phy3_reset_n(phy_reset_n[3]),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dq, .sdram_dqm,
    .usb_clkout, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n);

  // CLOCKS
  // Every edge is scheduled on an absolute time, so a drift of a few ppm is
  // kept exactly even though each edge is rounded to the picosecond.
  real osc_ppm;
  real rx_ppm [NUM_PORTS];
  logic clk_core = 1'b0, clk_tx = 1'b0, clk_tx90 = 1'b0, clk_sdram = 1'b0;

  function automatic real scaled(input real nominal_ns, input real ppm);
    return nominal_ns * (1.0 + ppm * 1.0e-6);
  endfunction

  // Callers start it after 1 ns, once the seed has set osc_ppm.
  task automatic drift_clock(ref logic clock, input real first_ns, input real half_ns);
    real next = first_ns;
    forever begin
      #(next - $realtime);
      clock = ~clock;
      next += scaled(half_ns, osc_ppm);
    end
  endtask

  initial begin
    #1;
    drift_clock(clk_25m, 1.0, 20.0);
  end

  initial begin
    #1;
    drift_clock(clk_core, 1.5, 10.0);
  end

  // clk_tx90 is placed by the same sum as clk_tx, so the pair cannot slip apart by rounding.
  initial begin
    real next;
    #1;
    next = 1.25;
    forever begin
      #(next - $realtime);
      clk_tx = ~clk_tx;
      #(next + scaled(2.0, osc_ppm) - $realtime);
      clk_tx90 = ~clk_tx90;
      next += scaled(4.0, osc_ppm);
    end
  end

  initial begin
    #1;
    drift_clock(clk_sdram, 1.75, 5.0);
  end

  // The capture clock must keep its 6 ns behind clk_sdram, so it drifts with it.
  logic clk_sdram_capture = 1'b0;

  initial begin
    #1;
    drift_clock(clk_sdram_capture, 1.75 + scaled(6.0, osc_ppm), 5.0);
  end

  // The PLL outputs follow the oscillator's drift. They are forced onto the
  // board's clock nets because the clock model runs them at nominal rate.
  initial begin
    force dut.clk_core = clk_core;
    force dut.clk_tx = clk_tx;
    force dut.clk_tx90 = clk_tx90;
    force dut.clk_sdram = clk_sdram;
    force dut.clk_sdram_capture = clk_sdram_capture;
  end

  // FRAMES ON THE WIRE
  typedef byte unsigned bytes_t [$];

  function automatic logic [31:0] crc32(input bytes_t data, input int length);
    logic [31:0] crc = '1;
    for (int i = 0; i < length; i++) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Preamble, SFD, length and FCS of a frame that the board sent, and the frame without them
  function automatic bit frame_on_wire(input int port, input bytes_t line_bytes, output bytes_t data);
    logic [31:0] fcs;
    data = {};
    for (int i = 0; i < 7; i++)
      if (i >= line_bytes.size() || line_bytes[i] != 8'h55) begin
        error($sformatf("port %0d: bad preamble byte %0d", port, i));
        return 1'b0;
      end
    if (line_bytes.size() < 8 || line_bytes[7] != 8'hD5) begin
      error($sformatf("port %0d: no SFD", port));
      return 1'b0;
    end
    if (line_bytes.size() < 8 + 64 || line_bytes.size() > 8 + MAX_TX_FRAME + 4) begin
      error($sformatf("port %0d: frame of %0d bytes on the wire", port, line_bytes.size() - 8));
      return 1'b0;
    end
    for (int i = 8; i < line_bytes.size() - 4; i++) data.push_back(line_bytes[i]);
    fcs = crc32(data, data.size());
    for (int b = 0; b < 4; b++)
      if (line_bytes[line_bytes.size() - 4 + b] != fcs[8 * b +: 8]) begin
        error($sformatf("port %0d: bad FCS on a %0d-byte frame", port, data.size()));
        return 1'b0;
      end
    return 1'b1;
  endfunction
