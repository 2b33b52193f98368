// Transmit MAC that sends whole frames from the transmit FIFO with an adaptive gap.
module mac_tx #(
  parameter int LEVEL_BITS = 11,
  parameter int WATERMARK  = 512      // FIFO words above which the gap shrinks
) (
  input  logic                  clk,  // gtx
  input  logic                  rst_n,

  // FRAME FIFO READ SIDE
  input  logic                  fifo_active,
  input  logic                  fifo_valid,
  output logic                  fifo_ready,
  input  logic [34:0]           fifo_data,   // last, keep, bytes
  input  logic [LEVEL_BITS-1:0] fifo_level,

  // TO THE I/O CELLS
  output logic                  tx_en,
  output logic                  tx_err,
  output logic [7:0]            tx_data,

  // EVENTS
  output logic                  ev_sent,
  output logic                  ev_short_gap,
  output logic                  ev_abort
);

  localparam int GAP       = 12;
  localparam int GAP_SHORT = 11;

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA} state_t;
  state_t state;

  logic [3:0] gap_left;
  logic [2:0] preamble_left;
  logic [1:0] lane;

  // HEAD WORD
  // The FIFO head is copied into a register before use, because the block
  // RAM output is too slow to steer the FIFO read enable within one clock.
  logic [34:0] head;
  logic        head_valid, head_done;
  logic        word_last;
  logic [1:0]  word_keep;
  logic [31:0] word_bytes;
  logic [7:0]  byte_out;
  logic        word_done;

  assign {word_last, word_keep, word_bytes} = head;
  assign byte_out   = word_bytes[31 - 8*lane -: 8];
  assign word_done  = lane == (word_last ? word_keep : 2'd3);
  assign head_done  = state == DATA && head_valid && word_done;
  assign fifo_ready = fifo_active && (!head_valid || head_done);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head       <= '0;
      head_valid <= 1'b0;
    end else if (!fifo_active) begin
      head_valid <= 1'b0;
    end else if (fifo_ready) begin
      head       <= fifo_data;
      head_valid <= fifo_valid;
    end

  // SEQUENCER
  // A frame is started only with its first word in the head register. The
  // FIFO shows a frame only once it is complete, so the frame cannot underrun.
  logic above_watermark;

  assign above_watermark = fifo_level > LEVEL_BITS'(WATERMARK);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= IDLE;
      gap_left      <= '0;
      preamble_left <= '0;
      lane          <= '0;
      tx_en         <= 1'b0;
      tx_err        <= 1'b0;
      tx_data       <= '0;
      ev_sent       <= 1'b0;
      ev_short_gap  <= 1'b0;
      ev_abort      <= 1'b0;
    end else begin
      ev_sent      <= 1'b0;
      ev_short_gap <= 1'b0;
      ev_abort     <= 1'b0;

      case (state)
        IDLE: begin
          tx_en   <= 1'b0;
          tx_err  <= 1'b0;
          tx_data <= '0;
          if (gap_left != '0) begin
            gap_left <= gap_left - 4'd1;
          end else if (fifo_active && head_valid) begin
            tx_en         <= 1'b1;
            tx_data       <= 8'h55;
            preamble_left <= 3'd6;
            state         <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          tx_en <= 1'b1;
          if (preamble_left == '0) begin
            tx_data <= 8'hD5;
            lane    <= '0;
            state   <= DATA;
          end else begin
            tx_data       <= 8'h55;
            preamble_left <= preamble_left - 3'd1;
          end
        end

        default: begin
          if (head_valid && fifo_active) begin
            tx_en   <= 1'b1;
            tx_data <= byte_out;
            lane    <= lane + 2'd1;
            if (word_done) begin
              lane <= '0;
              if (word_last) begin
                gap_left     <= above_watermark ? 4'(GAP_SHORT) : 4'(GAP);
                ev_sent      <= 1'b1;
                ev_short_gap <= above_watermark;
                state        <= IDLE;
              end
            end
          end else begin
            // The bridge was reset under the frame, so end it with TX_ER
            tx_en    <= 1'b1;
            tx_err   <= 1'b1;
            tx_data  <= '0;
            gap_left <= 4'(GAP);
            ev_abort <= 1'b1;
            state    <= IDLE;
          end
        end
      endcase
    end

endmodule
