// Planted fault: a flip-flop on a clock divided in logic.
module boundary_derived_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic divided;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) divided <= 1'b0;
    else        divided <= ~divided;

  always_ff @(posedge divided)
    data_out <= data_in;

endmodule
