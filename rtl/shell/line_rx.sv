// Line receive path from the lane pins to block-aligned core words.
module line_rx #(
  parameter int BLOCK_CYCLES = 2500,
  parameter int SKEW_CYCLES  = 8       // deskew depth per lane, 32 bit times
) (
  // RX SCLK DOMAIN
  input  logic        sclk,
  input  logic        eclk,
  input  logic        sclk_rst_n,
  input  logic        ddr_rst,

  // PINS
  input  wire [4:0]   pad_d,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  output logic        rx_valid,
  output logic        rx_sob,
  output logic [79:0] rx_word,
  output logic        rx_lock,
  output logic [4:0]  lanes_trained,   // core domain

  // RX SCLK DOMAIN STATUS
  output logic [4:0][6:0] lane_taps,
  output logic            overflow         // sticky
);

  localparam int LANES = 5;

  // LANES
  logic [LANES-1:0]      lane_locked, lane_marker, lane_loadn, lane_move;
  logic [LANES-1:0][3:0] lane_nibble;
  logic                  retrain;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       delayed;
    logic [3:0] q;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (pad_d[l]),
      .LOADN     (lane_loadn[l]),
      .MOVE      (lane_move[l]),
      .DIRECTION (1'b0),
      .Z         (delayed),
      .CFLAG     ()
    );

    IDDRX2F u_iddr (
      .D       (delayed),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (ddr_rst),
      .ALIGNWD (1'b0),
      .Q0      (q[0]),
      .Q1      (q[1]),
      .Q2      (q[2]),
      .Q3      (q[3])
    );

    line_rx_lane #(
      .FAW          (psx_pkg::FAW_LANE0 + psx_pkg::FAW_STEP * l),
      .BLOCK_CYCLES (BLOCK_CYCLES)
    ) u_lane (
      .sclk        (sclk),
      .rst_n       (sclk_rst_n),
      .q           (q),
      .retrain     (retrain),
      .delay_loadn (lane_loadn[l]),
      .delay_move  (lane_move[l]),
      .nibble      (lane_nibble[l]),
      .marker      (lane_marker[l]),
      .locked      (lane_locked[l]),
      .tap         (lane_taps[l])
    );
  end

  // DESKEW
  // Every lane stream runs through its own delay line, a ring in distributed
  // RAM. The lane whose FAW arrives last gets no delay, and every other lane
  // is delayed by the cycles between its FAW and the last one. Each read
  // pointer steps with the write pointer and is loaded, once every lane has
  // its FAW, with the write slot that followed that FAW. The rings have no
  // reset, and their old contents are overwritten long before the lanes are
  // first aligned.
  localparam int SKEW_BITS = $clog2(SKEW_CYCLES);
  localparam int RING_BITS = SKEW_BITS + 1;

  logic [RING_BITS-1:0]                   ring_write, ring_next;
  logic [LANES-1:0][RING_BITS-1:0]        arrival, ring_read;
  logic [LANES-1:0]                       arrived;
  logic [SKEW_BITS:0]                     span;
  logic [1:0]                             failures;
  logic                                   measured;
  logic [LANES-1:0][3:0]                  aligned_nibble;
  logic [LANES-1:0]                       aligned_marker;

  assign ring_next = ring_write + 1'b1;

  // Read pointers start one slot behind, which is no delay
  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n) begin
      ring_write <= '0;
      ring_read  <= '1;
    end else begin
      ring_write <= ring_next;
      for (int l = 0; l < LANES; l++)
        ring_read[l] <= measured ? arrival[l] : ring_read[l] + 1'b1;
    end

  for (genvar l = 0; l < LANES; l++) begin : g_ring
    logic [4:0] ring [2 ** RING_BITS];

    always_ff @(posedge sclk)
      ring[ring_write] <= {lane_marker[l], lane_nibble[l]};

    assign {aligned_marker[l], aligned_nibble[l]} = ring[ring_read[l]];
  end

  typedef enum logic [1:0] {D_WAIT, D_MEASURE, D_ALIGNED} deskew_t;
  deskew_t deskew;

  assign measured = deskew == D_MEASURE && &lane_locked && &arrived;

  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n) begin
      deskew   <= D_WAIT;
      arrival  <= '0;
      arrived  <= '0;
      span     <= '0;
      failures <= '0;
      retrain  <= 1'b0;
    end else begin
      retrain <= 1'b0;
      case (deskew)
        D_WAIT:
          if (&lane_locked && |lane_marker) begin
            for (int l = 0; l < LANES; l++) arrival[l] <= ring_next;
            arrived <= lane_marker;
            span    <= (SKEW_BITS + 1)'(1);
            deskew  <= D_MEASURE;
          end

        D_MEASURE:
          if (!(&lane_locked)) begin
            deskew <= D_WAIT;
          end else if (&arrived) begin
            failures <= '0;
            deskew   <= D_ALIGNED;
          end else if (span == (SKEW_BITS + 1)'(SKEW_CYCLES)) begin
            // The first marker seen may be a late lane whose partners passed
            // just before, so only repeated failures retrain the lanes
            failures <= failures + 1'b1;
            retrain  <= failures == 2'd3;
            deskew   <= D_WAIT;
          end else begin
            for (int l = 0; l < LANES; l++)
              if (lane_marker[l] && !arrived[l]) arrival[l] <= ring_next;
            arrived <= arrived | lane_marker;
            span    <= span + 1'b1;
          end

        // Markers must stay together, or the lanes are deskewed again
        D_ALIGNED:
          if (!(&lane_locked)) begin
            deskew <= D_WAIT;
          end else if (|aligned_marker && !(&aligned_marker)) begin
            retrain <= 1'b1;
            deskew  <= D_WAIT;
          end

        default: deskew <= D_WAIT;
      endcase
    end

  // WORD ASSEMBLY
  // Block bit 20k + 5j + l of a word is bit j of lane l in set k. The head
  // shifts in every cycle, because a word is pushed only three aligned sets
  // after its block start or the word before it.
  logic [19:0] set_bits;
  logic [1:0]  set_count;
  logic [59:0] word_head;
  logic        word_sob, push, aligned, push_started;
  logic [80:0] push_data;

  assign aligned = deskew == D_ALIGNED;

  always_comb
    for (int j = 0; j < 4; j++)
      for (int l = 0; l < LANES; l++)
        set_bits[19 - (5 * j + l)] = aligned_nibble[l][3 - j];

  // The bridge takes push_data only with push, so it loads every cycle and
  // its 81 flops need no enable from the marker decode
  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n) begin
      word_head <= '0;
      push_data <= '0;
    end else begin
      word_head <= {word_head[39:0], set_bits};
      push_data <= {word_sob, word_head, set_bits};
    end

  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n) begin
      set_count <= '0;
      word_sob  <= 1'b0;
      push      <= 1'b0;
    end else begin
      push <= 1'b0;
      if (!aligned) begin
        set_count <= '0;
        word_sob  <= 1'b0;
      end else begin
        if (&aligned_marker) begin
          set_count <= 2'd1;
          word_sob  <= 1'b1;
        end else begin
          set_count <= set_count + 2'd1;
          if (set_count == 2'd3) begin
            push     <= push_started;
            word_sob <= 1'b0;
          end
        end
      end
    end

  // Words are passed only from the first block start after alignment
  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n)                push_started <= 1'b0;
    else if (!aligned)              push_started <= 1'b0;
    else if (&aligned_marker)       push_started <= 1'b1;

  // SPEED BRIDGE
  logic        fifo_ready;
  logic [80:0] fifo_data;

  bridge_async_fifo #(
    .WIDTH (81),
    .DEPTH (16)
  ) u_fifo (
    .wr_clk    (sclk),
    .wr_rst_n  (sclk_rst_n),
    .wr_active (),
    .wr_valid  (push),
    .wr_ready  (fifo_ready),
    .wr_data   (push_data),
    .wr_level  (),
    .rd_clk    (clk),
    .rd_rst_n  (rst_n),
    .rd_active (),
    .rd_valid  (rx_valid),
    .rd_ready  (1'b1),
    .rd_data   (fifo_data),
    .rd_level  ()
  );

  assign {rx_sob, rx_word} = fifo_data;

  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n)             overflow <= 1'b0;
    else if (push && !fifo_ready) overflow <= 1'b1;

  // STATUS TO THE CORE
  clk_sync_bit u_lock_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .level_in  (aligned),
    .level_out (rx_lock)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_trained
    clk_sync_bit u_sync (
      .clk       (clk),
      .rst_n     (rst_n),
      .level_in  (lane_locked[l]),
      .level_out (lanes_trained[l])
    );
  end

endmodule
