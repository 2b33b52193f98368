// Joint reset of the two sides of a speed bridge.
module bridge_reset_pair (
  // SIDE A
  input  logic a_clk,
  input  logic a_rst_n,       // side A domain reset, any domain
  output logic a_reset_n,     // bridge logic reset in side A
  output logic a_active,      // side A out of reset and has seen B out of reset

  // SIDE B
  input  logic b_clk,
  input  logic b_rst_n,       // side B domain reset, any domain
  output logic b_reset_n,
  output logic b_active
);

  // JOINT RESET
  // Either domain reset clears both sides at once, so the pointers of the two
  // sides always restart together and no stale word is read again.
  logic joint_rst_n;

  assign joint_rst_n = a_rst_n & b_rst_n;

  rst_sync u_reset_a (
    .clk       (a_clk),
    .rst_in_n  (joint_rst_n),
    .rst_out_n (a_reset_n)
  );

  rst_sync u_reset_b (
    .clk       (b_clk),
    .rst_in_n  (joint_rst_n),
    .rst_out_n (b_reset_n)
  );

  // WAIT FOR THE OTHER SIDE
  logic a_up, b_up;

  always_ff @(posedge a_clk or negedge a_reset_n)
    if (!a_reset_n) a_up <= 1'b0;
    else            a_up <= 1'b1;

  always_ff @(posedge b_clk or negedge b_reset_n)
    if (!b_reset_n) b_up <= 1'b0;
    else            b_up <= 1'b1;

  clk_sync_bit u_a_sees_b (
    .clk       (a_clk),
    .rst_n     (a_reset_n),
    .level_in  (b_up),
    .level_out (a_active)
  );

  clk_sync_bit u_b_sees_a (
    .clk       (b_clk),
    .rst_n     (b_reset_n),
    .level_in  (a_up),
    .level_out (b_active)
  );

endmodule
