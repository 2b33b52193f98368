// One line port: framer, deframer and its register block.
module psx_line_port
  import psx_pkg::*;
  import psx_line_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // SHELL
  output logic         line_tx_valid,
  input  logic         line_tx_ready,
  output logic [79:0]  line_tx_word,
  input  logic         line_rx_rst_n,
  input  logic         line_rx_lock,
  input  logic         line_rx_valid,
  input  logic         line_rx_sob,
  input  logic [79:0]  line_rx_word,

  // QUEUE MANAGER
  input  logic         ltx_valid,
  input  logic         ltx_first,
  input  logic         ltx_idle,
  input  logic [255:0] ltx_data,
  output logic         lrx_valid,
  output logic         lrx_first,
  output logic [255:0] lrx_data,
  output logic         lrx_flush,

  // SCHEDULER AND POLICERS
  output logic         slot_req,
  output logic [10:0]  slot_num,
  output logic [15:0]  slot_mf,
  output logic         slot_swap,
  output logic [7:0]   rc_service,
  output logic [10:0]  rc_rate,
  output logic [10:0]  rc_acc,
  output logic         pol_slot,
  output logic         pol_swap,
  output logic [7:0]   pol_service,
  output logic [10:0]  pol_rate,

  // RELAY
  output logic         accept_valid,
  output logic [7:0]   accept_num,
  output logic [7:0]   accept_tag,
  output logic [10:0]  accept_rate,
  output position_t    accept_swap,
  output position_t    accept_position,
  input  logic         relay_valid,
  input  logic [7:0]   relay_num,
  input  logic [7:0]   relay_tag,
  input  logic [10:0]  relay_rate,
  input  position_t    relay_swap,
  input  position_t    relay_position,

  // TRACE TAP
  output logic         tap_kept,
  output logic         tap_drop,
  output logic [10:0]  tap_slot,
  output logic [63:0]  tap_header,

  // REGISTERS
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // REGISTER ADDRESSES
  localparam logic [11:0] A_STATUS          = 12'h000;
  localparam logic [11:0] A_CHG_ID          = 12'h002;
  localparam logic [11:0] A_CHG_RATE        = 12'h003;
  localparam logic [11:0] A_CHG_SWAP        = 12'h004;
  localparam logic [11:0] A_CHG_ACC         = 12'h005;
  localparam logic [11:0] A_CHG_COMMIT      = 12'h006;
  localparam logic [11:0] A_RELAY_MATCH     = 12'h007;
  localparam logic [11:0] A_CHG_REFUSED     = 12'h008;
  localparam logic [11:0] A_RELAY_UNMATCHED = 12'h009;
  localparam logic [11:0] A_RELAY_LATE      = 12'h00A;
  localparam logic [11:0] A_BIP_ERRORS      = 12'h00B;
  localparam logic [11:0] A_OH_CRC_ERRORS   = 12'h00C;
  localparam logic [11:0] A_MSG_CRC_ERRORS  = 12'h00D;
  localparam logic [11:0] A_SNAP_CRC_ERRORS = 12'h00E;
  localparam logic [11:0] A_LOCK_LOSSES     = 12'h00F;
  localparam logic [11:0] A_HDR_DROPS       = 12'h010;
  localparam logic [11:0] A_IDLE_DROPS      = 12'h011;
  localparam logic [11:0] A_TX_UNDERRUN     = 12'h012;
  localparam logic [11:0] A_RX_POSITION     = 12'h013;
  localparam logic [11:0] A_RX_LAST_CHANGE  = 12'h014;
  localparam logic [11:0] A_TX_POSITION     = 12'h015;
  localparam logic [11:0] A_RELAY_SWAP      = 12'h016;
  localparam logic [11:0] A_RELAY_WAIT      = 12'h017;
  localparam logic [11:0] A_TX_TABLE_ADDR   = 12'h020;
  localparam logic [11:0] A_TX_TABLE_DATA   = 12'h021;
  localparam logic [11:0] A_RX_TABLE_ADDR   = 12'h022;
  localparam logic [11:0] A_RX_TABLE_DATA   = 12'h023;

  localparam int COUNTERS = 12;
  localparam int C_REFUSED = 0, C_UNMATCHED = 1, C_LATE = 2, C_BIP = 3, C_OH = 4,
                 C_MSG = 5, C_SNAP = 6, C_LOCK = 7, C_HDR = 8, C_IDLE = 9,
                 C_UNDERRUN = 10, C_SPARE = 11;

  // CHANGE REGISTERS
  logic [7:0]  chg_num, chg_tag, match_num, match_tag;
  logic [10:0] chg_rate, chg_phase, chg_acc, match_rate;
  position_t   chg_swap, match_swap;
  logic        match_down;
  logic [11:0] match_wait;
  logic        op_commit, op_arm, op_disarm, op_done;
  logic [3:0]  op_refused, refused_reasons;
  logic        relay_unmatched;
  logic [3:0]  relay_late, late_reasons;

  // STATUS FROM THE UNITS
  change_state_t change_state;
  position_t   prep_position, rx_position;
  logic        rx_locked, far_rdi, position_known, pend_valid;
  logic [7:0]  pend_tag, last_num;
  logic [3:0]  bip_errors;
  logic        oh_crc_error, msg_crc_error, snap_crc_error, lock_loss;
  logic        hdr_drop, idle_drop, underrun;

  // TABLE ACCESS
  logic [7:0]  tx_table_addr, rx_table_addr;
  logic        tx_table_req, tx_table_we, tx_table_ack;
  logic [21:0] tx_table_rdata;
  logic        rx_table_req, rx_table_ack;
  logic [21:0] rx_table_rdata;
  logic [21:0] table_wdata;

  psx_line_framer u_framer (
    .clk, .rst_n,
    .line_tx_valid, .line_tx_ready, .line_tx_word,
    .ltx_valid, .ltx_first, .ltx_idle, .ltx_data,
    .slot_req, .slot_num, .slot_mf, .slot_swap, .rc_service, .rc_rate, .rc_acc,
    .pol_slot, .pol_swap, .pol_service, .pol_rate,
    .op_commit, .op_arm, .op_disarm,
    .chg_num, .chg_tag, .chg_rate, .chg_phase, .chg_acc, .chg_swap,
    .match_num, .match_tag, .match_rate, .match_swap, .match_down, .match_wait,
    .op_done, .op_refused,
    .relay_valid, .relay_num, .relay_tag, .relay_rate, .relay_swap, .relay_position,
    .relay_unmatched, .relay_late,
    .table_req   (tx_table_req),
    .table_we    (tx_table_we),
    .table_addr  (tx_table_addr),
    .table_wdata (table_wdata),
    .table_ack   (tx_table_ack),
    .table_rdata (tx_table_rdata),
    .rx_locked,
    .change_state, .prep_position, .underrun
  );

  psx_line_deframer u_deframer (
    .clk, .rst_n,
    .line_rx_rst_n, .line_rx_lock, .line_rx_valid, .line_rx_sob, .line_rx_word,
    .lrx_valid, .lrx_first, .lrx_data, .lrx_flush,
    .accept_valid, .accept_num, .accept_tag, .accept_rate, .accept_swap,
    .table_req   (rx_table_req),
    .table_addr  (rx_table_addr),
    .table_ack   (rx_table_ack),
    .table_rdata (rx_table_rdata),
    .locked      (rx_locked),
    .far_rdi,
    .position    (rx_position),
    .position_known, .pend_valid, .pend_tag, .last_num,
    .bip_errors, .oh_crc_error, .msg_crc_error, .snap_crc_error, .lock_loss,
    .hdr_drop, .idle_drop,
    .tap_kept, .tap_drop, .tap_slot, .tap_header
  );

  assign accept_position = rx_position;

  // COUNTERS
  // Events gather in small pending counts, and one pass per cycle adds the
  // pending count of one counter into a table, so the twelve counters share
  // one adder. The pass skips a cycle in which the host uses the table, and
  // the first pass after reset writes zeros.
  localparam int PENDING_MAX = 31;

  logic [4:0]  pending [COUNTERS];
  logic [3:0]  increment [COUNTERS];
  logic [3:0]  service;
  logic        counters_ready;
  logic        counter_access, counter_write, counter_pass;
  logic [3:0]  counter_select, counter_addr;
  logic [15:0] counter_value, counter_next, counter_shown;
  logic [16:0] counter_sum;
  logic [3:0]  counter_reasons;
  logic        counter_we;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) increment[i] = '0;
    increment[C_REFUSED]   = 4'(op_refused != '0);
    increment[C_UNMATCHED] = 4'(relay_unmatched);
    increment[C_LATE]      = 4'(relay_late != '0);
    increment[C_BIP]       = bip_errors;
    increment[C_OH]        = 4'(oh_crc_error);
    increment[C_MSG]       = 4'(msg_crc_error);
    increment[C_SNAP]      = 4'(snap_crc_error);
    increment[C_LOCK]      = 4'(lock_loss);
    increment[C_HDR]       = 4'(hdr_drop);
    increment[C_IDLE]      = 4'(idle_drop);
    increment[C_UNDERRUN]  = 4'(underrun);
  end

  function automatic logic [4:0] count_up(input logic [4:0] count);
    logic [4:0] next;
    logic       carry;
    carry = 1'b1;
    for (int b = 0; b < 5; b++) begin
      next[b] = count[b] ^ carry;
      carry   = carry & count[b];
    end
    return next;
  endfunction

  // any access to a counter takes the table, a write clears the counter
  assign counter_access = cfg_req && cfg_addr >= A_CHG_REFUSED && cfg_addr <= A_TX_UNDERRUN;
  assign counter_write  = counter_access && cfg_we;
  assign counter_select = 4'(cfg_addr - A_CHG_REFUSED);
  assign counter_pass   = counters_ready && !counter_access;

  assign counter_sum  = {1'b0, counter_value} + 17'(pending[service]);
  assign counter_next = counter_sum[16] ? 16'hFFFF : counter_sum[15:0];
  assign counter_addr = counter_access && counters_ready ? counter_select : service;
  assign counter_we   = counter_write || counter_pass || !counters_ready;
  assign counter_shown = counters_ready ? counter_value : 16'd0;
  assign counter_reasons = cfg_addr[4:0] == A_CHG_REFUSED[4:0] ? refused_reasons :
                           cfg_addr[4:0] == A_RELAY_LATE[4:0]  ? late_reasons : 4'd0;

  psx_regfile_1r1w #(.WIDTH(16), .DEPTH(16)) u_counters (
    .clk     (clk),
    .wr_en   (counter_we),
    .wr_addr (counter_addr),
    .wr_data (counter_pass ? counter_next : 16'd0),
    .rd_addr (counter_addr),
    .rd_data (counter_value)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) pending[i] <= '0;
      service         <= '0;
      counters_ready  <= 1'b0;
      refused_reasons <= '0;
      late_reasons    <= '0;
    end else begin
      service <= service == 4'(COUNTERS - 1) ? 4'd0 : service + 4'd1;
      if (service == 4'(COUNTERS - 1)) counters_ready <= 1'b1;

      // Single events step a count without a carry chain, which is
      // smaller than an adder for five bits.
      for (int i = 0; i < COUNTERS; i++) begin
        logic       taken;
        logic [5:0] total;
        taken = counter_pass && service == 4'(i);
        if (i == C_BIP) begin
          total = (taken ? 6'd0 : 6'(pending[i])) + 6'(increment[i]);
          pending[i] <= total > 6'(PENDING_MAX) ? 5'(PENDING_MAX) : total[4:0];
        end else if (taken) begin
          pending[i] <= 5'(increment[i][0]);
        end else if (increment[i][0] && pending[i] != 5'(PENDING_MAX)) begin
          pending[i] <= count_up(pending[i]);
        end
      end

      if (counter_write && counter_select == 4'(C_REFUSED)) refused_reasons <= '0;
      else refused_reasons <= refused_reasons | op_refused;
      if (counter_write && counter_select == 4'(C_LATE)) late_reasons <= '0;
      else late_reasons <= late_reasons | relay_late;
    end

  // HOST ACCESS
  logic commit_busy, commit_settle;
  logic cfg_low;

  assign cfg_low = cfg_addr[11:6] == '0;   // every register lies below 0x040

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_ack       <= 1'b0;
      cfg_rdata     <= '0;
      {chg_num, chg_tag, chg_rate, chg_phase, chg_acc, chg_swap} <= '0;
      {match_num, match_tag, match_rate, match_down, match_swap} <= '0;
      match_wait    <= '1;
      op_commit     <= 1'b0;
      op_arm        <= 1'b0;
      op_disarm     <= 1'b0;
      tx_table_addr <= '0;
      rx_table_addr <= '0;
      table_wdata   <= '0;
      tx_table_req  <= 1'b0;
      tx_table_we   <= 1'b0;
      rx_table_req  <= 1'b0;
      commit_busy   <= 1'b0;
      commit_settle <= 1'b0;
    end else begin
      cfg_ack   <= 1'b0;
      op_commit <= 1'b0;
      op_arm    <= 1'b0;
      op_disarm <= 1'b0;

      // a commit is acknowledged once it is taken or refused and counted
      if (commit_busy && op_done) begin
        commit_busy   <= 1'b0;
        commit_settle <= 1'b1;
      end
      if (commit_settle && pending[C_REFUSED] == '0) begin
        commit_settle <= 1'b0;
        cfg_ack       <= 1'b1;
      end

      if (tx_table_req && tx_table_ack) begin
        tx_table_req  <= 1'b0;
        cfg_ack       <= 1'b1;
        cfg_rdata     <= {5'd0, tx_table_rdata[21:11], 5'd0, tx_table_rdata[10:0]};
      end
      if (rx_table_req && rx_table_ack) begin
        rx_table_req  <= 1'b0;
        cfg_ack       <= 1'b1;
        cfg_rdata     <= {5'd0, rx_table_rdata[21:11], 5'd0, rx_table_rdata[10:0]};
      end

      if (cfg_req) begin
        cfg_rdata <= '0;
        cfg_ack   <= 1'b1;
        if (cfg_we && cfg_low) begin
          case (12'(cfg_addr[5:0]))
            A_CHG_ID:        {chg_tag, chg_num} <= cfg_wdata[15:0];
            A_CHG_RATE:      {chg_phase, chg_rate} <= {cfg_wdata[26:16], cfg_wdata[10:0]};
            A_CHG_SWAP:      chg_swap <= {cfg_wdata[15:0], cfg_wdata[20:16]};
            A_CHG_ACC:       chg_acc <= cfg_wdata[10:0];
            A_CHG_COMMIT: begin
              op_commit <= cfg_wdata[0] && !cfg_wdata[1];
              op_arm    <= cfg_wdata[1];
              op_disarm <= cfg_wdata[2] && !cfg_wdata[1] && !cfg_wdata[0];
              if (cfg_wdata[2:0] != '0) begin
                commit_busy <= 1'b1;
                cfg_ack     <= 1'b0;
              end
            end
            A_RELAY_MATCH:   {match_down, match_rate, match_tag, match_num} <=
                               {cfg_wdata[31], cfg_wdata[26:16], cfg_wdata[15:0]};
            A_RELAY_SWAP:    match_swap <= {cfg_wdata[15:0], cfg_wdata[20:16]};
            A_RELAY_WAIT:    match_wait <= cfg_wdata[11:0];
            A_TX_TABLE_ADDR: tx_table_addr <= cfg_wdata[7:0];
            A_RX_TABLE_ADDR: rx_table_addr <= cfg_wdata[7:0];
            A_TX_TABLE_DATA: begin
              table_wdata   <= {cfg_wdata[26:16], cfg_wdata[10:0]};
              tx_table_req  <= 1'b1;
              tx_table_we   <= 1'b1;
              cfg_ack       <= 1'b0;
            end
            default: ;
          endcase
        end else if (cfg_low) begin
          case (12'(cfg_addr[5:0]))
            A_STATUS: cfg_rdata <= {22'd0, position_known, pend_valid, 2'd0,
                                    2'(change_state), 1'b0, !line_rx_rst_n, far_rdi, rx_locked};
            A_CHG_ID:          cfg_rdata <= {16'd0, chg_tag, chg_num};
            A_CHG_RATE:        cfg_rdata <= {5'd0, chg_phase, 5'd0, chg_rate};
            A_CHG_SWAP:        cfg_rdata <= {11'd0, chg_swap.blk, chg_swap.mf};
            A_CHG_ACC:         cfg_rdata <= {21'd0, chg_acc};
            A_RELAY_MATCH:     cfg_rdata <= {match_down, 4'd0, match_rate, match_tag, match_num};
            A_CHG_REFUSED, A_RELAY_UNMATCHED, A_RELAY_LATE, A_BIP_ERRORS, A_OH_CRC_ERRORS,
            A_MSG_CRC_ERRORS, A_SNAP_CRC_ERRORS, A_LOCK_LOSSES, A_HDR_DROPS, A_IDLE_DROPS,
            A_TX_UNDERRUN:     cfg_rdata <= {12'd0, counter_reasons, counter_shown};
            A_RX_POSITION:     cfg_rdata <= {11'd0, rx_position.blk, rx_position.mf};
            A_RX_LAST_CHANGE:  cfg_rdata <= {16'd0, pend_tag, last_num};
            A_TX_POSITION:     cfg_rdata <= {11'd0, prep_position.blk, prep_position.mf};
            A_RELAY_SWAP:      cfg_rdata <= {11'd0, match_swap.blk, match_swap.mf};
            A_RELAY_WAIT:      cfg_rdata <= {20'd0, match_wait};
            A_TX_TABLE_ADDR:   cfg_rdata <= {24'd0, tx_table_addr};
            A_RX_TABLE_ADDR:   cfg_rdata <= {24'd0, rx_table_addr};
            A_TX_TABLE_DATA: begin
              tx_table_req  <= 1'b1;
              tx_table_we   <= 1'b0;
              cfg_ack       <= 1'b0;
            end
            A_RX_TABLE_DATA: begin
              rx_table_req  <= 1'b1;
              cfg_ack       <= 1'b0;
            end
            default: ;
          endcase
        end
      end
    end

  logic unused;
  assign unused = ^pending[C_SPARE] ^ ^cfg_wdata[30:27];

endmodule
