`timescale 1ps / 1ps
// Behavioral simulation model of the ECP5 global clock buffer with enable.
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  // Enable changes take effect while the clock is low
  reg enable;
  initial enable = 1'b1;

  always @(CLKI or CE)
    if (!CLKI) enable <= CE;

  assign CLKO = CLKI & enable;

endmodule
