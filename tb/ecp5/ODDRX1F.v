`timescale 1ps / 1ps
// Behavioral simulation model of the ECP5 x1 output DDR register.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      SCLK,
  input      RST,
  input      D0,
  input      D1,
  output reg Q
);

  // D0 leaves in the high phase, D1 in the low phase of the same cycle
  reg late_bit;

  initial begin
    Q = 1'b0;
    late_bit = 1'b0;
  end

  always @(SCLK or posedge RST)
    if (RST) begin
      Q <= 1'b0;
      late_bit <= 1'b0;
    end else if (SCLK) begin
      Q <= D0;
      late_bit <= D1;
    end else
      Q <= late_bit;

endmodule
