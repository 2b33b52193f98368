// Client-bound queue SRAM with frame admission, partial-frame purge and reassembler readout.
module psx_qm_client
  import psx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // DEFRAMER SOURCES
  input  logic [LINES-1:0]            c_adm_req,
  input  logic [LINES-1:0][8:0]       c_adm_qid,
  input  logic [LINES-1:0]            c_adm_sof,
  input  logic [LINES-1:0]            c_adm_eof,
  output logic [LINES-1:0]            c_adm_ack,
  output logic [LINES-1:0]            c_adm_ok,
  output logic [LINES-1:0]            c_adm_purge,
  input  logic [LINES-1:0]            c_wr_req,
  input  logic [LINES-1:0][8:0]       c_wr_qid,
  input  logic [LINES-1:0][2:0]       c_wr_client,
  input  logic [LINES-1:0]            c_wr_sof,
  input  logic [LINES-1:0]            c_wr_eof,
  input  logic [LINES-1:0]            c_wr_purge,
  output logic [LINES-1:0]            c_wr_grant,
  input  logic [LINES-1:0][255:0]     c_beat,
  input  logic [LINES-1:0]            lrx_busy,
  input  logic [LINES-1:0]            lrx_flush,

  // REASSEMBLERS
  input  logic [CLIENTS-1:0]          rsm_space,
  output logic [CLIENTS-1:0]          rsm_valid,
  output logic [CLIENTS-1:0]          rsm_first,
  output logic [CLIENTS-1:0][8:0]     rsm_qid,
  output logic                        rsm_buf_wr_en,
  output logic [6:0]                  rsm_buf_wr_addr,
  output logic [255:0]                rsm_buf_wr_data,

  // CONFIGURATION AND STATUS
  input  logic [9:0]                  pool_size,
  input  logic [15:0]                 tick_us,
  output logic [9:0]                  pool_used,
  output logic [9:0]                  free_count,
  output logic                        ready,
  input  logic                        tbl_req,
  input  logic                        tbl_we,
  input  logic [8:0]                  tbl_index,
  input  logic [13:0]                 tbl_wdata,
  output logic                        tbl_ack,
  output logic [31:0]                 tbl_rdata,
  output logic                        ev_refused,
  output logic                        ev_dropped,
  output logic                        ev_overlong,
  output logic                        ev_purge_flush,
  output logic                        ev_purge_timer
);

  localparam logic [9:0] DEFAULT_LIMIT   = 10'd26;
  localparam logic [3:0] DEFAULT_LARGEST = 4'd13;
  localparam int CYCLES_PER_US = 50;

  typedef enum logic [1:0] {F_IDLE, F_ADMIT, F_DROP} frame_t;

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
  // Freed containers of readout and purge are returned to the counters here.
  logic       rel_push;
  logic [8:0] rel_push_qid;
  logic [3:0] rel_push_count;
  logic       rel_pop;
  logic [12:0] rel_head;
  logic [2:0] rel_level;

  psx_qm_fifo #(.WIDTH(13), .DEPTH(4)) u_rel (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rel_push),
    .push_data ({rel_push_count, rel_push_qid}),
    .pop       (rel_pop),
    .head      (rel_head),
    .level     (rel_level)
  );

  // LIST OPS
  // Enqueues from the write path and purges share one queue, so a purge never
  // overtakes a container of the same port.
  logic        op_push_enq;
  logic [23:0] op_enq_entry;
  logic        op_push_purge;
  logic [8:0]  op_purge_qid;
  logic        op_pop;
  logic [23:0] op_head;
  logic [2:0]  op_level;
  logic        op_push;
  logic [23:0] op_push_entry;

  assign op_push       = op_push_enq || op_push_purge;
  assign op_push_entry = op_push_enq ? op_enq_entry : {1'b1, op_purge_qid, 14'd0};

  psx_qm_fifo #(.WIDTH(24), .DEPTH(4)) u_ops (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (op_push),
    .push_data (op_push_entry),
    .pop       (op_pop),
    .head      (op_head),
    .level     (op_level)
  );

  // TIMER
  logic [5:0]  us_count;
  logic [15:0] tick_count;
  logic [3:0]  epoch;
  logic [LINES-1:0][1:0] flush_gen;     // frames admitted before a flush are broken
  logic [LINES-1:0]      flush_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_gen  <= '0;
      flush_seen <= '0;
    end else begin
      flush_seen <= lrx_flush;
      for (int p = 0; p < LINES; p++)
        if (lrx_flush[p] && !flush_seen[p]) flush_gen[p] <= flush_gen[p] + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      us_count   <= '0;
      tick_count <= '0;
      epoch      <= '0;
    end else begin
      us_count <= us_count + 1'b1;
      if (us_count == 6'(CYCLES_PER_US - 1)) begin
        us_count   <= '0;
        tick_count <= tick_count + 1'b1;
        if (tick_count + 16'd1 >= tick_us) begin
          tick_count <= '0;
          epoch      <= epoch + 1'b1;
        end
      end
    end
  end

  // ADMISSION ENGINE
  typedef enum logic [2:0] {OP_REL, OP_LRX, OP_HOST, OP_SWEEP} adm_op_t;
  typedef enum logic [1:0] {A_IDLE, A_LOAD, A_EXEC, A_POST} adm_state_t;

  adm_state_t  adm_state;
  adm_op_t     adm_op;
  logic [8:0]  adm_qid;
  logic [3:0]  adm_count;
  logic        adm_source;
  logic        adm_sof, adm_eof;
  logic        lrx_turn;
  logic        host_pending;
  logic        host_we;
  logic [8:0]  host_index;
  logic [13:0] host_wdata;
  logic [8:0]  sweep_qid;
  logic [9:0]  pool_count;
  logic [8:0]  post_qid;

  logic        adm_rd_en;
  logic [8:0]  adm_rd_addr;
  logic [35:0] adm_rd_data;
  logic [35:0] adm_word;       // table word, registered for timing
  logic        adm_wr_en;
  logic [8:0]  adm_wr_addr;
  logic [35:0] adm_wr_data;

  logic        adm_wr_q;       // write of the last execute, one cycle late
  logic [8:0]  adm_wr_q_addr;
  logic [35:0] adm_wr_q_data;
  logic        adm_fwd;        // the table was written in the read cycle

  psx_sram_1r1w #(.WIDTH(36), .DEPTH(SRAM_CONTAINERS)) u_adm (
    .clk     (clk),
    .wr_en   (adm_wr_q),
    .wr_addr (adm_wr_q_addr),
    .wr_data (adm_wr_q_data),
    .rd_en   (adm_rd_en),
    .rd_addr (adm_rd_addr),
    .rd_data (adm_rd_data)
  );

  logic [LINES-1:0] lrx_live;
  logic             lrx_pick_valid;
  logic             lrx_pick;

  assign lrx_live       = c_adm_req & ~c_adm_ack;
  assign lrx_pick_valid = lrx_live != 0;
  assign lrx_pick       = lrx_live[lrx_turn] ? lrx_turn : !lrx_turn;

  assign adm_rd_en   = adm_state == A_IDLE && !init_busy;
  assign adm_rd_addr = rel_level != 0    ? rel_head[8:0] :
                       lrx_pick_valid    ? c_adm_qid[lrx_pick] :
                       host_pending      ? host_index :
                                           sweep_qid;
  assign rel_pop = adm_rd_en && rel_level != 0;

  // word fields
  logic [1:0] w_gen;
  logic [3:0] w_stamp, w_remaining, w_largest;
  frame_t     w_state;
  logic [9:0] w_used, w_limit;

  assign w_gen       = adm_word[35:34];
  assign w_stamp     = adm_word[33:30];
  assign w_remaining = adm_word[29:26];
  assign w_state     = frame_t'(adm_word[25:24]);
  assign w_used      = adm_word[23:14];
  assign w_limit     = adm_word[13:4];
  assign w_largest   = adm_word[3:0];

  // execute
  logic [1:0] n_gen;
  logic [3:0] n_stamp, n_remaining;
  frame_t     n_state;
  logic [9:0] n_used;
  logic [9:0] n_pool;
  logic       n_ok, n_purge, n_write, n_refused, n_dropped, n_overlong, n_flush, n_timer;
  logic       n_advance;
  logic [9:0] released;

  always_comb begin
    logic [9:0] base_used, base_pool;
    logic       expired, flush_hit, stale;

    n_gen       = w_gen;
    n_stamp     = w_stamp;
    n_remaining = w_remaining;
    n_state     = w_state;
    n_used      = w_used;
    n_pool      = pool_count;
    n_ok        = 1'b0;
    n_purge     = 1'b0;
    n_write     = 1'b0;
    n_refused   = 1'b0;
    n_dropped   = 1'b0;
    n_overlong  = 1'b0;
    n_flush     = 1'b0;
    n_timer     = 1'b0;
    n_advance   = 1'b0;
    released    = {6'd0, w_remaining};
    base_used   = w_used - released;
    base_pool   = pool_count - released;
    expired     = 4'(epoch - w_stamp) >= 4'd2;
    flush_hit   = w_gen != flush_gen[adm_qid[8]];
    stale       = w_state != F_IDLE && (expired || flush_hit);

    unique case (adm_op)
      OP_REL: begin
        n_write = 1'b1;
        n_used  = w_used - {6'd0, adm_count};
        n_pool  = pool_count - {6'd0, adm_count};
      end

      OP_LRX: begin
        n_write = 1'b1;
        if (adm_sof) begin
          // a new frame first gives back what an unfinished one still holds
          if (w_state == F_ADMIT) begin
            n_used = base_used;
            n_pool = base_pool;
          end
          n_remaining = '0;
          if (w_largest != 0 &&
              {1'b0, n_used} + {7'd0, w_largest} <= {1'b0, w_limit} &&
              {1'b0, n_pool} + {7'd0, w_largest} <= {1'b0, pool_size}) begin
            n_ok    = 1'b1;
            n_stamp = epoch;
            n_gen   = flush_gen[adm_qid[8]];
            if (adm_eof) begin
              n_used  = n_used + 10'd1;
              n_pool  = n_pool + 10'd1;
              n_state = F_IDLE;
            end else begin
              n_used      = n_used + {6'd0, w_largest};
              n_pool      = n_pool + {6'd0, w_largest};
              n_remaining = w_largest - 4'd1;
              n_state     = F_ADMIT;
            end
          end else begin
            n_refused = 1'b1;
            n_dropped = 1'b1;
            n_purge   = w_state == F_ADMIT;
            n_state   = adm_eof ? F_IDLE : F_DROP;
          end
        end else begin
          n_dropped = 1'b1;
          unique case (w_state)
            F_ADMIT: begin
              if (w_gen != flush_gen[adm_qid[8]]) begin
                // the frame was open across a flush, so the rest of it is dropped
                n_used     = base_used;
                n_pool     = base_pool;
                n_remaining = '0;
                n_purge    = 1'b1;
                n_flush    = 1'b1;
                n_state    = adm_eof ? F_IDLE : F_DROP;
              end else if (w_remaining != 0) begin
                n_ok        = 1'b1;
                n_dropped   = 1'b0;
                n_stamp     = epoch;
                n_remaining = w_remaining - 4'd1;
                if (adm_eof) begin
                  n_used      = w_used - {6'd0, w_remaining} + 10'd1;
                  n_pool      = pool_count - {6'd0, w_remaining} + 10'd1;
                  n_remaining = '0;
                  n_state     = F_IDLE;
                end
              end else begin
                // longer than the largest frame, so the whole frame goes
                n_overlong = 1'b1;
                n_purge    = 1'b1;
                n_remaining = '0;
                n_state    = adm_eof ? F_IDLE : F_DROP;
              end
            end
            F_DROP: if (adm_eof) n_state = F_IDLE;
            default: ;
          endcase
        end
      end

      OP_HOST: n_write = host_we;

      OP_SWEEP: begin
        // a queue whose deframer still holds a container is left for the next pass
        n_advance = !(stale && lrx_busy[adm_qid[8]]);
        if (stale && !lrx_busy[adm_qid[8]]) begin
          n_write     = 1'b1;
          n_state     = F_IDLE;
          n_remaining = '0;
          if (w_state == F_ADMIT) begin
            n_used  = base_used;
            n_pool  = base_pool;
            n_purge = 1'b1;
            n_flush = flush_hit;
            n_timer = !flush_hit;
          end
        end
      end

      default: ;
    endcase
  end

  always_comb begin
    adm_wr_en   = 1'b0;
    adm_wr_addr = adm_qid;
    adm_wr_data = {n_gen, n_stamp, n_remaining, n_state, n_used, w_limit, w_largest};
    if (init_busy) begin
      adm_wr_en   = 1'b1;
      adm_wr_addr = init_index[8:0];
      adm_wr_data = {2'd0, 4'd0, 4'd0, F_IDLE, 10'd0, DEFAULT_LIMIT, DEFAULT_LARGEST};
    end else if (adm_state == A_EXEC) begin
      adm_wr_en = n_write;
      if (adm_op == OP_HOST)
        adm_wr_data = {adm_word[35:14], host_wdata[9:0], host_wdata[13:10]};
    end
  end

  // The table write is registered to take the block RAM's input off the counter
  // arithmetic. It lands in the cycle after execute, which is the read cycle of a
  // following operation, so that read takes the written word instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_wr_q      <= 1'b0;
      adm_wr_q_addr <= '0;
      adm_wr_q_data <= '0;
      adm_fwd       <= 1'b0;
    end else begin
      adm_wr_q <= adm_wr_en;
      if (adm_wr_en) begin
        adm_wr_q_addr <= adm_wr_addr;
        adm_wr_q_data <= adm_wr_data;
      end
      adm_fwd  <= adm_wr_q;
    end
  end

  // A sweep purge waits in A_POST while the write path posts in the same cycle. A purge
  // found by a container goes back to its deframer buffer, which posts it in order.
  assign op_push_purge = adm_state == A_POST && !op_push_enq && op_level < 3'd4;
  assign op_purge_qid  = post_qid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_state      <= A_IDLE;
      adm_word       <= '0;
      adm_op         <= OP_SWEEP;
      adm_qid        <= '0;
      adm_count      <= '0;
      adm_source     <= 1'b0;
      adm_sof        <= 1'b0;
      adm_eof        <= 1'b0;
      lrx_turn       <= 1'b0;
      host_pending   <= 1'b0;
      host_we        <= 1'b0;
      host_index     <= '0;
      host_wdata     <= '0;
      sweep_qid      <= '0;
      pool_count     <= '0;
      post_qid       <= '0;
      c_adm_ack      <= '0;
      c_adm_ok       <= '0;
      c_adm_purge    <= '0;
      tbl_ack        <= 1'b0;
      tbl_rdata      <= '0;
      ev_refused     <= 1'b0;
      ev_dropped     <= 1'b0;
      ev_overlong    <= 1'b0;
      ev_purge_flush <= 1'b0;
      ev_purge_timer <= 1'b0;
    end else begin
      c_adm_ack      <= '0;
      c_adm_ok       <= '0;
      c_adm_purge    <= '0;
      tbl_ack        <= 1'b0;
      ev_refused     <= 1'b0;
      ev_dropped     <= 1'b0;
      ev_overlong    <= 1'b0;
      ev_purge_flush <= 1'b0;
      ev_purge_timer <= 1'b0;

      if (tbl_req) begin
        host_pending <= 1'b1;
        host_we      <= tbl_we;
        host_index   <= tbl_index;
        host_wdata   <= tbl_wdata;
      end

      if (adm_rd_en) begin
        adm_state <= A_LOAD;
        adm_qid   <= adm_rd_addr;
        if (rel_level != 0) begin
          adm_op    <= OP_REL;
          adm_count <= rel_head[12:9];
        end else if (lrx_pick_valid) begin
          adm_op     <= OP_LRX;
          adm_source <= lrx_pick;
          adm_sof    <= c_adm_sof[lrx_pick];
          adm_eof    <= c_adm_eof[lrx_pick];
          lrx_turn   <= !lrx_pick;
        end else if (host_pending) begin
          adm_op       <= OP_HOST;
          host_pending <= 1'b0;
        end else begin
          adm_op <= OP_SWEEP;
        end
      end

      if (adm_state == A_LOAD) begin
        adm_state <= A_EXEC;
        adm_word  <= adm_fwd && adm_qid == adm_wr_q_addr ? adm_wr_q_data : adm_rd_data;
      end

      if (adm_state == A_EXEC) begin
        adm_state  <= n_purge && adm_op == OP_SWEEP ? A_POST : A_IDLE;
        post_qid   <= adm_qid;
        pool_count <= n_pool;
        ev_refused     <= n_refused;
        ev_dropped     <= n_dropped;
        ev_overlong    <= n_overlong;
        ev_purge_flush <= n_flush;
        ev_purge_timer <= n_timer;
        if (adm_op == OP_LRX) begin
          c_adm_ack[adm_source] <= 1'b1;
          c_adm_ok[adm_source]    <= n_ok;
          c_adm_purge[adm_source] <= n_purge;
        end
        if (adm_op == OP_HOST) begin
          tbl_ack   <= 1'b1;
          tbl_rdata <= {2'b00, adm_word[29:24], adm_word[23:14], adm_word[3:0], adm_word[13:4]};
        end
        if (adm_op == OP_SWEEP && n_advance) sweep_qid <= sweep_qid + 1'b1;
      end

      if (op_push_purge) adm_state <= A_IDLE;
    end
  end

  assign pool_used = pool_count;

  // WRITE ARBITRATION
  logic        wr_turn;
  logic [1:0]  wr_busy;
  logic [1:0]  wr_inflight;
  logic        grant;
  logic        grant_port;
  logic [LINES-1:0] wr_eligible;
  logic        cap_load;
  logic        gnt_port;
  logic [8:0]  gnt_addr;
  logic [14:0] gnt_info;
  logic        cap_active;
  logic [1:0]  cap_beat;
  logic        cap_port;
  logic [8:0]  cap_addr;
  logic [14:0] cap_info;
  logic         wr_en_q;
  logic [10:0]  wr_addr_q;
  logic [255:0] wr_data_q;

  always_comb begin
    grant      = 1'b0;
    grant_port = 1'b0;
    for (int p = 0; p < LINES; p++)
      wr_eligible[p] = c_wr_req[p] && !c_wr_grant[p] && (free_head_valid || c_wr_purge[p]);
    if (wr_busy == 0 && !init_busy && {1'b0, op_level} + {2'b00, wr_inflight} < 4'd3) begin
      if (wr_eligible[wr_turn]) begin
        grant      = 1'b1;
        grant_port = wr_turn;
      end else if (wr_eligible[!wr_turn]) begin
        grant      = 1'b1;
        grant_port = !wr_turn;
      end
    end
  end

  assign free_pop = grant && !c_wr_purge[grant_port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_turn     <= 1'b0;
      wr_busy     <= '0;
      wr_inflight <= '0;
      c_wr_grant  <= '0;
      cap_load    <= 1'b0;
      gnt_port    <= 1'b0;
      gnt_addr    <= '0;
      gnt_info    <= '0;
      cap_active  <= 1'b0;
      cap_beat    <= '0;
      cap_port    <= 1'b0;
      cap_addr    <= '0;
      cap_info    <= '0;
      wr_en_q     <= 1'b0;
      wr_addr_q   <= '0;
      wr_data_q   <= '0;
    end else begin
      c_wr_grant <= '0;
      if (wr_busy != 0) wr_busy <= wr_busy - 1'b1;
      if (grant) begin
        wr_busy              <= 2'd3;
        wr_turn              <= !grant_port;
        c_wr_grant[grant_port] <= 1'b1;
        gnt_port             <= grant_port;
        gnt_addr             <= free_head;
        gnt_info             <= {c_wr_qid[grant_port], c_wr_client[grant_port],
                                 c_wr_sof[grant_port], c_wr_eof[grant_port], c_wr_purge[grant_port]};
      end
      cap_load <= grant;

      if (cap_load) begin
        cap_active <= 1'b1;
        cap_beat   <= '0;
        cap_port   <= gnt_port;
        cap_addr   <= gnt_addr;
        cap_info   <= gnt_info;
      end else if (cap_active) begin
        cap_beat <= cap_beat + 1'b1;
        if (cap_beat == 2'd3) cap_active <= 1'b0;
      end

      wr_en_q   <= cap_active && !cap_info[0];
      wr_addr_q <= {cap_addr, cap_beat};
      wr_data_q <= c_beat[cap_port];

      wr_inflight <= wr_inflight + 2'(grant) - 2'(op_push_enq);
    end
  end

  // enqueue posted once beat 3 is in the write register
  logic       post_enq;
  logic [8:0] post_addr;
  logic [14:0] post_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_enq  <= 1'b0;
      post_addr <= '0;
      post_info <= '0;
    end else begin
      post_enq  <= cap_active && cap_beat == 2'd3;
      post_addr <= cap_addr;
      post_info <= cap_info;
    end
  end

  // entry: {purge, qid, addr, client, sof, eof}
  // A purge from a deframer buffer runs through the write pipeline without writing, so it
  // reaches the list engine after every earlier container of that port.
  assign op_push_enq  = post_enq;
  assign op_enq_entry = {post_info[0], post_info[14:6], post_addr, post_info[5:1]};

  // LIST ENGINE
  typedef enum logic [2:0] {L_IDLE, L_ENQ1, L_ENQ2, L_PURGE1, L_WALK, L_DEQ1, L_DEQ2, L_REREAD} list_state_t;

  list_state_t list_state;
  logic [13:0] list_op;          // addr, client, sof, eof
  logic [8:0]  list_qid;
  logic        qs_rd_en;
  logic [8:0]  qs_rd_addr;
  logic [59:0] qs_rd_data;
  logic        qs_wr_en;
  logic [8:0]  qs_wr_addr;
  logic [59:0] qs_wr_data;
  logic        link_rd_en;
  logic [8:0]  link_rd_addr;
  logic [8:0]  link_rd_data;
  logic        link_wr_en;
  logic [8:0]  link_wr_addr;
  logic [8:0]  link_wr_data;
  logic [8:0]  walk_x;
  logic        walk_first;
  logic [3:0]  walk_left;
  logic [3:0]  walk_total;
  logic        walk_then_enq;
  logic        walk_stall;
  logic        deq_req;
  logic [8:0]  deq_qid;
  logic        br_busy;
  logic        ready_push;
  logic [2:0]  ready_client;

  psx_sram_1r1w #(.WIDTH(60), .DEPTH(SRAM_CONTAINERS)) u_qstate (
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

  // queue word: {head, tail, ctail, pfirst, count, ccount, pcount}
  // The total is kept beside ccount so that no update adds two counts in one cycle.
  function automatic logic [59:0] pack_queue(input logic [8:0] head, input logic [8:0] tail,
                                              input logic [8:0] ctail, input logic [8:0] pfirst,
                                              input logic [9:0] count, input logic [9:0] ccount,
                                              input logic [3:0] pcount);
    return {head, tail, ctail, pfirst, count, ccount, pcount};
  endfunction

  logic [8:0]  q_head, q_tail, q_ctail, q_pfirst;
  logic [9:0]  q_count, q_ccount;
  logic [3:0]  q_pcount;
  logic        e_sof, e_eof;
  logic [2:0]  e_client;
  logic [8:0]  e_addr;
  logic [59:0] appended;
  logic [59:0] purged;

  assign q_head   = qs_rd_data[59:51];
  assign q_tail   = qs_rd_data[50:42];
  assign q_ctail  = qs_rd_data[41:33];
  assign q_pfirst = qs_rd_data[32:24];
  assign q_count  = qs_rd_data[23:14];
  assign q_ccount = qs_rd_data[13:4];
  assign q_pcount = qs_rd_data[3:0];
  assign e_addr   = list_op[13:5];
  assign e_client = list_op[4:2];
  assign e_sof    = list_op[1];
  assign e_eof    = list_op[0];

  always_comb begin
    logic [8:0] head_n, pfirst_n, ctail_n;
    logic [9:0] count_n, ccount_n;
    logic [3:0] pcount_n;
    head_n   = q_count == 0 ? e_addr : q_head;
    pfirst_n = e_sof ? e_addr : q_pfirst;
    count_n  = q_count + 10'd1;
    pcount_n = q_pcount + 4'd1;
    ccount_n = q_ccount;
    ctail_n  = q_ctail;
    if (e_eof) begin
      ccount_n = count_n;
      pcount_n = '0;
      ctail_n  = e_addr;
    end
    appended = pack_queue(head_n, e_addr, ctail_n, pfirst_n, count_n, ccount_n, pcount_n);
    purged   = pack_queue(q_head, q_ccount != 0 ? q_ctail : q_head, q_ctail, q_pfirst, q_ccount,
                          q_ccount, 4'd0);
  end

  // an enqueue behind a purge walk reads its queue again
  assign qs_rd_en   = list_state == L_REREAD ||
                      (list_state == L_IDLE && !init_busy && ((deq_req && !br_busy) || op_level != 0));
  assign qs_rd_addr = list_state == L_REREAD ? list_qid :
                      (deq_req && !br_busy) ? deq_qid : op_head[22:14];
  assign op_pop     = list_state == L_IDLE && qs_rd_en && !(deq_req && !br_busy);

  // the beat reader frees containers too, so the walk waits for it
  logic br_free;
  logic walk_go;
  logic walk_rel;
  assign walk_stall = br_free;
  assign walk_go    = list_state == L_WALK && !walk_stall && !walk_rel;

  always_comb begin
    qs_wr_en     = 1'b0;
    qs_wr_addr   = list_qid;
    qs_wr_data   = appended;
    link_wr_en   = 1'b0;
    link_wr_addr = q_tail;
    link_wr_data = e_addr;
    link_rd_en   = 1'b0;
    link_rd_addr = q_head;
    if (init_busy) begin
      qs_wr_en   = 1'b1;
      qs_wr_addr = init_index[8:0];
      qs_wr_data = '0;
    end else begin
      unique case (list_state)
        L_ENQ1, L_ENQ2: begin
          if (list_state == L_ENQ2 || !(e_sof && q_pcount != 0)) begin
            qs_wr_en   = 1'b1;
            link_wr_en = q_count != 0;
          end else begin
            qs_wr_en   = 1'b1;
            qs_wr_data = purged;
          end
        end
        L_PURGE1: begin
          qs_wr_en   = q_pcount != 0;
          qs_wr_data = purged;
        end
        L_WALK: begin
          link_rd_en   = walk_go;
          link_rd_addr = walk_first ? walk_x : link_rd_data;
        end
        L_DEQ1: begin
          link_rd_en   = 1'b1;
          link_rd_addr = q_head;
        end
        L_DEQ2: begin
          qs_wr_en   = 1'b1;
          qs_wr_data = pack_queue(q_count > 10'd1 ? link_rd_data : q_head, q_tail, q_ctail, q_pfirst,
                                  q_count - 10'd1, q_ccount - 10'd1, q_pcount);
        end
        default: ;
      endcase
    end
  end

  assign ready_push   = !init_busy && (list_state == L_ENQ2 ||
                        (list_state == L_ENQ1 && !(e_sof && q_pcount != 0))) && e_eof;
  assign ready_client = e_client;

  // walk pushes and releases
  logic       walk_push;
  logic [8:0] walk_index;
  assign walk_push  = walk_go;
  assign walk_index = walk_first ? walk_x : link_rd_data;

  logic [8:0]  walk_qid;
  logic [3:0]  walk_released;

  // beat reader
  logic        br_start;
  logic        br_active;
  logic [1:0]  br_beat;
  logic [8:0]  br_addr;
  logic [8:0]  br_qid;
  logic        br_out_valid;
  logic [1:0]  br_out_beat;
  logic [8:0]  br_out_qid;
  logic [255:0] d_rd_data;

  assign br_start = list_state == L_DEQ1;
  assign br_busy  = br_active || br_start;
  assign br_free  = br_active && br_beat == 2'd3;

  always_comb begin
    free_push       = br_free || walk_push;
    free_push_index = br_free ? br_addr : walk_index;
    rel_push        = br_free || walk_rel;
    rel_push_qid    = br_free ? br_qid : walk_qid;
    rel_push_count  = br_free ? 4'd1 : walk_released;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_state    <= L_IDLE;
      list_op       <= '0;
      list_qid      <= '0;
      walk_x        <= '0;
      walk_first    <= 1'b0;
      walk_left     <= '0;
      walk_total    <= '0;
      walk_then_enq <= 1'b0;
      walk_rel      <= 1'b0;
      walk_qid      <= '0;
      walk_released <= '0;
    end else begin
      // a walk release waits while a readout release goes first
      if (walk_rel && !br_free) walk_rel <= 1'b0;

      unique case (list_state)
        L_IDLE: if (qs_rd_en) begin
          if (deq_req && !br_busy) begin
            list_state <= L_DEQ1;
            list_qid   <= deq_qid;
          end else begin
            list_op    <= op_head[13:0];
            list_qid   <= op_head[22:14];
            list_state <= op_head[23] ? L_PURGE1 : L_ENQ1;
          end
        end

        L_ENQ1, L_PURGE1: begin
          list_state <= L_IDLE;
          if ((list_state == L_PURGE1 || e_sof) && q_pcount != 0) begin
            list_state    <= L_WALK;
            walk_x        <= q_pfirst;
            walk_first    <= 1'b1;
            walk_left     <= q_pcount;
            walk_total    <= q_pcount;
            walk_then_enq <= list_state == L_ENQ1;
          end
        end

        L_REREAD: list_state <= L_ENQ2;
        L_ENQ2: list_state <= L_IDLE;

        L_WALK: if (walk_go) begin
          walk_first <= 1'b0;
          walk_left  <= walk_left - 1'b1;
          if (walk_left == 4'd1) begin
            walk_rel      <= 1'b1;
            walk_qid      <= list_qid;
            walk_released <= walk_total;
            list_state <= walk_then_enq ? L_REREAD : L_IDLE;
          end
        end

        L_DEQ1: list_state <= L_DEQ2;
        L_DEQ2: list_state <= L_IDLE;
        default: list_state <= L_IDLE;
      endcase
    end
  end

  // DATA
  psx_sram_1r1w #(.WIDTH(BUS_BITS), .DEPTH(SRAM_CONTAINERS * BEATS), .NO_COLLISION(1)) u_data (
    .clk     (clk),
    .wr_en   (wr_en_q),
    .wr_addr (wr_addr_q),
    .wr_data (wr_data_q),
    .rd_en   (br_active),
    .rd_addr ({br_addr, br_beat}),
    .rd_data (d_rd_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      br_active    <= 1'b0;
      br_beat      <= '0;
      br_addr      <= '0;
      br_qid       <= '0;
      br_out_valid <= 1'b0;
      br_out_beat  <= '0;
      br_out_qid   <= '0;
    end else begin
      if (br_start) begin
        br_active <= 1'b1;
        br_beat   <= '0;
        br_addr   <= q_head;
        br_qid    <= list_qid;
      end else if (br_active) begin
        br_beat <= br_beat + 1'b1;
        if (br_beat == 2'd3) br_active <= 1'b0;
      end
      br_out_valid <= br_active;
      br_out_beat  <= br_beat;
      br_out_qid   <= br_qid;
    end
  end

  // READY FRAMES
  // One entry per complete frame, in a region of 512 per client. A frame is
  // added a cycle after the list engine completes it, because the decision
  // comes from the queue table's output and the counters do not fit behind
  // it at 67 MHz.
  logic        ready_add;
  logic [2:0]  ready_add_client;
  logic [8:0]  ready_add_qid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready_add        <= 1'b0;
      ready_add_client <= '0;
      ready_add_qid    <= '0;
    end else begin
      ready_add        <= ready_push;
      ready_add_client <= ready_client;
      ready_add_qid    <= list_qid;
    end

  // The pointers carry a wrap bit, so a client has frames waiting when they differ.
  // One incrementer per side serves every client, because a cycle adds and
  // removes at most one frame each.
  logic [CLIENTS-1:0][9:0] ready_wr_ptr;
  logic [CLIENTS-1:0][9:0] ready_rd_ptr;
  logic [CLIENTS-1:0]      ready_waiting;
  logic [9:0]  ready_wr_at, ready_rd_at;
  logic [9:0]  ready_wr_next, ready_rd_next;
  logic        ready_rd_en;
  logic [11:0] ready_rd_addr;
  logic [8:0]  ready_rd_data;
  logic [2:0]  pick_client;

  assign ready_wr_at   = ready_wr_ptr[ready_add_client];
  assign ready_wr_next = ready_wr_at + 10'd1;
  assign ready_rd_next = ready_rd_at + 10'd1;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_waiting
    assign ready_waiting[c] = ready_wr_ptr[c] != ready_rd_ptr[c];
  end

  psx_sram_1r1w #(.WIDTH(9), .DEPTH(CLIENTS * SRAM_CONTAINERS)) u_ready (
    .clk     (clk),
    .wr_en   (ready_add),
    .wr_addr ({ready_add_client, ready_wr_at[8:0]}),
    .wr_data (ready_add_qid),
    .rd_en   (ready_rd_en),
    .rd_addr (ready_rd_addr),
    .rd_data (ready_rd_data)
  );

  // READOUT
  typedef enum logic [2:0] {R_IDLE, R_PICK, R_POP, R_REQ, R_BEATS} read_state_t;

  // Beats go into the reassembler bank, container n of a client into slot
  // n mod 4, and the valid, first and queue go to the client alone.
  logic [8:0]              out_qid;
  logic [CLIENTS-1:0][1:0] bank_slot;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_rsm
    assign rsm_qid[c] = out_qid;
  end

  read_state_t             read_state;
  logic [CLIENTS-1:0]      active;
  logic [CLIENTS-1:0][8:0] active_qid;
  logic [2:0]              read_client;
  logic [2:0]              read_turn;
  logic [CLIENTS-1:0][1:0] hold_count;   // cycles until rsm_space is trusted again
  logic [CLIENTS-1:0]      space_q;
  logic                    pick_valid;

  always_comb begin
    logic [2:0] c;
    pick_valid  = 1'b0;
    pick_client = '0;
    c           = '0;
    for (int k = CLIENTS - 1; k >= 0; k--) begin
      c = read_turn + 3'(k);
      if (space_q[c] && hold_count[c] == 0 && (active[c] || ready_waiting[c])) begin
        pick_valid  = 1'b1;
        pick_client = c;
      end
    end
  end

  // the pick is registered before the ready frames are read, to keep the
  // round robin out of the counter paths
  assign ready_rd_en   = read_state == R_PICK && !active[read_client];
  assign ready_rd_at   = ready_rd_ptr[read_client];
  assign ready_rd_addr = {read_client, ready_rd_at[8:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state   <= R_IDLE;
      active       <= '0;
      active_qid   <= '0;
      read_client  <= '0;
      read_turn    <= '0;
      hold_count   <= '0;
      space_q      <= '0;
      deq_req      <= 1'b0;
      deq_qid      <= '0;
      ready_wr_ptr <= '0;
      ready_rd_ptr <= '0;
      rsm_valid       <= '0;
      rsm_first       <= '0;
      out_qid         <= '0;
      bank_slot       <= '0;
      rsm_buf_wr_en   <= 1'b0;
      rsm_buf_wr_addr <= '0;
      rsm_buf_wr_data <= '0;
    end else begin
      space_q <= rsm_space;
      for (int c = 0; c < CLIENTS; c++)
        if (hold_count[c] != 0) hold_count[c] <= hold_count[c] - 1'b1;
      if (read_state == R_BEATS && br_out_valid && br_out_beat == 2'd3)
        hold_count[read_client] <= 2'd3;
      for (int c = 0; c < CLIENTS; c++) begin
        if (ready_add && ready_add_client == 3'(c)) ready_wr_ptr[c] <= ready_wr_next;
        if (ready_rd_en && read_client == 3'(c))    ready_rd_ptr[c] <= ready_rd_next;
      end

      unique case (read_state)
        R_IDLE: if (pick_valid) begin
          read_client <= pick_client;
          read_turn   <= pick_client + 3'd1;
          read_state  <= R_PICK;
        end
        R_PICK: begin
          if (active[read_client]) begin
            read_state <= R_REQ;
            deq_req    <= 1'b1;
            deq_qid    <= active_qid[read_client];
          end else begin
            read_state <= R_POP;
          end
        end
        R_POP: begin
          read_state               <= R_REQ;
          active[read_client]      <= 1'b1;
          active_qid[read_client]  <= ready_rd_data;
          deq_req                  <= 1'b1;
          deq_qid                  <= ready_rd_data;
        end
        R_REQ: if (br_start) begin
          deq_req    <= 1'b0;
          read_state <= R_BEATS;
        end
        R_BEATS: if (br_out_valid && br_out_beat == 2'd3) read_state <= R_IDLE;
        default: read_state <= R_IDLE;
      endcase

      // header eof closes the client's frame
      if (br_out_valid && br_out_beat == 2'd0 && d_rd_data[223])
        active[read_client] <= 1'b0;

      rsm_buf_wr_en <= br_out_valid;
      if (br_out_valid) begin
        rsm_buf_wr_addr <= {read_client, bank_slot[read_client], br_out_beat};
        rsm_buf_wr_data <= d_rd_data;
        out_qid         <= br_out_qid;
        if (br_out_beat == 2'd3) bank_slot[read_client] <= bank_slot[read_client] + 2'd1;
      end
      for (int c = 0; c < CLIENTS; c++) begin
        rsm_valid[c] <= br_out_valid && read_client == 3'(c);
        rsm_first[c] <= br_out_valid && read_client == 3'(c) && br_out_beat == 2'd0;
      end
    end
  end

endmodule
