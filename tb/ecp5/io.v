`timescale 1ps / 1ps
// Behavioral simulation models of the ECP5 I/O buffers.
module IB (
  input  I,
  output O
);
  assign O = I;
endmodule

module OB (
  input  I,
  output O
);
  assign O = I;
endmodule

module OBZ (
  input  I,
  input  T,
  output O
);
  assign O = T ? 1'bz : I;
endmodule

module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module ILVDS (
  input  A,
  input  AN,
  output Z
);
  // Only the true pin is modeled
  assign Z = A;
  wire unused = AN;
endmodule

module OLVDS (
  input  A,
  output Z,
  output ZN
);
  assign Z  = A;
  assign ZN = ~A;
endmodule
