// Gray-coded event tallies carried to another clock domain.
module bridge_event_count #(
  parameter int EVENTS     = 4,
  parameter int TALLY_BITS = 6
) (
  input  logic                         count_rst_n,   // counter reset, any domain

  // SOURCE DOMAIN
  input  logic                         src_clk,
  input  logic [EVENTS-1:0]            src_event,     // one pulse per event

  // DESTINATION DOMAIN
  input  logic                         dst_clk,
  output logic [EVENTS*TALLY_BITS-1:0] dst_tally      // running tallies, wrapping
);

  // RESETS
  // Both sides restart only on the counter reset, never on a domain reset,
  // so a tally and its reader always agree.
  logic src_rst_n, dst_rst_n;

  rst_sync u_src_reset (.clk(src_clk), .rst_in_n(count_rst_n), .rst_out_n(src_rst_n));
  rst_sync u_dst_reset (.clk(dst_clk), .rst_in_n(count_rst_n), .rst_out_n(dst_rst_n));

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    logic [TALLY_BITS-1:0] tally, tally_gray;

    always_ff @(posedge src_clk or negedge src_rst_n)
      if (!src_rst_n) begin
        tally      <= '0;
        tally_gray <= '0;
      end else if (src_event[e]) begin
        tally      <= tally + 1'b1;
        tally_gray <= (tally + 1'b1) ^ ((tally + 1'b1) >> 1);
      end

    bridge_gray_sync #(.WIDTH(TALLY_BITS)) u_sync (
      .clk        (dst_clk),
      .rst_n      (dst_rst_n),
      .gray_in    (tally_gray),
      .binary_out (dst_tally[TALLY_BITS*e +: TALLY_BITS])
    );
  end

endmodule
