// Synchronous 245 FIFO master for an FT232H-style USB bridge chip.
module usb_fifo_if (
  input  logic       clk,          // usb_clk, 60 MHz from the chip
  input  logic       rst_n,

  // CHIP PINS
  input  logic [7:0] usb_d_in,
  output logic [7:0] usb_d_out,
  output logic       usb_d_oe,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  // BYTES FROM THE HOST
  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,

  // BYTES TO THE HOST
  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data,
  input  logic       tx_flush      // end of a response, send it now
);

  localparam int DEPTH = 16;

  // BUFFERS
  logic       rx_push, rx_pop, tx_push, tx_pop;
  logic [7:0] tx_head, tx_next, rx_unused;
  logic [4:0] rx_count, tx_count;

  usb_byte_fifo #(.DEPTH(DEPTH)) u_rx_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rx_push),
    .push_data (usb_d_in),
    .pop       (rx_pop),
    .head      (rx_data),
    .next      (rx_unused),
    .count     (rx_count)
  );

  usb_byte_fifo #(.DEPTH(DEPTH)) u_tx_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (tx_push),
    .push_data (tx_data),
    .pop       (tx_pop),
    .head      (tx_head),
    .next      (tx_next),
    .count     (tx_count)
  );

  assign rx_valid = rx_count != '0;
  assign rx_pop   = rx_valid && rx_ready;
  assign tx_ready = tx_count != 5'(DEPTH);
  assign tx_push  = tx_valid && tx_ready;

  // TRANSFERS
  // A byte moves on every edge where the chip flag and our strobe are both
  // low. The flags are used straight from the pins for this, since the
  // strobes are registered and a late decision would lose or repeat bytes.
  logic rx_room, tx_more;

  assign rx_push = !usb_rd_n && !usb_rxf_n;
  assign tx_pop  = !usb_wr_n && !usb_txe_n;
  assign rx_room = rx_count < 5'(DEPTH - 2);
  assign tx_more = tx_count > 5'(tx_pop);

  // SEQUENCER
  // OE_N is asserted one clock ahead of RD_N, and the bus is never driven
  // in the cycle after OE_N is released.
  typedef enum logic [2:0] {IDLE, TURN, READ, WRITE, FLUSH} state_t;
  state_t state;
  logic   read_last, flush_wanted;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      usb_rd_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_oe_n     <= 1'b1;
      usb_siwu_n   <= 1'b1;
      usb_d_oe     <= 1'b0;
      usb_d_out    <= '0;
      read_last    <= 1'b0;
      flush_wanted <= 1'b0;
    end else begin
      usb_siwu_n <= 1'b1;
      if (tx_flush) flush_wanted <= 1'b1;

      case (state)
        IDLE: begin
          if (!usb_rxf_n && rx_room && (read_last == 1'b0 || usb_txe_n || tx_count == '0)) begin
            usb_oe_n  <= 1'b0;
            read_last <= 1'b1;
            state     <= TURN;
          end else if (!usb_txe_n && tx_count != '0) begin
            usb_d_oe  <= 1'b1;
            usb_d_out <= tx_head;
            usb_wr_n  <= 1'b0;
            read_last <= 1'b0;
            state     <= WRITE;
          end else if (flush_wanted && tx_count == '0) begin
            usb_siwu_n   <= 1'b0;
            flush_wanted <= 1'b0;
            state        <= FLUSH;
          end
        end

        TURN: begin
          usb_rd_n <= 1'b0;
          state    <= READ;
        end

        READ: begin
          if (usb_rxf_n || !rx_room) begin
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
            state    <= IDLE;
          end
        end

        WRITE: begin
          if (tx_pop) usb_d_out <= tx_next;
          if (usb_txe_n || !tx_more) begin
            usb_wr_n <= 1'b1;
            usb_d_oe <= 1'b0;
            state    <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end

  logic unused;
  assign unused = ^rx_unused;

endmodule
