// Reset synchronizer, asserted asynchronously and released on the domain clock.
module rst_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,   // any domain
  output logic rst_out_n
);

  logic [STAGES-1:0] chain;

  // Kept apart, because synthesis would otherwise merge the synchronizers
  // of every unit that shares a clock and a reset into one far-off flop
  (* keep *)
  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n) chain <= '0;
    else           chain <= {chain[STAGES-2:0], 1'b1};

  assign rst_out_n = chain[STAGES-1];

endmodule
