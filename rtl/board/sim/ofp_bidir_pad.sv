// Simulation model of the bidirectional pads: the pin floats while tristate is high.
module ofp_bidir_pad #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] out,
  input  logic [WIDTH-1:0] tristate,
  output logic [WIDTH-1:0] in,
  inout  wire  [WIDTH-1:0] pin
);

  for (genvar i = 0; i < WIDTH; i++) begin : bit_cell
    assign pin[i] = tristate[i] ? 1'bz : out[i];
  end

  assign in = pin;

endmodule
