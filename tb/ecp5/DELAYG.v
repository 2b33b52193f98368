`timescale 1ps / 1ps
// Behavioral simulation model of the ECP5 fixed input delay.
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  DELAYF #(.DEL_MODE(DEL_MODE), .DEL_VALUE(DEL_VALUE)) fixed (
    .A(A), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(Z), .CFLAG()
  );

endmodule
