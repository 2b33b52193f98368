// Line-bound queue SRAM with segmenter admission, write arbitration and framer readout.
module psx_qm_line
  import psx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // SEGMENTERS
  input  logic [CLIENTS-1:0]          cli_rst_n,
  input  logic [CLIENTS-1:0]          seg_adm_req,
  input  logic [CLIENTS-1:0][8:0]     seg_adm_qid,
  input  logic [CLIENTS-1:0][3:0]     seg_adm_count,
  output logic [CLIENTS-1:0]          seg_adm_ack,
  output logic [CLIENTS-1:0]          seg_adm_ok,
  input  logic [CLIENTS-1:0]          seg_ctn_req,
  input  logic [CLIENTS-1:0][8:0]     seg_ctn_qid,
  input  logic [CLIENTS-1:0][1:0]     seg_ctn_slot,
  input  logic [CLIENTS-1:0][4:0]     seg_ctn_last,
  output logic [CLIENTS-1:0]          seg_ctn_grant,

  // SEGMENTER BUFFER
  output logic                        seg_buf_rd_en,
  output logic [6:0]                  seg_buf_rd_addr,
  input  logic [255:0]                seg_buf_rd_data,

  // LINE-TO-LINE SOURCES
  input  logic [LINES-1:0]            l2l_adm_req,
  input  logic [LINES-1:0][8:0]       l2l_adm_qid,
  output logic [LINES-1:0]            l2l_adm_ack,
  output logic [LINES-1:0]            l2l_adm_ok,
  input  logic [LINES-1:0]            l2l_wr_req,
  input  logic [LINES-1:0][8:0]       l2l_wr_qid,
  output logic [LINES-1:0]            l2l_wr_grant,
  input  logic [LINES-1:0][255:0]     l2l_beat,

  // SCHEDULERS
  output logic [LINES-1:0]            enq_valid,
  output logic [LINES-1:0][7:0]       enq_service,
  input  logic [LINES-1:0]            deq_valid,
  input  logic [LINES-1:0]            deq_idle,
  input  logic [LINES-1:0][7:0]       deq_service,
  output logic [LINES-1:0]            l2l_step,

  // FRAMERS
  output logic [LINES-1:0]            ltx_valid,
  output logic [LINES-1:0]            ltx_first,
  output logic [LINES-1:0]            ltx_idle,
  output logic [LINES-1:0][255:0]     ltx_data,

  // CONFIGURATION AND STATUS
  input  logic [9:0]                  pool_size,
  input  logic [9:0]                  l2l_reserve,
  output logic [9:0]                  pool_used,
  output logic [9:0]                  free_count,
  output logic                        ready,
  input  logic                        tbl_req,
  input  logic                        tbl_we,
  input  logic [8:0]                  tbl_index,
  input  logic [19:0]                 tbl_wdata,
  output logic                        tbl_ack,
  output logic [31:0]                 tbl_rdata,
  output logic                        ev_seg_refused,
  output logic                        ev_l2l_drop,
  output logic                        ev_deq_empty,
  output logic                        ev_seg_abort,
  output logic                        ev_deq_overrun
);

  localparam logic [9:0] DEFAULT_LIMIT = 10'd26;
  localparam logic [9:0] DEFAULT_WATERMARK = 10'd13;

  // INITIALIZATION
  logic [9:0] init_index;
  logic       init_busy;

  assign init_busy = !init_index[9];
  assign ready     = !init_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) init_index <= '0;
    else if (init_busy) init_index <= init_index + 1'b1;

  // FREE LIST
  logic       free_pop;
  logic       free_head_valid;
  logic [8:0] free_head;
  logic       free_push;
  logic [8:0] free_push_index;
  logic [9:0] free_total;

  psx_qm_free #(.DEPTH(SRAM_CONTAINERS)) u_free (
    .clk        (clk),
    .rst_n      (rst_n),
    .pop        (free_pop),
    .head_valid (free_head_valid),
    .head       (free_head),
    .push       (free_push),
    .push_index (free_push_index),
    .free_count (free_total)
  );

  assign free_count = free_total;

  // RELEASE QUEUE
  // Unused reservations of a client in reset and aborted containers are returned here.
  // An aborted container goes first and the drops leave it two entries, because
  // one reset can cut off two containers and the abort has a single holding register.
  logic       rel_push;
  logic [8:0] rel_push_qid;
  logic [3:0] rel_push_count;
  logic       rel_pop;
  logic [12:0] rel_head;
  logic [2:0] rel_level;
  logic       drop_room;
  logic       abort_room;

  assign drop_room  = rel_level < 3'd2;
  assign abort_room = rel_level < 3'd4;

  psx_qm_fifo #(.WIDTH(13), .DEPTH(4)) u_rel (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rel_push),
    .push_data ({rel_push_count, rel_push_qid}),
    .pop       (rel_pop),
    .head      (rel_head),
    .level     (rel_level)
  );

  // DECREMENT QUEUE
  logic       dec_push;
  logic [8:0] dec_push_qid;
  logic       dec_pop;
  logic [8:0] dec_head;
  logic [2:0] dec_level;

  psx_qm_fifo #(.WIDTH(9), .DEPTH(4)) u_dec (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (dec_push),
    .push_data (dec_push_qid),
    .pop       (dec_pop),
    .head      (dec_head),
    .level     (dec_level)
  );

  // CLIENT RESERVATIONS
  // Up to two admitted frames per client whose containers are not all granted.
  logic [CLIENTS-1:0][1:0][8:0] resv_qid;
  logic [CLIENTS-1:0][1:0][3:0] resv_left;
  logic [CLIENTS-1:0][1:0]      resv_used;
  logic                         resv_add;
  logic [2:0]                   resv_add_client;
  logic [8:0]                   resv_add_qid;
  logic [3:0]                   resv_add_count;
  logic                         grant_seg;
  logic [2:0]                   grant_client;
  logic [CLIENTS-1:0]           resv_drop;
  logic [2:0]                   drop_client;
  logic                         drop_any;
  logic                         drop_slot;
  logic [CLIENTS-1:0]           resv_drain;      // reset seen, records not all released
  logic [CLIENTS-1:0]           resv_release;
  logic [CLIENTS-1:0]           seg_in_flight;

  // The release runs on after cli_rst_n rises, because a short reset can end
  // before the release queue has taken every record of every client in reset.
  assign resv_release = ~cli_rst_n | resv_drain;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) resv_drain <= '0;
    else
      for (int c = 0; c < CLIENTS; c++)
        resv_drain[c] <= !cli_rst_n[c] || (resv_drain[c] && (resv_used[c] != 2'b00 || seg_in_flight[c]));

  always_comb begin
    drop_any    = 1'b0;
    drop_client = '0;
    drop_slot   = 1'b0;
    for (int c = CLIENTS - 1; c >= 0; c--)
      if (resv_release[c] && resv_used[c] != 2'b00) begin
        drop_any    = 1'b1;
        drop_client = 3'(c);
        drop_slot   = !resv_used[c][0];
      end
  end

  logic       abort_rel_pending;
  logic [8:0] abort_rel_qid;

  assign rel_push       = abort_rel_pending ? abort_room : drop_any && drop_room;
  assign rel_push_qid   = abort_rel_pending ? abort_rel_qid : resv_qid[drop_client][drop_slot];
  assign rel_push_count = abort_rel_pending ? 4'd1 : resv_left[drop_client][drop_slot];

  always_comb begin
    resv_drop = '0;
    if (drop_any && drop_room && !abort_rel_pending) resv_drop[drop_client] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resv_qid  <= '0;
      resv_left <= '0;
      resv_used <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (resv_release[c]) begin
          // A frame admitted as the reset starts is recorded and released like
          // the others. Slot 1 is empty then and the drop takes slot 0 first,
          // so the add and a drop in the same cycle never meet in one slot.
          if (resv_add && resv_add_client == 3'(c)) begin
            resv_used[c][resv_used[c][0]] <= 1'b1;
            resv_qid[c][resv_used[c][0]]  <= resv_add_qid;
            resv_left[c][resv_used[c][0]] <= resv_add_count;
          end
          if (resv_drop[c]) resv_used[c][drop_slot] <= 1'b0;
        end else begin
          // grant consumes slot 0, a new frame lands in the first empty slot
          logic [1:0]      used_next;
          logic [1:0][8:0] qid_next;
          logic [1:0][3:0] left_next;
          used_next = resv_used[c];
          qid_next  = resv_qid[c];
          left_next = resv_left[c];
          if (grant_seg && grant_client == 3'(c) && used_next[0]) begin
            left_next[0] = left_next[0] - 1'b1;
            if (left_next[0] == 4'd0) begin
              used_next    = {1'b0, used_next[1]};
              qid_next[0]  = qid_next[1];
              left_next[0] = left_next[1];
            end
          end
          if (resv_add && resv_add_client == 3'(c)) begin
            if (!used_next[0]) begin
              used_next[0] = 1'b1;
              qid_next[0]  = resv_add_qid;
              left_next[0] = resv_add_count;
            end else begin
              used_next[1] = 1'b1;
              qid_next[1]  = resv_add_qid;
              left_next[1] = resv_add_count;
            end
          end
          resv_used[c] <= used_next;
          resv_qid[c]  <= qid_next;
          resv_left[c] <= left_next;
        end
      end
    end
  end

  // ADMISSION ENGINE
  typedef enum logic [2:0] {OP_DEC, OP_REL, OP_L2L, OP_HOST, OP_SEG} adm_op_t;
  typedef enum logic [1:0] {A_IDLE, A_LOAD, A_EXEC} adm_state_t;

  adm_state_t adm_state;
  adm_op_t    adm_op;
  logic [8:0] adm_qid;
  logic [3:0] adm_count;
  logic [2:0] adm_source;
  logic [2:0] seg_turn;
  logic       host_pending;
  logic       host_we;
  logic [8:0] host_index;
  logic [19:0] host_wdata;

  logic        adm_rd_en;
  logic [8:0]  adm_rd_addr;
  logic [29:0] adm_rd_data;
  logic [29:0] adm_word;       // table word, registered for timing
  logic        adm_wr_en;
  logic [8:0]  adm_wr_addr;
  logic [29:0] adm_wr_data;
  logic [9:0]  pool_count;

  psx_sram_1r1w #(.WIDTH(30), .DEPTH(SRAM_CONTAINERS)) u_adm (
    .clk     (clk),
    .wr_en   (adm_wr_en),
    .wr_addr (adm_wr_addr),
    .wr_data (adm_wr_data),
    .rd_en   (adm_rd_en),
    .rd_addr (adm_rd_addr),
    .rd_data (adm_rd_data)
  );

  // request selection
  logic              seg_pick_valid;
  logic [2:0]        seg_pick;
  logic              l2l_pick_valid;
  logic              l2l_pick;
  logic [CLIENTS-1:0] seg_eligible;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++)
      seg_eligible[c] = seg_adm_req[c] && !resv_release[c] && !seg_adm_ack[c] && !resv_used[c][1];
    seg_pick_valid = 1'b0;
    seg_pick       = '0;
    for (int k = CLIENTS - 1; k >= 0; k--) begin
      logic [2:0] c;
      c = seg_turn + 3'(k);
      if (seg_eligible[c]) begin
        seg_pick_valid = 1'b1;
        seg_pick       = c;
      end
    end
    l2l_pick_valid = (l2l_adm_req & ~l2l_adm_ack) != 2'b00;
    l2l_pick       = !(l2l_adm_req[0] && !l2l_adm_ack[0]);
  end

  assign adm_rd_en   = adm_state == A_IDLE && !init_busy &&
                       (dec_level != 0 || rel_level != 0 || l2l_pick_valid || host_pending || seg_pick_valid);
  assign adm_rd_addr = dec_level != 0    ? dec_head :
                       rel_level != 0    ? rel_head[8:0] :
                       l2l_pick_valid    ? l2l_adm_qid[l2l_pick] :
                       host_pending      ? host_index :
                                           seg_adm_qid[seg_pick];
  assign dec_pop = adm_rd_en && dec_level != 0;
  assign rel_pop = adm_rd_en && dec_level == 0 && rel_level != 0;

  // a segmenter frame between its pick and its record
  always_comb
    for (int c = 0; c < CLIENTS; c++)
      seg_in_flight[c] = (adm_state != A_IDLE && adm_op == OP_SEG && adm_source == 3'(c)) ||
                         (resv_add && resv_add_client == 3'(c));

  // execute
  logic [9:0] word_used, word_limit, word_mark;
  logic [9:0] need;
  logic       fits_queue, fits_pool;

  assign word_used  = adm_word[29:20];
  assign word_mark  = adm_word[19:10];
  assign word_limit = adm_word[9:0];
  assign need       = adm_op == OP_SEG ? {6'd0, adm_count} : 10'd1;
  assign fits_queue = {1'b0, word_used} + {1'b0, need} <= {1'b0, word_limit};
  assign fits_pool  = adm_op == OP_SEG ?
                      {1'b0, pool_count} + {1'b0, need} + {1'b0, l2l_reserve} <= {1'b0, pool_size} :
                      {1'b0, pool_count} + {1'b0, need} <= {1'b0, pool_size};

  always_comb begin
    adm_wr_en   = 1'b0;
    adm_wr_addr = adm_qid;
    adm_wr_data = adm_word;
    if (init_busy) begin
      adm_wr_en   = 1'b1;
      adm_wr_addr = init_index[8:0];
      adm_wr_data = {10'd0, DEFAULT_WATERMARK, DEFAULT_LIMIT};
    end else if (adm_state == A_EXEC) begin
      unique case (adm_op)
        OP_DEC: begin
          adm_wr_en = 1'b1;
          adm_wr_data[29:20] = word_used - (word_used != 0 ? 10'd1 : 10'd0);
        end
        OP_REL: begin
          adm_wr_en = 1'b1;
          adm_wr_data[29:20] = word_used > {6'd0, adm_count} ? word_used - {6'd0, adm_count} : 10'd0;
        end
        OP_L2L, OP_SEG: begin
          adm_wr_en = fits_queue && fits_pool;
          adm_wr_data[29:20] = word_used + need;
        end
        OP_HOST: begin
          adm_wr_en = host_we;
          adm_wr_data[19:0] = {host_wdata[19:10], host_wdata[9:0]};
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_state      <= A_IDLE;
      adm_word       <= '0;
      adm_op         <= OP_DEC;
      adm_qid        <= '0;
      adm_count      <= '0;
      adm_source     <= '0;
      seg_turn       <= '0;
      pool_count     <= '0;
      seg_adm_ack    <= '0;
      seg_adm_ok     <= '0;
      l2l_adm_ack    <= '0;
      l2l_adm_ok     <= '0;
      l2l_step       <= '0;
      host_pending   <= 1'b0;
      host_we        <= 1'b0;
      host_index     <= '0;
      host_wdata     <= '0;
      tbl_ack        <= 1'b0;
      tbl_rdata      <= '0;
      resv_add       <= 1'b0;
      resv_add_client <= '0;
      resv_add_qid   <= '0;
      resv_add_count <= '0;
      ev_seg_refused <= 1'b0;
      ev_l2l_drop    <= 1'b0;
    end else begin
      seg_adm_ack    <= '0;
      seg_adm_ok     <= '0;
      l2l_adm_ack    <= '0;
      l2l_adm_ok     <= '0;
      l2l_step       <= '0;
      tbl_ack        <= 1'b0;
      resv_add       <= 1'b0;
      ev_seg_refused <= 1'b0;
      ev_l2l_drop    <= 1'b0;

      if (tbl_req) begin
        host_pending <= 1'b1;
        host_we      <= tbl_we;
        host_index   <= tbl_index;
        host_wdata   <= tbl_wdata[19:0];
      end

      if (adm_rd_en) begin
        adm_state <= A_LOAD;
        adm_qid   <= adm_rd_addr;
        if (dec_level != 0) begin
          adm_op    <= OP_DEC;
          adm_count <= 4'd1;
        end else if (rel_level != 0) begin
          adm_op    <= OP_REL;
          adm_count <= rel_head[12:9];
        end else if (l2l_pick_valid) begin
          adm_op     <= OP_L2L;
          adm_source <= {2'b00, l2l_pick};
          adm_count  <= 4'd1;
        end else if (host_pending) begin
          adm_op       <= OP_HOST;
          host_pending <= 1'b0;
        end else begin
          adm_op     <= OP_SEG;
          adm_source <= seg_pick;
          adm_count  <= seg_adm_count[seg_pick];
          seg_turn   <= seg_pick + 3'd1;
        end
      end

      if (adm_state == A_LOAD) begin
        adm_state <= A_EXEC;
        adm_word  <= adm_rd_data;
      end

      if (adm_state == A_EXEC) begin
        adm_state <= A_IDLE;
        unique case (adm_op)
          OP_DEC:  pool_count <= pool_count - (pool_count != 0 ? 10'd1 : 10'd0);
          OP_REL:  pool_count <= pool_count > {6'd0, adm_count} ? pool_count - {6'd0, adm_count} : 10'd0;
          OP_L2L: begin
            l2l_adm_ack[adm_source[0]] <= 1'b1;
            if (fits_queue && fits_pool) begin
              l2l_adm_ok[adm_source[0]] <= 1'b1;
              pool_count <= pool_count + 10'd1;
              if (word_used + 10'd1 > word_mark && word_used <= word_mark)
                l2l_step[adm_qid[8]] <= 1'b1;
            end else begin
              ev_l2l_drop <= 1'b1;
            end
          end
          OP_HOST: begin
            tbl_ack   <= 1'b1;
            tbl_rdata <= {2'b00, adm_word};
          end
          OP_SEG: begin
            seg_adm_ack[adm_source] <= 1'b1;
            if (fits_queue && fits_pool && adm_count != 0) begin
              seg_adm_ok[adm_source] <= 1'b1;
              pool_count      <= pool_count + need;
              resv_add        <= 1'b1;
              resv_add_client <= adm_source;
              resv_add_qid    <= adm_qid;
              resv_add_count  <= adm_count;
            end else begin
              ev_seg_refused <= 1'b1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  assign pool_used = pool_count;

  // WRITE ARBITRATION
  // Line-to-line sources go first because a deframer cannot be held off.
  logic        enq_push;
  logic [17:0] enq_push_entry;
  logic        enq_pop;
  logic [17:0] enq_head;
  logic [2:0]  enq_level;
  logic [1:0]  wr_inflight;
  logic [1:0]  wr_busy;
  logic        grant;
  logic [3:0]  grant_source;
  logic [2:0]  wr_turn;
  logic        l2l_turn;
  logic [CLIENTS-1:0] seg_ctn_hold;
  logic [CLIENTS-1:0] seg_ctn_eligible;

  always_comb begin
    logic [2:0] c;
    grant        = 1'b0;
    grant_source = '0;
    c            = '0;
    for (int k = 0; k < CLIENTS; k++)
      seg_ctn_eligible[k] = seg_ctn_req[k] && cli_rst_n[k] && resv_used[k][0] && !seg_ctn_hold[k];
    if (wr_busy == 0 && free_head_valid && !init_busy &&
        {1'b0, enq_level} + {2'b00, wr_inflight} < 4'd3) begin
      if (l2l_wr_req[l2l_turn]) begin
        grant        = 1'b1;
        grant_source = CLIENTS[3:0] + {3'd0, l2l_turn};
      end else if (l2l_wr_req[!l2l_turn]) begin
        grant        = 1'b1;
        grant_source = CLIENTS[3:0] + {3'd0, !l2l_turn};
      end else begin
        for (int k = CLIENTS - 1; k >= 0; k--) begin
          c = wr_turn + 3'(k);
          if (seg_ctn_eligible[c]) begin
            grant        = 1'b1;
            grant_source = {1'b0, c};
          end
        end
      end
    end
  end

  assign free_pop     = grant;
  assign grant_seg    = grant && !grant_source[3];
  assign grant_client = grant_source[2:0];

  // beat capture runs two cycles behind the grant
  logic       cap_load;
  logic [3:0] gnt_source;
  logic [8:0] gnt_qid;
  logic [8:0] gnt_addr;
  logic [1:0] gnt_slot;
  logic [4:0] gnt_last;
  logic       cap_active;
  logic [1:0] cap_beat;
  logic [3:0] cap_source;
  logic [8:0] cap_qid;
  logic [8:0] cap_addr;
  logic [1:0] cap_slot;
  logic [4:0] cap_last;
  logic       cap_abort;
  logic       mux_valid;

  // Beats are gathered in two registered stages, from the segmenter bank or
  // a deframer buffer, then into the write register. Each source has its own
  // gather register, cleared when it is not the source, so the write register
  // takes their OR and no wide multiplexer is needed.
  logic              line_sel;
  logic [255:0]      gather_bank;
  logic [LINES-1:0][255:0] gather_line;
  logic              gather_en;
  logic [10:0]       gather_addr;
  logic              gather_post;
  logic              gather_abort;
  logic [8:0]        gather_qid;
  logic [8:0]        gather_slot;

  logic         wr_en_q;
  logic [10:0]  wr_addr_q;
  logic [255:0] wr_data_q;
  logic         post_pending;
  logic         post_abort;
  logic [8:0]   post_qid;
  logic [8:0]   post_addr;

  // A client reset during the four reads still cuts the container off, as
  // it did when the segmenter sent its own beats.
  assign mux_valid = cap_source[3] || cli_rst_n[cap_source[2:0]];

  // bank reads run one cycle ahead of the capture
  assign seg_buf_rd_en   = (cap_load && !gnt_source[3]) ||
                           (cap_active && cap_beat != 2'd3 && !cap_source[3]);
  assign seg_buf_rd_addr = cap_load ? {gnt_source[2:0], gnt_slot, 2'd0} :
                                      {cap_source[2:0], cap_slot, cap_beat + 2'd1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_busy       <= '0;
      wr_inflight   <= '0;
      wr_turn       <= '0;
      l2l_turn      <= 1'b0;
      seg_ctn_grant <= '0;
      l2l_wr_grant  <= '0;
      seg_ctn_hold  <= '0;
      cap_load      <= 1'b0;
      gnt_source    <= '0;
      gnt_qid       <= '0;
      gnt_addr      <= '0;
      gnt_slot      <= '0;
      gnt_last      <= '0;
      cap_active    <= 1'b0;
      cap_beat      <= '0;
      cap_source    <= '0;
      cap_qid       <= '0;
      cap_addr      <= '0;
      cap_slot      <= '0;
      cap_last      <= '0;
      cap_abort     <= 1'b0;
      gather_en     <= 1'b0;
      gather_addr   <= '0;
      gather_post   <= 1'b0;
      gather_abort  <= 1'b0;
      gather_qid    <= '0;
      gather_slot   <= '0;
      wr_en_q       <= 1'b0;
      wr_addr_q     <= '0;
      wr_data_q     <= '0;
      post_pending  <= 1'b0;
      post_abort    <= 1'b0;
      post_qid      <= '0;
      post_addr     <= '0;
      ev_seg_abort  <= 1'b0;
    end else begin
      seg_ctn_grant <= '0;
      l2l_wr_grant  <= '0;
      ev_seg_abort  <= 1'b0;
      seg_ctn_hold  <= seg_ctn_grant;
      if (wr_busy != 0) wr_busy <= wr_busy - 1'b1;

      if (grant) begin
        wr_busy    <= 2'd3;
        gnt_source <= grant_source;
        gnt_addr   <= free_head;
        if (grant_source[3]) begin
          l2l_wr_grant[grant_source[0]] <= 1'b1;
          gnt_qid  <= l2l_wr_qid[grant_source[0]];
          l2l_turn <= !grant_source[0];
        end else begin
          seg_ctn_grant[grant_source[2:0]] <= 1'b1;
          gnt_qid  <= seg_ctn_qid[grant_source[2:0]];
          gnt_slot <= seg_ctn_slot[grant_source[2:0]];
          gnt_last <= seg_ctn_last[grant_source[2:0]];
          wr_turn  <= grant_source[2:0] + 3'd1;
        end
      end
      cap_load <= grant;

      // capture the beats on the four cycles after the source saw its grant
      if (cap_load) begin
        cap_active <= 1'b1;
        cap_beat   <= '0;
        cap_source <= gnt_source;
        cap_qid    <= gnt_qid;
        cap_addr   <= gnt_addr;
        cap_slot   <= gnt_slot;
        cap_last   <= gnt_last;
        cap_abort  <= 1'b0;
      end else if (cap_active) begin
        cap_beat <= cap_beat + 1'b1;
        if (cap_beat == 2'd3) cap_active <= 1'b0;
        if (!mux_valid) cap_abort <= 1'b1;
      end

      // gather stage
      gather_en   <= cap_active && mux_valid && !cap_abort;
      gather_addr <= {cap_addr, cap_beat};
      gather_post <= 1'b0;
      if (cap_active && cap_beat == 2'd3) begin
        gather_post  <= 1'b1;
        gather_abort <= cap_abort || !mux_valid;
        gather_qid   <= cap_qid;
        gather_slot  <= cap_addr;
        if (cap_abort || !mux_valid) ev_seg_abort <= 1'b1;
      end

      // write stage
      wr_en_q   <= gather_en;
      wr_addr_q <= gather_addr;
      wr_data_q <= gather_line[0] | gather_line[1] | gather_bank;

      post_pending <= gather_post;
      if (gather_post) begin
        post_abort <= gather_abort;
        post_qid   <= gather_qid;
        post_addr  <= gather_slot;
      end

      wr_inflight <= wr_inflight + 2'(grant) - 2'(post_pending);
    end
  end

  // Words past the container's last one are stale in the bank and go out as zero.
  always_ff @(posedge clk)
    for (int l = 0; l < 8; l++)
      gather_bank[255 - 32*l -: 32] <= (!cap_source[3] && {cap_beat, 3'(l)} <= cap_last) ?
                                       seg_buf_rd_data[255 - 32*l -: 32] : 32'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        line_sel <= 1'b0;
    else if (cap_load) line_sel <= gnt_source[0];

  always_ff @(posedge clk)
    for (int p = 0; p < LINES; p++)
      gather_line[p] <= cap_source[3] && line_sel == 1'(p) ? l2l_beat[p] : '0;

  // Beats of an aborted container were never all written, so it goes back to the free list.
  logic abort_free_pending;
  logic [8:0] abort_free_index;

  assign enq_push       = post_pending && !post_abort;
  assign enq_push_entry = {post_qid, post_addr};

  psx_qm_fifo #(.WIDTH(18), .DEPTH(4)) u_enq (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (enq_push),
    .push_data (enq_push_entry),
    .pop       (enq_pop),
    .head      (enq_head),
    .level     (enq_level)
  );

  // DEQUEUE REQUESTS
  logic [LINES-1:0]      deq_valid_q, deq_idle_q;
  logic [LINES-1:0][7:0] deq_service_q;
  logic [LINES-1:0]      pend_valid;
  logic [LINES-1:0][7:0] pend_service;
  logic [LINES-1:0][2:0] idle_beats;
  logic                  deq_turn;

  // LIST ENGINE
  typedef enum logic [2:0] {L_IDLE, L_ENQ1, L_DEQ1, L_DEQ2, L_DEQ3} list_state_t;

  list_state_t list_state;
  logic [8:0]  list_qid;
  logic [8:0]  list_addr;
  logic        list_port;
  logic        qs_rd_en;
  logic [8:0]  qs_rd_addr;
  logic [27:0] qs_rd_data;
  logic        qs_wr_en;
  logic [8:0]  qs_wr_addr;
  logic [27:0] qs_wr_data;
  logic        link_rd_en;
  logic [8:0]  link_rd_addr;
  logic [8:0]  link_rd_data;
  logic        link_wr_en;
  logic [8:0]  link_wr_addr;
  logic [8:0]  link_wr_data;
  logic        pick_deq;
  logic        pick_port;

  psx_sram_1r1w #(.WIDTH(28), .DEPTH(SRAM_CONTAINERS)) u_qstate (
    .clk     (clk),
    .wr_en   (qs_wr_en),
    .wr_addr (qs_wr_addr),
    .wr_data (qs_wr_data),
    .rd_en   (qs_rd_en),
    .rd_addr (qs_rd_addr),
    .rd_data (qs_rd_data)
  );

  psx_sram_1r1w #(.WIDTH(9), .DEPTH(SRAM_CONTAINERS)) u_link (
    .clk     (clk),
    .wr_en   (link_wr_en),
    .wr_addr (link_wr_addr),
    .wr_data (link_wr_data),
    .rd_en   (link_rd_en),
    .rd_addr (link_rd_addr),
    .rd_data (link_rd_data)
  );

  logic [8:0] qs_head, qs_tail;
  logic [9:0] qs_count;
  assign qs_head  = qs_rd_data[27:19];
  assign qs_tail  = qs_rd_data[18:10];
  assign qs_count = qs_rd_data[9:0];

  // beat reader
  logic       br_start;
  logic       br_active;
  logic [1:0] br_beat;
  logic [8:0] br_addr;
  logic [8:0] br_qid;
  logic       br_port;
  logic       br_out_valid;
  logic [1:0] br_out_beat;
  logic       br_out_port;
  logic       d_rd_en;
  logic [10:0] d_rd_addr;
  logic [255:0] d_rd_data;

  always_comb begin
    pick_deq  = 1'b0;
    pick_port = 1'b0;
    if (pend_valid[deq_turn]) begin
      pick_deq  = 1'b1;
      pick_port = deq_turn;
    end else if (pend_valid[!deq_turn]) begin
      pick_deq  = 1'b1;
      pick_port = !deq_turn;
    end
  end

  assign qs_rd_en   = list_state == L_IDLE && !init_busy && (pick_deq || enq_level != 0);
  assign qs_rd_addr = pick_deq ? {pick_port, pend_service[pick_port]} : enq_head[17:9];
  assign enq_pop    = qs_rd_en && !pick_deq;

  assign link_rd_en   = list_state == L_DEQ1 && qs_count != 0;
  assign link_rd_addr = qs_head;
  assign br_start     = link_rd_en;

  always_comb begin
    qs_wr_en     = 1'b0;
    qs_wr_addr   = list_qid;
    qs_wr_data   = qs_rd_data;
    link_wr_en   = 1'b0;
    link_wr_addr = qs_tail;
    link_wr_data = list_addr;
    if (init_busy) begin
      qs_wr_en   = 1'b1;
      qs_wr_addr = init_index[8:0];
      qs_wr_data = '0;
    end else if (list_state == L_ENQ1) begin
      qs_wr_en   = 1'b1;
      qs_wr_data = {qs_count == 0 ? list_addr : qs_head, list_addr, qs_count + 10'd1};
      link_wr_en = qs_count != 0;
    end else if (list_state == L_DEQ2) begin
      qs_wr_en   = 1'b1;
      qs_wr_data = {qs_count > 1 ? link_rd_data : qs_head, qs_tail, qs_count - 10'd1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_state    <= L_IDLE;
      list_qid      <= '0;
      list_addr     <= '0;
      list_port     <= 1'b0;
      deq_turn      <= 1'b0;
      enq_valid     <= '0;
      enq_service   <= '0;
      deq_valid_q   <= '0;
      deq_idle_q    <= '0;
      deq_service_q <= '0;
      pend_valid    <= '0;
      pend_service  <= '0;
      idle_beats    <= '0;
      ev_deq_empty  <= 1'b0;
      ev_deq_overrun <= 1'b0;
    end else begin
      enq_valid      <= '0;
      ev_deq_empty   <= 1'b0;
      ev_deq_overrun <= 1'b0;
      deq_valid_q    <= deq_valid;
      deq_idle_q     <= deq_idle;
      deq_service_q  <= deq_service;

      for (int p = 0; p < LINES; p++) begin
        if (idle_beats[p] != 0) idle_beats[p] <= idle_beats[p] - 1'b1;
        if (deq_valid_q[p]) begin
          if (pend_valid[p] || idle_beats[p] > 3'd1) begin
            ev_deq_overrun <= 1'b1;
          end else if (deq_idle_q[p]) begin
            idle_beats[p] <= 3'd4;
          end else begin
            pend_valid[p]   <= 1'b1;
            pend_service[p] <= deq_service_q[p];
          end
        end
      end

      unique case (list_state)
        L_IDLE: if (qs_rd_en) begin
          list_qid <= qs_rd_addr;
          if (pick_deq) begin
            list_state            <= L_DEQ1;
            list_port             <= pick_port;
            deq_turn              <= !pick_port;
            pend_valid[pick_port] <= 1'b0;
          end else begin
            list_state <= L_ENQ1;
            list_addr  <= enq_head[8:0];
          end
        end
        L_ENQ1: begin
          list_state             <= L_IDLE;
          enq_valid[list_qid[8]] <= 1'b1;
          enq_service[list_qid[8]] <= list_qid[7:0];
        end
        L_DEQ1: begin
          if (qs_count == 0) begin
            // the scheduler asked for an empty queue, so answer idle
            list_state             <= L_IDLE;
            idle_beats[list_port]  <= 3'd4;
            ev_deq_empty           <= 1'b1;
          end else begin
            list_state <= L_DEQ2;
          end
        end
        L_DEQ2: list_state <= L_DEQ3;
        L_DEQ3: list_state <= L_IDLE;
        default: list_state <= L_IDLE;
      endcase
    end
  end

  // DATA READ
  psx_sram_1r1w #(.WIDTH(BUS_BITS), .DEPTH(SRAM_CONTAINERS * BEATS), .NO_COLLISION(1)) u_data (
    .clk     (clk),
    .wr_en   (wr_en_q),
    .wr_addr (wr_addr_q),
    .wr_data (wr_data_q),
    .rd_en   (d_rd_en),
    .rd_addr (d_rd_addr),
    .rd_data (d_rd_data)
  );

  assign d_rd_en   = br_active;
  assign d_rd_addr = {br_addr, br_beat};

  // The container is freed on its last beat read, the same cycle a new owner could write beat 0.
  always_comb begin
    free_push       = 1'b0;
    free_push_index = br_addr;
    if (br_active && br_beat == 2'd3) begin
      free_push = 1'b1;
    end else if (abort_free_pending) begin
      free_push       = 1'b1;
      free_push_index = abort_free_index;
    end
  end

  assign dec_push     = br_active && br_beat == 2'd3;
  assign dec_push_qid = br_qid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_free_pending <= 1'b0;
      abort_free_index   <= '0;
      abort_rel_pending  <= 1'b0;
      abort_rel_qid      <= '0;
    end else begin
      if (post_pending && post_abort) begin
        abort_free_pending <= 1'b1;
        abort_free_index   <= post_addr;
        abort_rel_pending  <= 1'b1;
        abort_rel_qid      <= post_qid;
      end else begin
        if (abort_free_pending && !(br_active && br_beat == 2'd3)) abort_free_pending <= 1'b0;
        if (abort_rel_pending && abort_room) abort_rel_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      br_active    <= 1'b0;
      br_beat      <= '0;
      br_addr      <= '0;
      br_qid       <= '0;
      br_port      <= 1'b0;
      br_out_valid <= 1'b0;
      br_out_beat  <= '0;
      br_out_port  <= 1'b0;
    end else begin
      if (br_start) begin
        br_active <= 1'b1;
        br_beat   <= '0;
        br_addr   <= qs_head;
        br_qid    <= list_qid;
        br_port   <= list_port;
      end else if (br_active) begin
        br_beat <= br_beat + 1'b1;
        if (br_beat == 2'd3) br_active <= 1'b0;
      end
      br_out_valid <= br_active;
      br_out_beat  <= br_beat;
      br_out_port  <= br_port;
    end
  end

  // FRAMER OUTPUT
  // Both ports share one data register because idle beats carry no data.
  logic [255:0] out_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ltx_valid <= '0;
      ltx_first <= '0;
      ltx_idle  <= '0;
      out_data  <= '0;
    end else begin
      if (br_out_valid) out_data <= d_rd_data;
      for (int p = 0; p < LINES; p++) begin
        ltx_valid[p] <= 1'b0;
        ltx_first[p] <= 1'b0;
        ltx_idle[p]  <= 1'b0;
        if (br_out_valid && br_out_port == 1'(p)) begin
          ltx_valid[p] <= 1'b1;
          ltx_first[p] <= br_out_beat == 2'd0;
        end else if (idle_beats[p] != 0) begin
          ltx_valid[p] <= 1'b1;
          ltx_first[p] <= idle_beats[p] == 3'd4;
          ltx_idle[p]  <= idle_beats[p] == 3'd4;
        end
      end
    end
  end

  for (genvar p = 0; p < LINES; p++) begin : g_ltx
    assign ltx_data[p] = out_data;
  end


endmodule
