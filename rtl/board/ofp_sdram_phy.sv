// SDRAM I/O cells: clock out, commands and write data launched at the falling edge, read capture on the PLL phase.
module ofp_sdram_phy (
  input  logic        clk,                  // clk_sdram
  input  logic        clk_capture,          // clk_sdram_capture

  // CONTROLLER SIDE
  input  logic        sd_cke,
  input  logic        sd_cs_n,
  input  logic        sd_ras_n,
  input  logic        sd_cas_n,
  input  logic        sd_we_n,
  input  logic [1:0]  sd_ba,
  input  logic [12:0] sd_a,
  input  logic [3:0]  sd_dqm,
  input  logic [31:0] sd_dq_out,
  input  logic        sd_dq_oe,
  output logic [31:0] sd_dq_in,

  // PINS
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  localparam int OUT_W = 1 + 4 + 2 + 13 + 4 + 32;

  // CLOCK PIN
  ofp_ddr_out clock_cell (.clk, .rise(1'b1), .fall(1'b0), .pin(sdram_clk));

  // OUTPUTS
  // Every output changes at the falling edge of clk: the cell drives last cycle's value while clk is high and
  // this cycle's while it is low. The SDRAM then samples half a period after the change, so equal pin delays
  // give the same setup and hold margin.
  logic [OUT_W-1:0] now_value, last_value, pin_value;
  logic [31:0]      dq_pin;

  assign now_value = {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm, sd_dq_out};

  always_ff @(posedge clk) last_value <= now_value;

  ofp_ddr_out #(.WIDTH(OUT_W)) output_cells (.clk, .rise(last_value), .fall(now_value), .pin(pin_value));

  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm, dq_pin} =
         pin_value;

  // DQ DRIVE ENABLE
  // The enable follows the data through a falling-edge register, one per pin, which the floorplan puts in the
  // logic row under its own pad. It cannot go in the pad's I/O tile, because that tile clocks its tristate
  // register with the same clock and inversion as the ODDRX1F, and nextpnr packs a falling-edge one there as a
  // rising-edge register without a warning. Both registers hold the pad's active-low polarity and configure to
  // one, so the pad's T input is driven by the register alone and the pins float until the controller drives.
  // The keep attributes stop Yosys from merging the 32 pairs into one.
  logic [31:0] dq_release, dq_in;

  for (genvar i = 0; i < 32; i++) begin : dq_enable
    /* verilator lint_off PROCASSINIT */
    logic oe_n_last = 1'b1, oe_n_pin = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge clk) oe_n_last <= !sd_dq_oe;
    (* keep *) always_ff @(negedge clk) oe_n_pin <= oe_n_last;

    assign dq_release[i] = oe_n_pin;
  end

  ofp_bidir_pad #(.WIDTH(32)) dq_pads (.out(dq_pin), .tristate(dq_release), .in(dq_in), .pin(sdram_dq));

  // READ CAPTURE
  // The DQ pins' I/O cells already hold the output register on clk, and one cell takes only one clock, so the read
  // data is captured in fabric on the capture clock, with the same two-register latency as an input DDR cell.
  logic [31:0] capture_first, captured;

  always_ff @(posedge clk_capture) begin
    capture_first <= dq_in;
    captured      <= capture_first;
  end

  // The capture clock runs 6 ns behind clk, so this path has 4 ns and must stay a direct register-to-register
  // connection.
  always_ff @(posedge clk) sd_dq_in <= captured;

endmodule
