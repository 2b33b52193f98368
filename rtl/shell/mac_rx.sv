// Receive MAC that checks each frame and stores it whole in the receive FIFO.
module mac_rx (
  input  logic        clk,           // RXC
  input  logic        rst_n,

  // FROM THE I/O CELLS
  input  logic        rx_dv,
  input  logic        rx_err,
  input  logic [7:0]  rx_data,

  // FRAME FIFO WRITE SIDE
  input  logic        fifo_active,
  input  logic        fifo_ready,
  output logic        fifo_valid,
  output logic [31:0] fifo_data,
  output logic        fifo_commit,
  output logic        fifo_discard,
  output logic        fifo_patch,        // fifo_data holds the header

  // EVENTS
  output logic        ev_good,
  output logic        ev_fcs,        // bad FCS or RX_ER
  output logic        ev_runt,
  output logic        ev_long,
  output logic        ev_overflow
);

  localparam logic [7:0]  SFD      = 8'hD5;
  localparam logic [7:0]  PREAMBLE = 8'h55;
  localparam logic [31:0] RESIDUE  = 32'hDEBB_20E3;
  localparam int          MIN_LEN  = 64;
  localparam int          MAX_LEN  = 1522;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ (((next[0] ^ data[i]) != 1'b0) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  typedef enum logic [1:0] {HUNT, FRAME, FLUSH, CLOSE} state_t;
  state_t state;

  logic [31:0] crc;
  logic [10:0] length;             // saturates at 2047
  logic [23:0] partial;            // bytes of the open word, by lane
  logic [1:0]  lane;               // bytes in the open word
  logic        error_seen, overflow, too_long;

  logic [7:0]  data_q;
  logic        dv_q, err_q;
  logic        sfd_q;            // data_q is the SFD
  logic        preamble_clean;   // only 0x55 since RX_DV rose

  // DECISION
  // An SFD counts only after a clean preamble, to avoid locking onto a frame
  // that was already running when the port left reset.
  logic start;

  assign start = state == HUNT && dv_q && !err_q && sfd_q && preamble_clean;

  // The CRC and length are final in FLUSH, so their checks are registered
  // there and the commit in CLOSE starts from flops
  logic crc_good, length_good, runt;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc_good    <= 1'b0;
      length_good <= 1'b0;
      runt        <= 1'b0;
    end else if (state == FLUSH) begin
      crc_good    <= crc == RESIDUE;
      length_good <= length >= 11'(MIN_LEN) && !too_long;
      runt        <= length < 11'(MIN_LEN);
    end

  // FRAME STATE
  // A word is written every fourth byte, the open word at the end of the
  // frame in FLUSH, and the header with the length in CLOSE.
  logic write_word;
  logic [31:0] word;

  // Each byte of the open word stays in its own lane, so the word at the
  // end of a frame only needs the lanes past the last byte cleared.
  always_comb begin
    write_word = 1'b0;
    word       = {partial, data_q};
    if (state == FRAME && dv_q && lane == 2'd3 && !too_long) write_word = 1'b1;
    if (state == FLUSH && lane != 2'd0) begin
      write_word = 1'b1;
      word[7:0]  = 8'h0;
      if (lane != 2'd3) word[15:8]  = 8'h0;
      if (lane == 2'd1) word[23:16] = 8'h0;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= HUNT;
      partial    <= '0;
      overflow   <= 1'b0;
      dv_q       <= 1'b0;
      err_q      <= 1'b0;
      data_q     <= '0;
      sfd_q      <= 1'b0;
      preamble_clean <= 1'b0;
    end else begin
      dv_q   <= rx_dv;
      err_q  <= rx_err;
      data_q <= rx_data;
      sfd_q  <= rx_data == SFD;

      if (!dv_q)                  preamble_clean <= 1'b1;
      else if (data_q != PREAMBLE) preamble_clean <= 1'b0;

      case (state)
        HUNT: begin
          overflow   <= !(fifo_active && fifo_ready);
          if (start) state <= FRAME;
        end

        FRAME: begin
          if (dv_q) begin
            if (lane != 2'd3) partial[23 - 8*lane -: 8] <= data_q;
            if (write_word && !(fifo_active && fifo_ready)) overflow <= 1'b1;
          end else begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (write_word && !(fifo_active && fifo_ready)) overflow <= 1'b1;
          state <= CLOSE;
        end

        default: state <= HUNT;
      endcase
    end

  // FRAME CHECKS
  // These restart in HUNT, which every frame passes through after reset, so
  // they take no reset of their own and the restart can use the flops'
  // synchronous set and clear.
  always_ff @(posedge clk)
    if (state == HUNT) begin
      crc        <= '1;
      length     <= '0;
      lane       <= '0;
      error_seen <= 1'b0;
      too_long   <= 1'b0;
    end else if (state == FRAME && dv_q) begin
      crc  <= crc32_byte(crc, data_q);
      lane <= lane + 2'd1;
      if (length != '1) length <= length + 11'd1;
      if (length == 11'(MAX_LEN)) too_long <= 1'b1;
      if (err_q) error_seen <= 1'b1;
    end

  // FIFO WRITES
  // The first word of a frame is a header slot, written as zero when the SFD
  // arrives and patched with the length once the frame is known to be good.
  logic good_frame;

  assign good_frame = state == CLOSE && !overflow && !error_seen && crc_good && length_good;

  always_comb begin
    fifo_valid   = 1'b0;
    fifo_data    = word;
    fifo_commit  = 1'b0;
    fifo_discard = 1'b0;
    fifo_patch   = 1'b0;

    if (start) begin
      fifo_valid = 1'b1;
      fifo_data  = '0;
    end
    if (write_word && !overflow) fifo_valid = 1'b1;
    if (state == CLOSE) begin
      fifo_data    = {21'h0, length};
      fifo_patch   = good_frame;
      fifo_commit  = good_frame;
      fifo_discard = !good_frame;
    end
  end

  // EVENTS
  // One clock after CLOSE, which only delays the tallies
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ev_good     <= 1'b0;
      ev_overflow <= 1'b0;
      ev_long     <= 1'b0;
      ev_runt     <= 1'b0;
      ev_fcs      <= 1'b0;
    end else begin
      ev_good     <= good_frame;
      ev_overflow <= state == CLOSE && overflow;
      ev_long     <= state == CLOSE && !overflow && too_long;
      ev_runt     <= state == CLOSE && !overflow && !too_long && runt;
      ev_fcs      <= state == CLOSE && !overflow && length_good && (error_seen || !crc_good);
    end

endmodule
