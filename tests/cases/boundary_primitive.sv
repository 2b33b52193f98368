// Planted fault: a device I/O register outside the wrappers.
module boundary_primitive (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  IDDRX1F stray (.D(data_in), .SCLK(clk), .RST(1'b0), .Q0(data_out), .Q1());

endmodule
