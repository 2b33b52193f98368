`timescale 1ps / 1ps
// Behavioral simulation model of the ECP5 internal oscillator.
module OSCG #(
  parameter DIV = 128
) (
  output reg OSC
);

  // Nominal 310 MHz divided by DIV
  localparam integer HALF_PS = (3226 * DIV) / 2;

  initial begin
    OSC = 1'b0;
    forever #(HALF_PS) OSC = ~OSC;
  end

endmodule
