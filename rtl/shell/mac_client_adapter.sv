// RGMII MAC and client adapter of one gigabit client port.
module mac_client_adapter #(
  parameter int FIFO_WORDS = 1024,     // each of the receive and transmit FIFOs
  parameter int WATERMARK  = 512,      // transmit backlog in words that shortens the gap
  localparam int COUNTERS  = 8,
  localparam int TALLY_BITS = 6
) (
  // RGMII PINS
  input  logic                  rgmii_rxc,
  input  logic                  rgmii_rx_ctl,
  input  logic [3:0]            rgmii_rxd,
  output logic                  rgmii_txc,
  output logic                  rgmii_tx_ctl,
  output logic [3:0]            rgmii_txd,

  // CLOCKS AND RESETS
  input  logic                  gtx_clk,       // 125 MHz
  input  logic                  clk,           // core, 50 MHz
  input  logic                  rx_arst_n,     // receive domain, any domain
  input  logic                  tx_arst_n,     // gtx domain of this port, any domain
  input  logic                  core_arst_n,   // core side of this port, any domain
  input  logic                  count_arst_n,  // event tallies, host reset only

  // CORE SIDE
  output logic                  cli_rst_n,
  output logic                  cli_rx_valid,
  input  logic                  cli_rx_ready,
  output logic [31:0]           cli_rx_data,
  output logic                  cli_rx_first,
  output logic                  cli_rx_last,
  output logic [1:0]            cli_rx_keep,
  output logic [10:0]           cli_rx_len,
  input  logic                  cli_tx_valid,
  output logic                  cli_tx_ready,
  input  logic [31:0]           cli_tx_data,
  input  logic                  cli_tx_first,
  input  logic                  cli_tx_last,
  input  logic [1:0]            cli_tx_keep,

  // EVENT TALLIES, CORE DOMAIN
  output logic [COUNTERS*TALLY_BITS-1:0] mac_tally
);

  localparam int LEVEL_BITS = $clog2(FIFO_WORDS) + 1;

  // I/O CELLS
  logic       rx_clk, rx_dv, rx_err, tx_en, tx_err;
  logic [7:0] rx_data, tx_data;

  rgmii_io u_io (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rx_clk       (rx_clk),
    .rx_dv        (rx_dv),
    .rx_err       (rx_err),
    .rx_data      (rx_data),
    .gtx_clk      (gtx_clk),
    .tx_en        (tx_en),
    .tx_err       (tx_err),
    .tx_data      (tx_data)
  );

  // DOMAIN RESETS
  logic rx_rst_n, gtx_rst_n, core_rst_n;

  rst_sync u_rx_reset   (.clk(rx_clk),  .rst_in_n(rx_arst_n),   .rst_out_n(rx_rst_n));
  rst_sync u_gtx_reset  (.clk(gtx_clk), .rst_in_n(tx_arst_n),   .rst_out_n(gtx_rst_n));
  rst_sync u_core_reset (.clk(clk),     .rst_in_n(core_arst_n), .rst_out_n(core_rst_n));

  // RECEIVE MAC
  logic        rx_fifo_active, rx_fifo_ready, rx_fifo_valid;
  logic [31:0] rx_fifo_data;
  logic        rx_commit, rx_discard, rx_patch;
  logic [4:0]  rx_events;

  mac_rx u_rx (
    .clk             (rx_clk),
    .rst_n           (rx_rst_n),
    .rx_dv           (rx_dv),
    .rx_err          (rx_err),
    .rx_data         (rx_data),
    .fifo_active     (rx_fifo_active),
    .fifo_ready      (rx_fifo_ready),
    .fifo_valid      (rx_fifo_valid),
    .fifo_data       (rx_fifo_data),
    .fifo_commit     (rx_commit),
    .fifo_discard    (rx_discard),
    .fifo_patch      (rx_patch),
    .ev_good         (rx_events[0]),
    .ev_fcs          (rx_events[1]),
    .ev_runt         (rx_events[2]),
    .ev_long         (rx_events[3]),
    .ev_overflow     (rx_events[4])
  );

  // RECEIVE BRIDGE
  logic        head_valid, head_ready, core_active;
  logic [LEVEL_BITS-1:0] rx_fill, rx_held;
  logic [31:0] head_data;

  bridge_frame_fifo #(
    .WIDTH     (32),
    .DEPTH     (FIFO_WORDS),
    .WRITE_REG (1'b1)
  ) u_rx_fifo (
    .wr_clk        (rx_clk),
    .wr_rst_n      (rx_arst_n),
    .wr_active     (rx_fifo_active),
    .wr_valid      (rx_fifo_valid),
    .wr_ready      (rx_fifo_ready),
    .wr_data       (rx_fifo_data),
    .wr_commit     (rx_commit),
    .wr_discard    (rx_discard),
    .wr_patch      (rx_patch),
    .wr_patch_data (rx_fifo_data),
    .wr_level      (rx_fill),
    .rd_clk        (clk),
    .rd_rst_n      (core_arst_n),
    .rd_active     (core_active),
    .rd_valid      (head_valid),
    .rd_ready      (head_ready),
    .rd_data       (head_data),
    .rd_level      (rx_held)
  );

  // The receive side's reset flag leaves through a register of its own. It
  // reaches the client port and the queue manager across the device, and
  // the register lets the placer put the start of that trip next to them.
  // It rises one clock after core_active, which is no later than the first
  // word, since in_frame takes a clock of its own to rise after core_active.
  // It falls one clock after core_active, and in that clock cli_rx_valid is
  // already low, because the FIFO's read side is reset with core_active.
  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) cli_rst_n <= 1'b0;
    else             cli_rst_n <= core_active;

  // RECEIVE FRAMING ON THE CORE CLOCK
  // Each frame starts with a header word that holds its length, which is
  // taken here and never shown on cli_rx. The count starts at the whole
  // words of the length and a partial last word moves the end by one, so
  // the length needs no rounding adder.
  logic        in_frame, partial_last;
  logic [8:0]  whole_left;

  assign cli_rx_valid = in_frame && head_valid;
  assign cli_rx_data  = head_data;
  assign partial_last = cli_rx_len[1:0] != 2'd0;
  assign cli_rx_last  = whole_left == {8'd0, !partial_last};
  assign head_ready   = in_frame ? cli_rx_ready : 1'b1;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      in_frame     <= 1'b0;
      whole_left   <= '0;
      cli_rx_first <= 1'b0;
      cli_rx_keep  <= '0;
      cli_rx_len   <= '0;
    end else if (!core_active) begin
      in_frame     <= 1'b0;
      cli_rx_first <= 1'b0;
    end else if (!in_frame) begin
      if (head_valid) begin
        in_frame     <= 1'b1;
        cli_rx_first <= 1'b1;
        cli_rx_len   <= head_data[10:0];
        cli_rx_keep  <= head_data[1:0] - 2'd1;
        whole_left   <= head_data[10:2];
      end
    end else if (cli_rx_valid && cli_rx_ready) begin
      cli_rx_first <= 1'b0;
      whole_left   <= whole_left - 9'd1;
      if (cli_rx_last) in_frame <= 1'b0;
    end

  // TRANSMIT BRIDGE
  // Words are taken but dropped until the next first word whenever the
  // bridge restarts under a frame, so a frame tail never leaves as a frame.
  logic                  tx_fifo_active, tx_fifo_valid, tx_fifo_ready;
  logic [34:0]           tx_fifo_data;
  logic [LEVEL_BITS-1:0] tx_fifo_level, tx_fill;
  logic                  tx_write_active, tx_in_frame, tx_keep_word;

  assign tx_keep_word = cli_tx_first || tx_in_frame;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)                         tx_in_frame <= 1'b0;
    else if (!tx_write_active)               tx_in_frame <= 1'b0;
    else if (cli_tx_valid && cli_tx_ready) begin
      if (cli_tx_last)                       tx_in_frame <= 1'b0;
      else if (cli_tx_first)                 tx_in_frame <= 1'b1;
    end

  bridge_frame_fifo #(
    .WIDTH (35),
    .DEPTH (FIFO_WORDS)
  ) u_tx_fifo (
    .wr_clk        (clk),
    .wr_rst_n      (core_arst_n),
    .wr_active     (tx_write_active),
    .wr_valid      (cli_tx_valid && tx_keep_word),
    .wr_ready      (cli_tx_ready),
    .wr_data       ({cli_tx_last, cli_tx_keep, cli_tx_data}),
    .wr_commit     (cli_tx_valid && cli_tx_ready && cli_tx_last && tx_keep_word),
    .wr_discard    (1'b0),
    .wr_patch      (1'b0),
    .wr_patch_data ('0),
    .wr_level      (tx_fill),
    .rd_clk        (gtx_clk),
    .rd_rst_n      (tx_arst_n),
    .rd_active     (tx_fifo_active),
    .rd_valid      (tx_fifo_valid),
    .rd_ready      (tx_fifo_ready),
    .rd_data       (tx_fifo_data),
    .rd_level      (tx_fifo_level)
  );

  // TRANSMIT MAC
  logic [2:0] tx_events;

  mac_tx #(
    .LEVEL_BITS (LEVEL_BITS),
    .WATERMARK  (WATERMARK)
  ) u_tx (
    .clk          (gtx_clk),
    .rst_n        (gtx_rst_n),
    .fifo_active  (tx_fifo_active),
    .fifo_valid   (tx_fifo_valid),
    .fifo_ready   (tx_fifo_ready),
    .fifo_data    (tx_fifo_data),
    .fifo_level   (tx_fifo_level),
    .tx_en        (tx_en),
    .tx_err       (tx_err),
    .tx_data      (tx_data),
    .ev_sent      (tx_events[0]),
    .ev_short_gap (tx_events[1]),
    .ev_abort     (tx_events[2])
  );

  // EVENT TALLIES
  bridge_event_count #(.EVENTS(5), .TALLY_BITS(TALLY_BITS)) u_rx_tally (
    .count_rst_n (count_arst_n),
    .src_clk     (rx_clk),
    .src_event   (rx_events),
    .dst_clk     (clk),
    .dst_tally   (mac_tally[0 +: 5*TALLY_BITS])
  );

  bridge_event_count #(.EVENTS(3), .TALLY_BITS(TALLY_BITS)) u_tx_tally (
    .count_rst_n (count_arst_n),
    .src_clk     (gtx_clk),
    .src_event   (tx_events),
    .dst_clk     (clk),
    .dst_tally   (mac_tally[5*TALLY_BITS +: 3*TALLY_BITS])
  );

  logic unused;
  assign unused = ^rx_fill | ^rx_held | ^tx_fill;

endmodule
