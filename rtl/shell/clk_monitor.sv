// Clock-loss detector in the core domain for one watched clock.
module clk_monitor #(
  parameter int LOSS_CYCLES  = 64,     // core cycles without a toggle edge
  parameter int GOOD_EDGES   = 1024    // toggle edges before the clock counts as back
) (
  // WATCHED DOMAIN
  input  logic watched_clk,
  input  logic probe_rst_n,            // board reset only, never the domain reset

  // CORE DOMAIN
  input  logic clk,
  input  logic rst_n,
  output logic clock_ok
);

  // PROBE
  // The probe counter keeps no domain reset so that it runs as soon as the
  // clock returns, while the domain itself is still held in reset.
  logic [3:0] probe_count;

  always_ff @(posedge watched_clk or negedge probe_rst_n)
    if (!probe_rst_n) probe_count <= '0;
    else              probe_count <= probe_count + 4'd1;

  // SYNCHRONIZE
  logic toggle_sync, toggle_last, edge_seen;

  clk_sync_bit u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .level_in  (probe_count[3]),
    .level_out (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) toggle_last <= 1'b0;
    else        toggle_last <= toggle_sync;

  assign edge_seen = toggle_sync ^ toggle_last;

  // LOSS AND RETURN
  localparam int GAP_BITS  = $clog2(LOSS_CYCLES + 1);
  localparam int GOOD_BITS = $clog2(GOOD_EDGES + 1);

  logic [GAP_BITS-1:0]  gap;
  logic [GOOD_BITS-1:0] good;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gap      <= '0;
      good     <= '0;
      clock_ok <= 1'b0;
    end else if (edge_seen) begin
      gap <= '0;
      if (good == GOOD_BITS'(GOOD_EDGES)) clock_ok <= 1'b1;
      else                                good <= good + 1'b1;
    end else if (gap == GAP_BITS'(LOSS_CYCLES)) begin
      good     <= '0;
      clock_ok <= 1'b0;
    end else begin
      gap <= gap + 1'b1;
    end

endmodule
