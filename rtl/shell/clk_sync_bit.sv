// Two-flop synchronizer for a static or slow level.
module clk_sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic level_in,   // any domain
  output logic level_out
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {level_out, meta} <= {2{RESET_VALUE}};
    else        {level_out, meta} <= {meta, level_in};

endmodule
