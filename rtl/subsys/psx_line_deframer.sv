// Line deframer of one port, with its receive rate table.
module psx_line_deframer
  import psx_pkg::*;
  import psx_line_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // SHELL
  input  logic         line_rx_rst_n,
  input  logic         line_rx_lock,
  input  logic         line_rx_valid,
  input  logic         line_rx_sob,
  input  logic [79:0]  line_rx_word,

  // QUEUE MANAGER
  output logic         lrx_valid,
  output logic         lrx_first,
  output logic [255:0] lrx_data,
  output logic         lrx_flush,

  // ACCEPTED CHANGES, TO THE RELAY
  output logic         accept_valid,
  output logic [7:0]   accept_num,
  output logic [7:0]   accept_tag,
  output logic [10:0]  accept_rate,
  output position_t    accept_swap,

  // RECEIVE TABLE ACCESS
  input  logic         table_req,
  input  logic [7:0]   table_addr,
  output logic         table_ack,
  output logic [21:0]  table_rdata,

  // STATUS AND EVENTS
  output logic         locked,
  output logic         far_rdi,
  output position_t    position,
  output logic         position_known,
  output logic         pend_valid,
  output logic [7:0]   pend_tag,
  output logic [7:0]   last_num,
  output logic [3:0]   bip_errors,
  output logic         oh_crc_error,
  output logic         msg_crc_error,
  output logic         snap_crc_error,
  output logic         lock_loss,
  output logic         hdr_drop,
  output logic         idle_drop,

  // TRACE TAP
  output logic         tap_kept,        // a judged data container is kept
  output logic         tap_drop,        // a container is dropped for its hcs
  output logic [10:0]  tap_slot,        // received slot of the judged header
  output logic [63:0]  tap_header
);

  localparam logic [79:0] FAW_HIGH = faw_word(1'b1);
  localparam logic [79:0] FAW_LOW  = faw_word(1'b0);

  logic rx_clear;
  logic word_in;
  assign rx_clear = !line_rx_rst_n;
  assign word_in  = line_rx_valid && line_rx_lock && line_rx_rst_n;

  // BLOCK LOCK
  logic       aligned;
  logic [9:0] next_index, index;
  logic [1:0] hits;
  logic [2:0] misses;
  logic       faw_high_ok;
  logic       in_block;
  logic       drop_lock;
  logic       faw_check, faw_hit;

  assign index     = aligned ? next_index : 10'd0;
  assign faw_check = word_in && (aligned || line_rx_sob) && index == 10'd1;
  assign faw_hit   = faw_high_ok && line_rx_word == FAW_LOW;
  assign drop_lock = locked && (!line_rx_lock ||
                     (faw_check && !faw_hit && misses == 3'd3));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      aligned     <= 1'b0;
      next_index  <= '0;
      hits        <= '0;
      misses      <= '0;
      faw_high_ok <= 1'b0;
      locked      <= 1'b0;
      in_block    <= 1'b0;
      lock_loss   <= 1'b0;
    end else if (rx_clear) begin
      aligned     <= 1'b0;
      next_index  <= '0;
      hits        <= '0;
      misses      <= '0;
      faw_high_ok <= 1'b0;
      locked      <= 1'b0;
      in_block    <= 1'b0;
      lock_loss   <= 1'b0;
    end else begin
      lock_loss <= drop_lock;
      if (drop_lock || !line_rx_lock) begin
        aligned  <= 1'b0;
        locked   <= 1'b0;
        in_block <= 1'b0;
        hits     <= '0;
        misses   <= '0;
      end else if (word_in && (aligned || line_rx_sob)) begin
        aligned    <= 1'b1;
        next_index <= (index == 10'(WORDS_PER_BLOCK - 1)) ? 10'd0 : index + 10'd1;
        if (index == 10'd0) faw_high_ok <= line_rx_word == FAW_HIGH;
        if (index == 10'(WORDS_PER_BLOCK - 1)) in_block <= 1'b0;
        if (faw_check) begin
          if (locked) begin
            misses   <= faw_hit ? 3'd0 : misses + 3'd1;
            in_block <= 1'b1;
          end else if (faw_hit) begin
            hits <= hits + 2'd1;
            if (hits == 2'd2) begin
              locked   <= 1'b1;
              in_block <= 1'b1;
              hits     <= '0;
            end
          end else begin
            // restart the search at the next block start
            aligned <= 1'b0;
            hits    <= '0;
          end
        end
      end
    end

  // DESCRAMBLER AND BIP-8
  localparam logic [94:0] FIRST_KEY   = prbs_word(PRBS_SEED);
  localparam logic [39:0] KEY_HISTORY = prbs_history();

  logic         processing;
  logic [119:0] key_window;
  logic [79:0]  keystream;
  logic [79:0]  clear_word;
  logic [7:0]   bip_running, bip_calc;
  logic         bip_calc_valid;

  assign processing = word_in && aligned && in_block && index >= 10'd2;
  assign keystream  = index == 10'd2 ? FIRST_KEY[79:0] : prbs_next_word(key_window[119:32]);
  assign clear_word = line_rx_word ^ keystream;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      key_window     <= '0;
      bip_running    <= '0;
      bip_calc       <= '0;
      bip_calc_valid <= 1'b0;
      bip_errors     <= '0;
    end else if (rx_clear || drop_lock) begin
      bip_calc_valid <= 1'b0;
      bip_errors     <= '0;
    end else begin
      bip_errors <= '0;
      if (processing) begin
        key_window  <= {index == 10'd2 ? KEY_HISTORY : key_window[39:0], keystream};
        bip_running <= (index == 10'd2 ? 8'd0 : bip_running) ^ fold_bytes(line_rx_word);
        if (index == 10'd2 && bip_calc_valid)
          bip_errors <= 4'($countones(clear_word[47:40] ^ bip_calc));
        if (index == 10'(WORDS_PER_BLOCK - 1)) begin
          bip_calc       <= bip_running ^ fold_bytes(line_rx_word);
          bip_calc_valid <= 1'b1;
        end
      end
    end

  // OVERHEAD CAPTURE
  logic [239:0] captured;         // block bits 160 to 399
  logic         capture_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      captured     <= '0;
      capture_done <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      if (processing && index <= 10'd4) begin
        captured <= {captured[159:0], clear_word};
        if (index == 10'd4) capture_done <= 1'b1;
      end
    end

  // field of block bits first to last
  function automatic logic [15:0] field(input logic [239:0] c, input int first, input int last);
    logic [15:0] value;
    value = '0;
    for (int b = first; b <= last; b++) value = {value[14:0], c[399 - b]};
    return value;
  endfunction

  logic [4:0]  f_blk;
  logic [15:0] f_mf;
  logic        f_rdi;
  logic [15:0] f_oh_crc, f_msg_crc, f_snap_crc;
  logic        f_msg_valid;
  logic [7:0]  f_num, f_tag, f_tag_a, f_tag_b;
  logic [10:0] f_rate, f_phase, f_rate_a, f_phase_a, f_rate_b, f_phase_b;
  position_t   f_swap;
  logic [7:0]  f_blk_full;

  assign f_blk_full  = 8'(field(captured, 160, 167));
  assign f_blk       = f_blk_full[4:0];
  assign f_mf        = field(captured, 168, 183);
  assign f_rdi       = captured[399 - 184];
  assign f_oh_crc    = field(captured, 200, 215);
  assign f_msg_valid = captured[399 - 216];
  assign f_num       = 8'(field(captured, 224, 231));
  assign f_tag       = 8'(field(captured, 232, 239));
  assign f_rate      = 11'(field(captured, 240, 250));
  assign f_phase     = 11'(field(captured, 251, 261));
  assign f_swap.mf   = field(captured, 262, 277);
  assign f_swap.blk  = 5'(field(captured, 278, 282));
  assign f_msg_crc   = field(captured, 296, 311);
  assign f_tag_a     = 8'(field(captured, 312, 319));
  assign f_rate_a    = 11'(field(captured, 320, 330));
  assign f_phase_a   = 11'(field(captured, 331, 341));
  assign f_tag_b     = 8'(field(captured, 344, 351));
  assign f_rate_b    = 11'(field(captured, 352, 362));
  assign f_phase_b   = 11'(field(captured, 363, 373));
  assign f_snap_crc  = field(captured, 376, 391);

  // OVERHEAD CHECK AND RATE TABLE
  typedef enum logic [3:0] {
    CHECK_IDLE, CHECK_CRC, CHECK_POSITION, CHECK_PENDING, CHECK_MESSAGE,
    CHECK_ACCEPT, CHECK_SNAP_A, CHECK_SNAP_B
  } check_state_t;

  check_state_t check_state;
  logic [7:0]   crc_index;
  logic         sweep_oh, sweep_msg, sweep_snap;
  logic [15:0]  crc_oh, crc_msg, crc_snap;
  logic         crc_bit;
  logic         oh_ok, msg_ok, snap_ok, fresh;
  logic         has_num;
  logic [10:0]  pend_rate, pend_phase;
  position_t    pend_swap;

  logic         table_wr;
  logic [7:0]   table_wr_addr;
  logic [21:0]  table_wr_data;
  logic [8:0]   clear_count;       // next tag to clear, bit 8 once done
  logic         clearing;

  assign crc_bit = captured[239 - crc_index];
  assign oh_ok   = crc_oh == f_oh_crc && f_blk_full <= 8'(BLOCKS_PER_MF - 1);
  assign msg_ok  = crc_msg == f_msg_crc;
  assign snap_ok = crc_snap == f_snap_crc;
  assign fresh   = f_msg_valid && msg_ok && position_known && !(has_num && f_num == last_num);

  // one position comparison, for the received swap or the pending one
  logic swap_reached;
  assign swap_reached = reached(check_state == CHECK_ACCEPT ? f_swap : pend_swap, position);

  always_comb begin
    table_wr      = 1'b0;
    table_wr_addr = pend_tag;
    table_wr_data = {pend_phase, pend_rate};
    case (check_state)
      CHECK_PENDING: table_wr = pend_valid && position_known && swap_reached;
      CHECK_MESSAGE: table_wr = fresh && pend_valid;
      CHECK_ACCEPT: begin
        table_wr      = swap_reached;
        table_wr_addr = f_tag;
        table_wr_data = {f_phase, f_rate};
      end
      CHECK_SNAP_A: begin
        table_wr      = snap_ok;
        table_wr_addr = f_tag_a;
        table_wr_data = {f_phase_a, f_rate_a};
      end
      CHECK_SNAP_B: begin
        table_wr      = snap_ok;
        table_wr_addr = f_tag_b;
        table_wr_data = {f_phase_b, f_rate_b};
      end
      default: ;
    endcase
  end

  // The clear after reset takes one tag per cycle. It ends long before the
  // first block is checked, which needs lock on three blocks.
  assign clearing = !clear_count[8];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) clear_count <= '0;
    else if (clearing) clear_count <= clear_count + 9'd1;

  psx_sram_1r1w #(.WIDTH(22), .DEPTH(256)) u_table (
    .clk     (clk),
    .wr_en   (table_wr || clearing),
    .wr_addr (clearing ? clear_count[7:0] : table_wr_addr),
    .wr_data (clearing ? '0 : table_wr_data),
    .rd_en   (table_req),
    .rd_addr (table_addr),
    .rd_data (table_rdata)
  );

  logic table_wait;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_wait <= 1'b0;
      table_ack  <= 1'b0;
    end else begin
      table_wait <= table_req && !table_wait && !table_ack;
      table_ack  <= table_wait;
    end

  // Table, pending change and last number survive a receive reset so that a
  // pulled line clock keeps the agreed rates.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pend_valid <= 1'b0;
      has_num    <= 1'b0;
      last_num   <= '0;
      {pend_tag, pend_rate, pend_phase, pend_swap} <= '0;
    end else begin
      case (check_state)
        CHECK_PENDING: if (table_wr) pend_valid <= 1'b0;
        CHECK_MESSAGE: if (table_wr) pend_valid <= 1'b0;
        CHECK_ACCEPT: begin
          has_num  <= 1'b1;
          last_num <= f_num;
          if (!swap_reached) begin
            pend_valid <= 1'b1;
            {pend_tag, pend_rate, pend_phase, pend_swap} <= {f_tag, f_rate, f_phase, f_swap};
          end
        end
        default: ;
      endcase
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      check_state    <= CHECK_IDLE;
      crc_index      <= '0;
      sweep_oh       <= 1'b0;
      sweep_msg      <= 1'b0;
      sweep_snap     <= 1'b0;
      crc_oh         <= '1;
      crc_msg        <= '1;
      crc_snap       <= '1;
      position       <= '0;
      position_known <= 1'b0;
      far_rdi        <= 1'b0;
      oh_crc_error   <= 1'b0;
      msg_crc_error  <= 1'b0;
      snap_crc_error <= 1'b0;
      accept_valid   <= 1'b0;
      accept_num     <= '0;
      accept_tag     <= '0;
      accept_rate    <= '0;
      accept_swap    <= '0;
    end else if (rx_clear) begin
      check_state    <= CHECK_IDLE;
      position_known <= 1'b0;
      far_rdi        <= 1'b0;
      oh_crc_error   <= 1'b0;
      msg_crc_error  <= 1'b0;
      snap_crc_error <= 1'b0;
      accept_valid   <= 1'b0;
    end else begin
      oh_crc_error   <= 1'b0;
      msg_crc_error  <= 1'b0;
      snap_crc_error <= 1'b0;
      accept_valid   <= 1'b0;
      if (drop_lock) position_known <= 1'b0;

      case (check_state)
        CHECK_IDLE:
          if (capture_done) begin
            crc_index   <= '0;
            sweep_oh    <= 1'b1;
            sweep_msg   <= 1'b0;
            sweep_snap  <= 1'b0;
            crc_oh      <= '1;
            crc_msg     <= '1;
            crc_snap    <= '1;
            check_state <= CHECK_CRC;
          end
        CHECK_CRC: begin
          if (sweep_oh)   crc_oh   <= crc16_step(crc_oh, crc_bit);
          if (sweep_msg)  crc_msg  <= crc16_step(crc_msg, crc_bit);
          if (sweep_snap) crc_snap <= crc16_step(crc_snap, crc_bit);
          if (crc_index == 8'd39)                                sweep_oh   <= 1'b0;
          if (crc_index == 8'(MSG_CRC_FIRST - 1))                sweep_msg  <= 1'b1;
          if (crc_index == 8'(MSG_CRC_FIRST + MSG_CRC_BITS - 1)) sweep_msg  <= 1'b0;
          if (crc_index == 8'(SNAP_CRC_FIRST - 1))               sweep_snap <= 1'b1;
          crc_index <= crc_index + 8'd1;
          if (crc_index == 8'(CRC_SWEEP - 1)) check_state <= CHECK_POSITION;
        end
        CHECK_POSITION: begin
          if (oh_ok) begin
            position.mf    <= f_mf;
            position.blk   <= f_blk;
            position_known <= 1'b1;
            far_rdi        <= f_rdi;
          end else begin
            oh_crc_error <= 1'b1;
            if (position_known) position <= next_position(position);
          end
          check_state <= CHECK_PENDING;
        end
        CHECK_PENDING: check_state <= CHECK_MESSAGE;
        CHECK_MESSAGE: begin
          msg_crc_error <= !msg_ok;
          check_state   <= fresh ? CHECK_ACCEPT : CHECK_SNAP_A;
        end
        CHECK_ACCEPT: begin
          accept_valid <= 1'b1;
          accept_num   <= f_num;
          accept_tag   <= f_tag;
          accept_rate  <= f_rate;
          accept_swap  <= f_swap;
          check_state  <= CHECK_SNAP_A;
        end
        CHECK_SNAP_A: begin
          snap_crc_error <= !snap_ok;
          check_state    <= CHECK_SNAP_B;
        end
        CHECK_SNAP_B: check_state <= CHECK_IDLE;
        default: check_state <= CHECK_IDLE;
      endcase
    end

  // SLOT BUFFER
  // Four containers in sixteen banks of 16-bit units, unit i of every beat in
  // bank i, so a beat leaves as one row of all banks. A word fills five
  // consecutive banks, each at its own row.
  localparam int BANKS = 16;
  localparam logic [5:0] WORD10_UNIT = 6'd61;

  logic         slot_word;
  logic [5:0]   write_unit;       // container unit of the word's first unit
  logic [3:0]   first_bank;
  logic [2:0]   first_residue;
  logic [1:0]   write_ctn, next_ctn, read_ctn, out_beat;
  logic         keep, ctn_end;
  logic [15:0]  rotated   [5];
  logic [BANKS-1:0] bank_we;
  logic [3:0]   bank_row  [BANKS];
  logic [15:0]  bank_data [BANKS];
  logic [15:0]  bank_unit [BANKS];

  assign slot_word     = processing && index >= 10'd10;
  assign first_bank    = write_unit[3:0];
  assign first_residue = 3'(first_bank % 4'd5);
  assign next_ctn      = keep ? write_ctn + 2'd1 : write_ctn;
  assign ctn_end       = slot_word && write_unit >= 6'd59;

  // Rotating the word by its residue puts unit j where bank b = first + j
  // expects it in class b mod 5. A wrapped bank (first + j >= 16) is one
  // class further on, and only banks 0 to 3 can wrap.
  logic [79:0] rotated_word;
  assign rotated_word = rotate_units(clear_word, 3'((5 - 32'(first_residue)) % 5));
  always_comb
    for (int k = 0; k < 5; k++) rotated[k] = rotated_word[79 - 16 * k -: 16];

  // Bank b takes unit j = b - first (plus 16 when wrapped). Word 10 starts
  // at unit 61, so only its wrapped banks carry data.
  logic [3:0] next_row;
  assign next_row = write_unit[5:4] == 2'd3 ? {next_ctn, 2'd0} : {write_ctn, write_unit[5:4] + 2'd1};

  // first banks for which bank b holds a unit of the word
  function automatic logic [15:0] first_banks(input int b, input int shift);
    logic [15:0] mask;
    for (int s = 0; s < 16; s++) mask[s] = b + shift >= s && b + shift <= s + 4;
    return mask;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam logic [15:0] PLAIN   = first_banks(b, 0);
    localparam logic [15:0] WRAPPED = first_banks(b, 16);
    logic wrapped, in_word;

    assign wrapped      = WRAPPED[first_bank];
    assign in_word      = wrapped || (index != 10'd10 && PLAIN[first_bank]);
    assign bank_data[b] = wrapped ? rotated[(b + 1) % 5] : rotated[b % 5];
    assign bank_we[b]   = slot_word && in_word;
    assign bank_row[b]  = wrapped ? next_row : {write_ctn, write_unit[5:4]};

    psx_regfile_1r1w #(.WIDTH(16), .DEPTH(16)) u_bank (
      .clk     (clk),
      .wr_en   (bank_we[b]),
      .wr_addr (bank_row[b]),
      .wr_data (bank_data[b]),
      .rd_addr ({read_ctn, out_beat}),
      .rd_data (bank_unit[b])
    );
  end

  // CONTAINER FILTER
  // The header is taken from banks 0 to 3 as row 0 of a container is written,
  // and judged in the next cycle.
  header_t     header;
  logic        header_ok, header_check;
  logic [2:0]  ready_count;
  logic        sending, flush_wait;
  logic        container_done;
  logic [255:0] stored_beat;

  assign header_ok = header_good(header) && !header.kind[1];
  assign container_done = ctn_end && keep && !drop_lock;

  always_comb
    for (int b = 0; b < BANKS; b++) stored_beat[255 - 16 * b -: 16] = bank_unit[b];

  // TRACE TAP
  // A header judged before the overhead check of its block has loaded the
  // position takes the block that follows the previous one. The header
  // of slot k ends in word w with k = (5w - 52) / 64, and index is w + 1 here.
  logic [4:0] tap_block;

  assign tap_block = check_state != CHECK_CRC && check_state != CHECK_POSITION ? position.blk :
                     position.blk == 5'(BLOCKS_PER_MF - 1) ? 5'd0 : position.blk + 5'd1;
  assign tap_drop     = hdr_drop && !header_good(header);
  assign tap_header   = header;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tap_kept <= 1'b0;
      tap_slot <= '0;
    end else begin
      tap_kept <= header_check && header_ok && header.kind == TYPE_DATA && !drop_lock && !rx_clear;
      if (header_check)
        tap_slot <= !position_known ? 11'h7FF :
                    11'(tap_block) * 11'd48 + 11'((13'(index) * 13'd5 - 13'd57) >> 6);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) header <= '0;
    else
      for (int b = 0; b < 4; b++)
        if (bank_we[b] && bank_row[b][1:0] == 2'd0) header[63 - 16 * b -: 16] <= bank_data[b];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_unit   <= WORD10_UNIT;
      write_ctn    <= '0;
      keep         <= 1'b0;
      header_check <= 1'b0;
      hdr_drop     <= 1'b0;
      idle_drop    <= 1'b0;
      read_ctn     <= '0;
      out_beat     <= '0;
      ready_count  <= '0;
      sending      <= 1'b0;
      flush_wait   <= 1'b0;
      lrx_valid    <= 1'b0;
      lrx_first    <= 1'b0;
      lrx_data     <= '0;
      lrx_flush    <= 1'b0;
    end else if (rx_clear) begin
      write_unit   <= WORD10_UNIT;
      keep         <= 1'b0;
      header_check <= 1'b0;
      hdr_drop     <= 1'b0;
      idle_drop    <= 1'b0;
      read_ctn     <= write_ctn;
      out_beat     <= '0;
      ready_count  <= '0;
      sending      <= 1'b0;
      flush_wait   <= 1'b0;
      lrx_valid    <= 1'b0;
      lrx_first    <= 1'b0;
      lrx_flush    <= 1'b1;
    end else begin
      hdr_drop  <= 1'b0;
      idle_drop <= 1'b0;
      lrx_flush <= 1'b0;
      lrx_valid <= 1'b0;
      lrx_first <= 1'b0;

      // units in
      header_check <= bank_we[3] && bank_row[3][1:0] == 2'd0 && !drop_lock;
      if (drop_lock) begin
        write_unit   <= WORD10_UNIT;
        keep         <= 1'b0;
        header_check <= 1'b0;
      end else begin
        if (processing && index < 10'd10) write_unit <= WORD10_UNIT;
        if (slot_word) write_unit <= write_unit + 6'd5;
        if (ctn_end) begin
          write_ctn <= next_ctn;
          keep      <= 1'b0;
        end
        if (header_check) begin
          keep      <= header_ok && header.kind == TYPE_DATA;
          hdr_drop  <= !header_ok;
          idle_drop <= header_ok && header.kind == TYPE_IDLE;
        end
      end

      // containers out, a started one always finishes
      if (sending) begin
        lrx_valid <= 1'b1;
        lrx_first <= out_beat == 2'd0;
        lrx_data  <= stored_beat;
        out_beat  <= out_beat + 2'd1;
        if (out_beat == 2'd3) begin
          sending  <= 1'b0;
          read_ctn <= read_ctn + 2'd1;
        end
      end

      if (drop_lock) flush_wait <= 1'b1;
      if ((flush_wait || drop_lock) && !sending) begin
        lrx_flush   <= 1'b1;
        flush_wait  <= 1'b0;
        ready_count <= '0;
        read_ctn    <= write_ctn;
      end else begin
        ready_count <= ready_count + 3'(container_done) -
                       3'(sending && out_beat == 2'd3);
        if (!sending && ready_count != '0) begin
          sending  <= 1'b1;
          out_beat <= '0;
        end
      end
    end

endmodule
