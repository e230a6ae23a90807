// Behavioural ECP5 bidirectional pad: I is driven onto the pin while T is low, and O always follows the pin.
`timescale 1ns / 1ps
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  // Synthesis leaves only the bidirectional DQ pads as cells, and nextpnr inserts every other pad later.
  initial
    if (DIR != "BIDIR") begin
      $display("ERROR TRELLIS_IO model: direction %s is not modelled", DIR);
      $finish;
    end

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
