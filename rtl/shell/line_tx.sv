// Line transmit gearing from 80-bit core words to five lanes and a forwarded clock.
module line_tx (
  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [79:0] tx_word,

  // TX SCLK DOMAIN
  input  logic        sclk,
  input  logic        eclk,
  input  logic        sclk_rst_n,
  input  logic        ddr_rst,
  output logic        underrun,     // sticky, TX SCLK domain

  // PINS
  output wire         pad_clk,
  output wire [4:0]   pad_d
);

  localparam int LANES = 5;

  // SPEED BRIDGE
  logic        fifo_valid, fifo_ready;
  logic [79:0] fifo_word;

  bridge_async_fifo #(
    .WIDTH (80),
    .DEPTH (16)
  ) u_fifo (
    .wr_clk    (clk),
    .wr_rst_n  (rst_n),
    .wr_active (),
    .wr_valid  (tx_valid),
    .wr_ready  (tx_ready),
    .wr_data   (tx_word),
    .wr_level  (),
    .rd_clk    (sclk),
    .rd_rst_n  (sclk_rst_n),
    .rd_active (),
    .rd_valid  (fifo_valid),
    .rd_ready  (fifo_ready),
    .rd_data   (fifo_word),
    .rd_level  ()
  );

  // GEARBOX
  // One word lasts four SCLK cycles of 20 bits. Block bit m of a word goes
  // to lane m mod 5, and word bit 79 leaves first.
  logic [1:0]  phase;
  logic [79:0] word;

  assign fifo_ready = phase == 2'd3;

  // A word missing at its turn goes out as zeros. Underrun counts only once
  // the first word has been sent.
  logic word_valid, started;

  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n) begin
      phase      <= '0;
      word       <= '0;
      word_valid <= 1'b0;
      started    <= 1'b0;
      underrun   <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        word       <= fifo_word;
        word_valid <= fifo_valid;
        if (fifo_valid)   started  <= 1'b1;
        else if (started) underrun <= 1'b1;
      end
    end

  logic [LANES-1:0][3:0] lane_bits;

  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n) lane_bits <= '0;
    else
      for (int k = 0; k < 4; k++)
        if (phase == 2'(k))
          for (int l = 0; l < LANES; l++)
            for (int j = 0; j < 4; j++)
              lane_bits[l][j] <= word_valid && word[79 - (20 * k + 5 * j + l)];

  // OUTPUT CELLS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ODDRX2F u_oddr (
      .SCLK (sclk),
      .ECLK (eclk),
      .RST  (ddr_rst),
      .D0   (lane_bits[l][0]),
      .D1   (lane_bits[l][1]),
      .D2   (lane_bits[l][2]),
      .D3   (lane_bits[l][3]),
      .Q    (pad_d[l])
    );
  end

  ODDRX2F u_clk_oddr (
    .SCLK (sclk),
    .ECLK (eclk),
    .RST  (ddr_rst),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (pad_clk)
  );

endmodule
