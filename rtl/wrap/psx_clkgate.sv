// Clock gate, passed through on the FPGA because gating here is for power only.
module psx_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gated logic must already be idle while enable is low
  assign gated_clk = clk;

  logic unused;
  assign unused = enable | test_enable;

endmodule
