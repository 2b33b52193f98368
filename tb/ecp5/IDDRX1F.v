`timescale 1ps / 1ps
// Behavioral simulation model of the ECP5 x1 input DDR register.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);

  // Q0 is the rising-edge bit and Q1 the falling-edge bit after it
  reg rise_bit;
  reg fall_bit;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
    rise_bit = 1'b0;
    fall_bit = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_bit <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_bit <= D;
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;

endmodule
