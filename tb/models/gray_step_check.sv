`timescale 1ps / 1ps
// Check that a Gray code sampled by another clock moves by at most one step per source clock.
module gray_step_check #(
  parameter int    WIDTH    = 5,
  parameter string CROSSING = ""      // synchronizer whose input is checked
) (
  input logic             clk,        // source clock
  input logic             rst_n,      // source reset
  input logic [WIDTH-1:0] gray
);

  function automatic logic [WIDTH-1:0] binary_of(input logic [WIDTH-1:0] code);
    for (int i = WIDTH - 2; i >= 0; i--)
      code[i] = code[i+1] ^ code[i];
    return code;
  endfunction

  // SAMPLES
  // Every source edge sees the code as the clock before left it, so two
  // samples one edge apart hold the whole move of one clock. The first edge
  // after the release takes the reset value and judges nothing.
  logic [WIDTH-1:0] last;
  bit               armed;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      if (armed && ($countones(gray ^ last) > 1 || WIDTH'(binary_of(gray) - binary_of(last)) > 1)) begin
        $display("FAIL %0.3f ns %m: gray_in of %s went from 0x%0h to 0x%0h in one source clock (value %0d to %0d, bits 0x%0h changed)",
                 $realtime / 1000.0, CROSSING, last, gray, binary_of(last), binary_of(gray), gray ^ last);
        $fatal(1, "Gray code into %s moved more than one step", CROSSING);
      end
      last  <= gray;
      armed <= 1'b1;
    end

endmodule

// Every tally of an event counter
module gray_step_tallies #(
  parameter int EVENTS     = 4,
  parameter int TALLY_BITS = 6
) (
  input logic src_clk,
  input logic src_rst_n
);

  // The tallies are named upward, from the counter that holds this instance
  for (genvar e = 0; e < EVENTS; e++) begin : g_tally
    gray_step_check #(
      .WIDTH    (TALLY_BITS),
      .CROSSING ($sformatf("g_event[%0d].u_sync", e))
    ) u_step (
      .clk   (src_clk),
      .rst_n (src_rst_n),
      .gray  (g_event[e].u_sync.gray_in)
    );
  end

endmodule

// BINDINGS
bind bridge_frame_fifo gray_step_check #(
  .WIDTH    (ADDR_BITS + 1),
  .CROSSING ("u_wr_ptr_sync")
) u_wr_ptr_step (
  .clk   (wr_clk),
  .rst_n (wr_reset_n),
  .gray  (u_wr_ptr_sync.gray_in)
);

bind bridge_frame_fifo gray_step_check #(
  .WIDTH    (ADDR_BITS + 1),
  .CROSSING ("u_rd_ptr_sync")
) u_rd_ptr_step (
  .clk   (rd_clk),
  .rst_n (rd_reset_n),
  .gray  (u_rd_ptr_sync.gray_in)
);

bind bridge_event_count gray_step_tallies #(
  .EVENTS     (EVENTS),
  .TALLY_BITS (TALLY_BITS)
) u_tally_step (
  .src_clk   (src_clk),
  .src_rst_n (src_rst_n)
);
