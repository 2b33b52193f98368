`timescale 1ps / 1ps
// Behavioral simulation model of the ECP5 dynamic clock select.
module DCSC #(
  parameter DCSMODE = "POS"
) (
  input  CLK1,
  input  CLK0,
  input  SEL1,
  input  SEL0,
  input  MODESEL,
  output DCSOUT
);

  // Switching is immediate in this model, without the glitch-free handover
  assign DCSOUT = SEL1 ? CLK1 : CLK0;

  wire unused = SEL0 | MODESEL;

endmodule
