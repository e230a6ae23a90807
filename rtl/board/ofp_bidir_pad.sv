// Bidirectional pads whose tristate inputs are driven straight from fabric registers.
module ofp_bidir_pad #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] out,
  input  logic [WIDTH-1:0] tristate,       // high releases the pin
  output logic [WIDTH-1:0] in,
  inout  wire  [WIDTH-1:0] pin
);

  // An inferred tristate gets an inverter in front of the pad's T input from nextpnr, so the buffer is placed
  // by hand and the caller's register keeps the pad's own polarity.
  for (genvar i = 0; i < WIDTH; i++) begin : bit_cell
    BB buffer (.I(out[i]), .T(tristate[i]), .O(in[i]), .B(pin[i]));
  end

endmodule

// Yosys declares BB only in its simulation library, which synthesis reads after the design, so it is declared here
// for the frontend and replaced by Yosys's own cell.
(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule
