// Line framer of one port, with its rate-change state and slot requests.
module psx_line_framer
  import psx_pkg::*;
  import psx_line_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // SHELL
  output logic         line_tx_valid,
  input  logic         line_tx_ready,
  output logic [79:0]  line_tx_word,

  // QUEUE MANAGER
  input  logic         ltx_valid,
  input  logic         ltx_first,
  input  logic         ltx_idle,
  input  logic [255:0] ltx_data,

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

  // CHANGE REQUESTS
  input  logic         op_commit,
  input  logic         op_arm,
  input  logic         op_disarm,
  input  logic [7:0]   chg_num,
  input  logic [7:0]   chg_tag,
  input  logic [10:0]  chg_rate,
  input  logic [10:0]  chg_phase,
  input  logic [10:0]  chg_acc,
  input  position_t    chg_swap,
  input  logic [7:0]   match_num,
  input  logic [7:0]   match_tag,
  input  logic [10:0]  match_rate,
  input  position_t    match_swap,
  input  logic         match_down,
  input  logic [11:0]  match_wait,
  output logic         op_done,
  output logic [3:0]   op_refused,      // range, number, lead, busy

  // RELAY FROM THE OTHER PORT
  input  logic         relay_valid,
  input  logic [7:0]   relay_num,
  input  logic [7:0]   relay_tag,
  input  logic [10:0]  relay_rate,
  input  position_t    relay_swap,
  input  position_t    relay_position,  // received block of the other port
  output logic         relay_unmatched,
  output logic [3:0]   relay_late,      // timed out, dropped, order missed, at once

  // ACTIVE TABLE ACCESS
  input  logic         table_req,
  input  logic         table_we,
  input  logic [7:0]   table_addr,
  input  logic [21:0]  table_wdata,
  output logic         table_ack,
  output logic [21:0]  table_rdata,

  // STATUS
  input  logic         rx_locked,
  output change_state_t change_state,
  output position_t    prep_position,
  output logic         underrun
);

  // CONTAINER BUFFER
  // Four containers of four beats, requested or buffered. Unit i of every
  // beat is kept in bank i, so each bank has its own read row.
  localparam int BUFFERED = 4;
  localparam int BANKS    = 16;

  logic [3:0]   held;
  logic [3:0]   complete;
  logic [1:0]   write_ctn;
  logic [1:0]   write_beat;
  logic [BUFFERED-1:0] ctn_idle;
  logic         request;
  logic         release_ctn;
  logic [3:0]   bank_row  [BANKS];
  logic [15:0]  bank_unit [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    psx_regfile_1r1w #(.WIDTH(16), .DEPTH(4 * BUFFERED)) u_bank (
      .clk     (clk),
      .wr_en   (ltx_valid),
      .wr_addr ({write_ctn, ltx_first ? 2'd0 : write_beat}),
      .wr_data (ltx_data[255 - 16 * b -: 16]),
      .rd_addr (bank_row[b]),
      .rd_data (bank_unit[b])
    );
  end

  localparam header_t IDLE_HEADER = idle_header();

  logic beat3_written;
  assign beat3_written = ltx_valid && !ltx_first && write_beat == 2'd3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ctn  <= '0;
      write_beat <= '0;
      ctn_idle   <= '0;
      held       <= '0;
      complete   <= '0;
    end else begin
      if (ltx_valid) begin
        write_beat <= ltx_first ? 2'd1 : write_beat + 2'd1;
        if (ltx_first) ctn_idle[write_ctn] <= ltx_idle;
        if (beat3_written) write_ctn <= write_ctn + 2'd1;
      end

      held     <= held + 4'(request) - 4'(release_ctn);
      complete <= complete + 4'(beat3_written) - 4'(release_ctn);
    end

  // OVERHEAD PREPARATION
  typedef enum logic [2:0] {
    PREP_IDLE, PREP_SWAP, PREP_READ_A, PREP_READ_B, PREP_TAKE_B, PREP_CRC, PREP_DONE
  } prep_state_t;

  prep_state_t  prep_state;
  position_t    prep_pos;
  logic [6:0]   snap_row;
  logic [231:0] fields;
  logic [7:0]   crc_index;
  logic         sweep_oh, sweep_msg, sweep_snap;
  logic [15:0]  crc_oh, crc_msg, crc_snap;
  logic         oh_ready;
  logic         prep_start;
  logic [CRC_SWEEP-1:0] sweep_order;
  logic         sweep_bit;

  // message of the last commit, sent in every block
  logic         msg_valid;
  logic [7:0]   msg_num, msg_tag;
  logic [10:0]  msg_rate, msg_phase;
  position_t    msg_swap;

  // change in flight
  logic [7:0]   pend_num, pend_tag;
  logic [10:0]  pend_rate, pend_phase, pend_acc;
  position_t    pend_swap;
  logic [7:0]   expect_num, expect_tag;
  logic [10:0]  expect_rate;
  position_t    expect_swap;
  logic         expect_down;
  logic [11:0]  wait_left;

  // active table port
  logic         table_wr;
  logic [7:0]   table_wr_addr, table_rd_addr;
  logic [21:0]  table_wr_data, table_rd_data;
  logic         table_rd;
  logic         prep_uses_table;
  logic         table_read_wait;
  logic [8:0]   clear_count;       // next tag to clear, bit 8 once done
  logic         clearing, clear_write;

  psx_sram_1r1w #(.WIDTH(22), .DEPTH(256), .NO_COLLISION(1)) u_active (
    .clk     (clk),
    .wr_en   (table_wr || clear_write),
    .wr_addr (clear_write ? clear_count[7:0] : table_wr_addr),
    .wr_data (clear_write ? '0 : table_wr_data),
    .rd_en   (table_rd),
    .rd_addr (table_rd_addr),
    .rd_data (table_rd_data)
  );

  logic swap_in_prep;
  assign swap_in_prep = change_state == CHANGE_PENDING && pend_swap == prep_pos;
  assign prep_uses_table = (prep_state == PREP_SWAP && swap_in_prep) ||
                           prep_state == PREP_READ_A || prep_state == PREP_READ_B;

  always_comb begin
    table_wr      = 1'b0;
    table_wr_addr = table_addr;
    table_wr_data = table_wdata;
    table_rd      = 1'b0;
    table_rd_addr = table_addr;
    if (prep_state == PREP_SWAP && swap_in_prep) begin
      table_wr      = 1'b1;
      table_wr_addr = pend_tag;
      table_wr_data = {pend_phase, pend_rate};
    end else if (prep_state == PREP_READ_A) begin
      table_rd      = 1'b1;
      table_rd_addr = {snap_row, 1'b0};
    end else if (prep_state == PREP_READ_B) begin
      table_rd      = 1'b1;
      table_rd_addr = {snap_row, 1'b1};
    end else if (table_req && !table_ack && !table_read_wait) begin
      table_wr = table_we;
      table_rd = !table_we;
    end
  end

  // ACTIVE TABLE CLEAR
  // One tag per cycle after reset, skipping cycles that take a host access.
  // The port raises no request in cycle 0, so tags 0 and 1 are written before
  // block 0 reads them and every snapshot read trails the clear. No read meets
  // a write of its tag, so the table needs no collision logic. The clear would
  // take the write port from a swap, but no swap comes that early, because a
  // commit leads by 8 blocks and a relay waits for lock on the other port.
  assign clearing    = !clear_count[8];
  assign clear_write = clearing && !(table_req && !table_ack && !table_read_wait &&
                                     prep_state != PREP_READ_A && prep_state != PREP_READ_B);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) clear_count <= '0;
    else if (clear_write) clear_count <= clear_count + 9'd1;

  // host access is taken in a cycle the preparation leaves free
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_ack       <= 1'b0;
      table_read_wait <= 1'b0;
      table_rdata     <= '0;
    end else begin
      table_ack       <= 1'b0;
      table_read_wait <= 1'b0;
      if (table_read_wait) begin
        table_ack   <= 1'b1;
        table_rdata <= table_rd_data;
      end
      else if (table_req && !table_ack && !table_read_wait && !prep_uses_table) begin
        if (table_we) table_ack <= 1'b1;
        else table_read_wait <= 1'b1;
      end
    end

  // Bits in sweep order, so the index needs no subtraction. Bits that no CRC
  // covers are left out of the select, the message CRC among them.
  always_comb
    for (int i = 0; i < CRC_SWEEP; i++)
      if (i < OH_CRC_BITS || (i >= MSG_CRC_FIRST && i < MSG_CRC_FIRST + MSG_CRC_BITS) ||
          i >= SNAP_CRC_FIRST)
        sweep_order[i] = fields[231 - i];
      else
        sweep_order[i] = 1'b0;

  assign sweep_bit = sweep_order[crc_index];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      prep_state <= PREP_SWAP;
      prep_pos   <= '0;
      snap_row   <= '0;
      fields     <= '0;
      crc_index  <= '0;
      sweep_oh   <= 1'b0;
      sweep_msg  <= 1'b0;
      sweep_snap <= 1'b0;
      crc_oh     <= '1;
      crc_msg    <= '1;
      crc_snap   <= '1;
      oh_ready   <= 1'b0;
    end else begin
      case (prep_state)
        PREP_IDLE:
          if (prep_start) begin
            prep_pos   <= next_position(prep_pos);
            snap_row   <= snap_row + 7'd1;
            prep_state <= PREP_SWAP;
          end
        PREP_SWAP: begin
          // fields of the block, CRCs still open
          fields <= {3'd0, prep_pos.blk, prep_pos.mf, !rx_locked, 7'd0,
                     8'd0, 16'd0,
                     msg_valid, 7'd0, msg_num, msg_tag, msg_rate, msg_phase,
                     msg_swap.mf, msg_swap.blk, 13'd0, 16'd0,
                     80'd0};
          prep_state <= PREP_READ_A;
        end
        PREP_READ_A: prep_state <= PREP_READ_B;
        PREP_READ_B: begin
          fields[79:48] <= {{snap_row, 1'b0}, table_rd_data[10:0], table_rd_data[21:11], 2'd0};
          prep_state    <= PREP_TAKE_B;
        end
        PREP_TAKE_B: begin
          fields[47:16] <= {{snap_row, 1'b1}, table_rd_data[10:0], table_rd_data[21:11], 2'd0};
          crc_index     <= '0;
          sweep_oh      <= 1'b1;
          crc_oh        <= '1;
          crc_msg       <= '1;
          crc_snap      <= '1;
          prep_state    <= PREP_CRC;
        end
        PREP_CRC: begin
          if (sweep_oh)   crc_oh   <= crc16_step(crc_oh, sweep_bit);
          if (sweep_msg)  crc_msg  <= crc16_step(crc_msg, sweep_bit);
          if (sweep_snap) crc_snap <= crc16_step(crc_snap, sweep_bit);
          if (crc_index == 8'(OH_CRC_BITS - 1))                  sweep_oh   <= 1'b0;
          if (crc_index == 8'(MSG_CRC_FIRST - 1))                sweep_msg  <= 1'b1;
          if (crc_index == 8'(MSG_CRC_FIRST + MSG_CRC_BITS - 1)) sweep_msg  <= 1'b0;
          if (crc_index == 8'(SNAP_CRC_FIRST - 1))               sweep_snap <= 1'b1;
          if (crc_index == 8'(CRC_SWEEP - 1))                    sweep_snap <= 1'b0;
          crc_index <= crc_index + 8'd1;
          if (crc_index == 8'(CRC_SWEEP - 1)) prep_state <= PREP_DONE;
        end
        PREP_DONE: begin
          fields[95:80] <= crc_msg;
          fields[15:0]  <= crc_snap;
          oh_ready      <= 1'b1;
          prep_state    <= PREP_IDLE;
        end
        default: prep_state <= PREP_IDLE;
      endcase
      if (prep_start) oh_ready <= 1'b0;
    end

  // CHANGE STATE
  position_t          lead_from;
  logic signed [15:0] ahead_mf;
  logic               lead_ok, range_ok, number_ok;
  logic               op_busy;
  logic               host_pending, host_arm, host_disarm;

  assign lead_from = prep_pos;

  // one block subtraction, compared with the lead in this and the next multiframe
  localparam logic signed [6:0] LEAD_NEXT_MF = 7'(BLOCKS_PER_MF - MIN_LEAD);
  localparam logic signed [6:0] LEAD_SAME_MF = 7'(-MIN_LEAD);

  function automatic logic lead_fits(input logic signed [15:0] d, input logic [4:0] swap_blk,
                                     input logic [4:0] from_blk);
    logic signed [6:0] behind;
    behind = 7'(from_blk) - 7'(swap_blk);
    if (d < 0 || d > $signed(MAX_AHEAD)) return 1'b0;
    if (d >= 2) return 1'b1;
    if (d == 1) return behind <= LEAD_NEXT_MF;
    return behind <= LEAD_SAME_MF;
  endfunction

  // one lead check, for the relay decision when it is taken, else the host
  position_t lead_swap;
  logic      relay_hit, relay_match, relay_seen, relay_decide;
  logic [2:0] settle;
  assign relay_hit    = relay_valid && change_state == CHANGE_ARMED && relay_tag == expect_tag;
  assign relay_match  = relay_num == expect_num && relay_rate == expect_rate &&
                        relay_swap == expect_swap;
  assign relay_decide = relay_seen && settle == 3'd4 && change_state == CHANGE_ARMED;
  assign lead_swap    = relay_decide ? pend_swap : chg_swap;

  assign ahead_mf  = mf_delta(lead_swap.mf, lead_from.mf);
  assign lead_ok   = lead_fits(ahead_mf, lead_swap.blk, lead_from.blk);
  assign range_ok  = chg_rate <= RATE_MAX && chg_phase <= ACC_MAX && chg_acc <= ACC_MAX &&
                     chg_swap.blk <= 5'(BLOCKS_PER_MF - 1);
  assign number_ok = !msg_valid || chg_num != msg_num;   // the message is the last change
  assign op_busy   = change_state != CHANGE_IDLE;

  // RELAY ORDER
  // Blocks to the armed swap from the block being prepared, against blocks
  // to the incoming swap from the block being received. Their difference is
  // 24 * mf_diff + blk_diff, whose sign needs only mf_diff from -1 to 1. The
  // incoming swap is the armed one, since a match must carry it. The terms
  // are registered in three stages, so a decision waits four quiet cycles
  // after a block start, an offered change or a host operation.
  logic signed [15:0] incoming_mf, outgoing_mf;
  logic signed [6:0]  incoming_blk, outgoing_blk, blk_diff;
  logic signed [16:0] mf_diff;
  logic signed [7:0]  near_diff;
  logic               mf_minus_one, mf_zero, mf_one;
  logic               incoming_zero, incoming_one;
  logic               incoming_far, incoming_passed, sooner, later;
  logic               reach_below, reach_edge, outgoing_back, within_reach;
  logic               armed_ok;
  position_t          relay_at;

  assign mf_minus_one  = &mf_diff;
  assign mf_zero       = mf_diff == '0;
  assign mf_one        = mf_diff == 17'sd1;
  assign near_diff     = 8'(blk_diff) + (mf_minus_one ? -8'sd24 : mf_one ? 8'sd24 : 8'sd0);
  assign incoming_zero = incoming_mf == '0;
  assign incoming_one  = incoming_mf == 16'sd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      {incoming_mf, outgoing_mf, incoming_blk, outgoing_blk, blk_diff, mf_diff} <= '0;
      {incoming_far, incoming_passed, sooner, later} <= '0;
      {reach_below, reach_edge, outgoing_back, within_reach} <= '0;
      settle <= '0;
    end else begin
      incoming_mf  <= mf_delta(expect_swap.mf, relay_position.mf);
      incoming_blk <= 7'(expect_swap.blk) - 7'(relay_position.blk);
      outgoing_mf  <= mf_delta(pend_swap.mf, prep_pos.mf);
      outgoing_blk <= 7'(pend_swap.blk) - 7'(prep_pos.blk);

      mf_diff      <= 17'(outgoing_mf) - 17'(incoming_mf);
      blk_diff     <= outgoing_blk - incoming_blk;

      // D_out is under 1,536 blocks for a multiframe difference under 64, and
      // for 64 when the swap has the lower block number. The two compares are
      // joined a stage later.
      reach_below   <= outgoing_mf[15:$clog2(RELAY_REACH)] == '0;
      reach_edge    <= outgoing_mf == 16'(RELAY_REACH);
      outgoing_back <= outgoing_blk[6];
      within_reach  <= reach_below || (reach_edge && outgoing_back);

      // A swap at once lands on the block after the one being prepared, so
      // it keeps the order of an increase from three blocks and of a
      // decrease from the incoming swap on. The block part lies within -23
      // to 23.
      incoming_far    <= (!incoming_mf[15] && !incoming_zero && !incoming_one) ||
                         (incoming_one && incoming_blk != -7'sd22 && incoming_blk != -7'sd23) ||
                         (incoming_zero && !incoming_blk[6] &&
                          (incoming_blk[5:2] != '0 || incoming_blk[1:0] == 2'd3));
      incoming_passed <= incoming_mf[15] || (incoming_zero && (incoming_blk[6] || incoming_blk == '0));

      // an increase at least two blocks nearer, a decrease at least one farther
      sooner <= (mf_diff[16] && !mf_minus_one) ||
                ((mf_minus_one || mf_zero || mf_one) && near_diff[7] && !(&near_diff));
      later  <= (!mf_diff[16] && !mf_zero && !mf_one) ||
                ((mf_minus_one || mf_zero || mf_one) && !near_diff[7] && near_diff != '0);

      if (prep_start || relay_valid || op_done) settle <= '0;
      else if (settle != 3'd4) settle <= settle + 3'd1;
    end

  assign armed_ok = lead_ok && within_reach && (expect_down ? later : sooner);
  assign relay_at = armed_ok ? pend_swap : next_position(prep_pos);

  logic swap_request;
  logic arm_expired;
  logic acc_start;
  logic [1:0]  acc_stage;          // 0 idle, 1 block step, 2 blocks
  logic [5:0]  acc_count;
  logic [10:0] acc_step, acc_a, acc_mod;
  logic [11:0] acc_sum;
  logic [11:0] acc_less;           // borrow in bit 11, the sum is below 2304

  assign arm_expired = change_state == CHANGE_ARMED && prep_start && wait_left == '0 &&
                       !relay_hit && !relay_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      change_state    <= CHANGE_IDLE;
      host_pending    <= 1'b0;
      host_arm        <= 1'b0;
      host_disarm     <= 1'b0;
      op_done         <= 1'b0;
      op_refused      <= '0;
      relay_unmatched <= 1'b0;
      relay_late      <= '0;
      relay_seen      <= 1'b0;
      acc_start       <= 1'b0;
      msg_valid       <= 1'b0;
      wait_left       <= '0;
      {msg_num, msg_tag, msg_rate, msg_phase, msg_swap} <= '0;
      {pend_num, pend_tag, pend_rate, pend_phase, pend_acc, pend_swap} <= '0;
      {expect_num, expect_tag, expect_rate, expect_swap, expect_down} <= '0;
    end else begin
      op_done         <= 1'b0;
      op_refused      <= '0;
      relay_unmatched <= 1'b0;
      relay_late      <= '0;
      acc_start       <= 1'b0;

      // hold a host operation while a relay match is decided
      if (op_commit || op_arm || op_disarm) begin
        host_pending <= 1'b1;
        host_arm     <= op_arm;
        host_disarm  <= op_disarm;
      end

      if (swap_request) change_state <= CHANGE_IDLE;
      if (acc_stage == 2'd2 && acc_count != '0) pend_acc <= acc_mod;
      if (change_state == CHANGE_ARMED && prep_start && wait_left != '0)
        wait_left <= wait_left - 12'd1;

      if (relay_hit) begin
        if (relay_match) relay_seen <= 1'b1;
        else relay_unmatched <= 1'b1;
      end

      if (relay_decide) begin
        relay_seen <= 1'b0;
        if (armed_ok || !expect_down || incoming_passed) begin
          change_state <= CHANGE_PENDING;
          msg_valid    <= 1'b1;
          {msg_num, msg_tag, msg_rate, msg_phase, msg_swap} <=
            {pend_num, pend_tag, pend_rate, pend_phase, relay_at};
          pend_swap    <= relay_at;
          if (!armed_ok) begin
            // The accumulator is worked out again for the new swap block
            // before its slot is requested, at least 864 cycles later.
            pend_acc     <= pend_phase;
            acc_start    <= 1'b1;
            relay_late   <= {2'b00, !expect_down && !incoming_far, 1'b1};
          end
        end else begin
          relay_late   <= 4'b0100;
          change_state <= CHANGE_IDLE;
        end
      end else if (arm_expired) begin
        relay_late   <= 4'b1000;
        change_state <= CHANGE_IDLE;
      end else if (host_pending && !op_commit && !op_arm && !op_disarm && !swap_request &&
                   !relay_hit && !relay_seen) begin
        host_pending <= 1'b0;
        op_done      <= 1'b1;
        if (host_disarm) begin
          if (change_state == CHANGE_ARMED) change_state <= CHANGE_IDLE;
        end else if (op_busy || !lead_ok || !number_ok || !range_ok) begin
          op_refused <= {!range_ok, !number_ok, !lead_ok, op_busy};
        end else begin
          {pend_num, pend_tag, pend_rate, pend_phase, pend_acc, pend_swap} <=
            {chg_num, chg_tag, chg_rate, chg_phase, chg_acc, chg_swap};
          {expect_num, expect_tag, expect_rate, expect_swap, expect_down} <=
            {match_num, match_tag, match_rate, match_swap, match_down};
          wait_left <= match_wait;
          if (host_arm) change_state <= CHANGE_ARMED;
          else begin
            change_state <= CHANGE_PENDING;
            msg_valid    <= 1'b1;
            {msg_num, msg_tag, msg_rate, msg_phase, msg_swap} <=
              {chg_num, chg_tag, chg_rate, chg_phase, chg_swap};
          end
        end
      end
    end

  // ACCUMULATOR OF A SWAP AT ONCE
  // (phase + 48 * rate * block) mod 1152, as 48 additions of the rate for
  // the step of one block and then one addition of the step per block.
  assign acc_a    = acc_stage == 2'd1 ? pend_rate : pend_acc;
  assign acc_sum  = 12'(acc_a) + 12'(acc_step);
  assign acc_less = acc_sum - 12'(SLOTS_PER_MF);
  assign acc_mod  = acc_less[11] ? acc_sum[10:0] : acc_less[10:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      acc_stage <= '0;
      acc_count <= '0;
      acc_step  <= '0;
    end else if (acc_start) begin
      acc_stage <= 2'd1;
      acc_count <= 6'd47;
      acc_step  <= '0;
    end else if (acc_stage == 2'd1) begin
      acc_step  <= acc_mod;
      acc_count <= acc_count - 6'd1;
      if (acc_count == '0) begin
        acc_stage <= 2'd2;
        acc_count <= 6'(pend_swap.blk);
      end
    end else if (acc_stage == 2'd2) begin
      if (acc_count == '0) acc_stage <= 2'd0;
      else acc_count <= acc_count - 6'd1;
    end

  // SLOT REQUESTS
  logic [10:0] req_slot;
  logic [15:0] req_mf;
  logic [4:0]  spacing;
  logic [10:0] swap_slot;

  // slot 0 of the swap block is 48 * block
  assign swap_slot    = {1'b0, pend_swap.blk, 5'd0} + {2'd0, pend_swap.blk, 4'd0};
  assign request      = held < 4'(BUFFERED) && spacing == '0;
  assign swap_request = request && change_state == CHANGE_PENDING &&
                        req_mf == pend_swap.mf && req_slot == swap_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      req_slot    <= '0;
      req_mf      <= '0;
      spacing     <= '0;
      slot_req    <= 1'b0;
      slot_num    <= '0;
      slot_mf     <= '0;
      slot_swap   <= 1'b0;
      rc_service  <= '0;
      rc_rate     <= '0;
      rc_acc      <= '0;
    end else begin
      slot_req  <= request;
      slot_swap <= swap_request;
      if (spacing != '0) spacing <= spacing - 5'd1;
      if (request) begin
        spacing  <= 5'd18;
        slot_num <= req_slot;
        slot_mf  <= req_mf;
        if (req_slot == 11'(SLOTS_PER_MF - 1)) begin
          req_slot <= '0;
          req_mf   <= req_mf + 16'd1;
        end else begin
          req_slot <= req_slot + 11'd1;
        end
      end
      if (swap_request) begin
        rc_service <= pend_tag;
        rc_rate    <= pend_rate;
        rc_acc     <= pend_acc;
      end
    end

  assign pol_slot    = slot_req;
  assign pol_swap    = slot_swap;
  assign pol_service = rc_service;
  assign pol_rate    = rc_rate;

  // WORD SELECTION
  // Slot data is counted in units from slot 0 of the block. A block holds
  // 3,072 data units, a multiple of the buffer, so slot 0 always starts at
  // container 0 and word 10 starts three units before it.
  localparam logic [7:0] WORD10_UNIT = 8'd253;

  logic [9:0]  word_index;
  logic        past_faw, past_fields, in_slots, past_word10;  // word index above 1, 4, 9 and 10
  logic [7:0]  unit_ptr;           // buffer unit of the word's first unit
  logic [3:0]  first_bank;
  logic [2:0]  first_residue;
  logic        crossing;
  logic        word_ready;
  logic        produce;
  logic        fifo_space;

  assign first_bank    = unit_ptr[3:0];
  assign crossing      = unit_ptr[5:0] >= 6'd60;

  always_comb
    case (first_bank)
      4'd0, 4'd5, 4'd10, 4'd15: first_residue = 3'd0;
      4'd1, 4'd6, 4'd11:        first_residue = 3'd1;
      4'd2, 4'd7, 4'd12:        first_residue = 3'd2;
      4'd3, 4'd8, 4'd13:        first_residue = 3'd3;
      default:                  first_residue = 3'd4;
    endcase

  // a bank before the first one holds a unit of the next row
  for (genvar b = 0; b < BANKS; b++) begin : g_row
    if (b == BANKS - 1) begin : g_last
      assign bank_row[b] = unit_ptr[7:4];
    end else begin : g_other
      assign bank_row[b] = (first_bank > 4'(b)) ? unit_ptr[7:4] + 4'd1 : unit_ptr[7:4];
    end
  end

  // Of the banks first_bank to first_bank + 4, exactly one lies in each
  // residue class of 5, counting a wrapped bank as bank + 16. Picking per
  // class and then rotating avoids a 16-way select on every bit.
  logic [15:0] by_residue [5];
  always_comb
    for (int k = 0; k < 5; k++) begin
      by_residue[k] = bank_unit[(k + 15) % 16];
      for (int m = 2; m >= 0; m--)
        if (4'(k + 5 * m) >= first_bank) by_residue[k] = bank_unit[k + 5 * m];
    end

  // Placement of unit j of a word by the first unit's place in its container:
  // crossed into the next container, header unit, unit of the header.
  function automatic logic [4:0][63:0][3:0] unit_places();
    logic [4:0][63:0][3:0] places;
    for (int j = 0; j < 5; j++)
      for (int low = 0; low < 64; low++)
        places[j][low] = {low + j >= 64, (low + j) % 64 < 4, 2'((low + j) % 4)};
    return places;
  endfunction

  localparam logic [4:0][63:0][3:0] PLACES = unit_places();

  logic [3:0]  idle_rotated;
  logic        idle_here, idle_next;
  logic [79:0] by_position, data_word;

  assign idle_rotated = {ctn_idle[0], ctn_idle[3:1]};
  assign idle_here    = ctn_idle[unit_ptr[7:6]];
  assign idle_next    = idle_rotated[unit_ptr[7:6]];

  always_comb begin
    for (int k = 0; k < 5; k++) by_position[79 - 16 * k -: 16] = by_residue[k];
    by_position = rotate_units(by_position, first_residue);
    for (int j = 0; j < 5; j++) begin
      logic [3:0]  place;
      logic [15:0] unit;
      place = PLACES[j][unit_ptr[5:0]];
      unit  = by_position[79 - 16 * j -: 16];
      if (place[3] ? idle_next : idle_here)
        unit = place[2] ? IDLE_HEADER[63 - 16 * place[1:0] -: 16] : '0;
      if (!past_word10 && j < 3) unit = '0;
      data_word[79 - 16 * j -: 16] = unit;
    end
  end

  logic [79:0] raw_word;
  always_comb
    case (word_index)
      10'd0:   raw_word = faw_word(1'b1);
      10'd1:   raw_word = faw_word(1'b0);
      10'd2:   raw_word = fields[231:152];
      10'd3:   raw_word = fields[151:72];
      10'd4:   raw_word = {fields[71:0], 8'd0};
      10'd5, 10'd6, 10'd7, 10'd8, 10'd9: raw_word = '0;
      default: raw_word = data_word;
    endcase

  // a word spanning two containers needs both
  always_comb
    if (!past_fields)                   word_ready = oh_ready;
    else if (!in_slots)                 word_ready = 1'b1;
    else if (!past_word10 || !crossing) word_ready = complete != '0;
    else                                word_ready = complete >= 4'd2;

  assign produce     = word_ready && fifo_space;
  assign prep_start  = produce && word_index == 10'd4;
  assign release_ctn = produce && past_word10 && (crossing || unit_ptr[5:0] == 6'd59);

  // WORD STAGE
  logic [7:0]   bip_running, bip_sent;
  logic [79:0]  patched_word, scrambled_word, keystream;
  logic [119:0] key_window;
  logic [15:0]  crc_full;

  localparam logic [94:0] FIRST_KEY   = prbs_word(PRBS_SEED);
  localparam logic [39:0] KEY_HISTORY = prbs_history();

  assign keystream = word_index == 10'd2 ? FIRST_KEY[79:0] : prbs_next_word(key_window[119:32]);
  assign crc_full  = crc16_byte(crc_oh, bip_sent);

  always_comb begin
    patched_word = raw_word;
    if (word_index == 10'd2) begin
      patched_word[47:40] = bip_sent;
      patched_word[39:24] = crc_full;
    end
    scrambled_word = past_faw ? patched_word ^ keystream : patched_word;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_index  <= '0;
      past_faw    <= 1'b0;
      past_fields <= 1'b0;
      in_slots    <= 1'b0;
      past_word10 <= 1'b0;
      unit_ptr    <= WORD10_UNIT;
      key_window  <= '0;
      bip_running <= '0;
      bip_sent    <= '0;
    end else if (produce) begin
      if (word_index == 10'd1)  past_faw    <= 1'b1;
      if (word_index == 10'd4)  past_fields <= 1'b1;
      if (word_index == 10'd9)  in_slots    <= 1'b1;
      if (word_index == 10'd10) past_word10 <= 1'b1;
      if (past_faw)
        key_window <= {word_index == 10'd2 ? KEY_HISTORY : key_window[39:0], keystream};
      if (in_slots)
        unit_ptr <= word_index == 10'(WORDS_PER_BLOCK - 1) ? WORD10_UNIT : unit_ptr + 8'd5;
      if (past_faw)
        bip_running <= (word_index == 10'd2 ? 8'd0 : bip_running) ^ fold_bytes(scrambled_word);
      if (word_index == 10'(WORDS_PER_BLOCK - 1)) begin
        word_index  <= '0;
        past_faw    <= 1'b0;
        past_fields <= 1'b0;
        in_slots    <= 1'b0;
        past_word10 <= 1'b0;
        bip_sent    <= bip_running ^ fold_bytes(scrambled_word);
      end else begin
        word_index <= word_index + 10'd1;
      end
    end

  // WORD BUFFER
  // Finished words wait in block RAM. Together with the four containers this
  // holds about as much as eight containers, which a filling shell bridge
  // drains at start.
  localparam int WORDS = 52;

  logic [5:0]  word_head, word_tail;
  logic [6:0]  word_count;
  logic        send, started;
  logic        word_sent;          // a word was read since reset
  logic [7:0]  low_byte;

  assign fifo_space = word_count < 7'(WORDS);
  assign send       = started && word_count != '0 && (!line_tx_valid || line_tx_ready);

  // A row is written only while fewer than 52 words wait and read only while
  // one waits, so the head never meets the tail and no collision logic is
  // needed.
  psx_sram_1r1w #(.WIDTH(80), .DEPTH(64), .NO_COLLISION(1)) u_words (
    .clk     (clk),
    .wr_en   (produce),
    .wr_addr (word_tail),
    .wr_data (scrambled_word),
    .rd_en   (send),
    .rd_addr (word_head),
    .rd_data ({line_tx_word[79:8], low_byte})
  );

  // low byte reads as zero from reset to the first word
  assign line_tx_word[7:0] = word_sent ? low_byte : 8'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_head     <= '0;
      word_tail     <= '0;
      word_count    <= '0;
      started       <= 1'b0;
      line_tx_valid <= 1'b0;
      word_sent     <= 1'b0;
      underrun      <= 1'b0;
    end else begin
      underrun   <= 1'b0;
      word_count <= word_count + 7'(produce) - 7'(send);
      if (produce) word_tail <= word_tail + 6'd1;
      if (word_count == 7'(WORDS) && complete == 4'(BUFFERED)) started <= 1'b1;
      if (line_tx_ready) line_tx_valid <= 1'b0;
      if (send) begin
        word_head     <= word_head + 6'd1;
        line_tx_valid <= 1'b1;
        word_sent     <= 1'b1;
      end else if (started && line_tx_valid && line_tx_ready) begin
        underrun <= 1'b1;
      end
    end

  assign prep_position = prep_pos;

endmodule
