// Queue manager and cross-connect of the two container SRAMs.
module psx_qm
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
  output logic                        seg_buf_rd_en,
  output logic [6:0]                  seg_buf_rd_addr,
  input  logic [255:0]                seg_buf_rd_data,

  // DEFRAMERS
  input  logic [LINES-1:0]            lrx_valid,
  input  logic [LINES-1:0]            lrx_first,
  input  logic [LINES-1:0][255:0]     lrx_data,
  input  logic [LINES-1:0]            lrx_flush,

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

  // REASSEMBLERS
  input  logic [CLIENTS-1:0]          rsm_space,
  output logic [CLIENTS-1:0]          rsm_valid,
  output logic [CLIENTS-1:0]          rsm_first,
  output logic [CLIENTS-1:0][8:0]     rsm_qid,
  output logic                        rsm_buf_wr_en,
  output logic [6:0]                  rsm_buf_wr_addr,
  output logic [255:0]                rsm_buf_wr_data,

  // REGISTERS
  input  logic                        cfg_req,
  input  logic                        cfg_we,
  input  logic [11:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata
);

  // REGISTER MAP
  localparam logic [11:0] R_STATUS      = 12'h000;
  localparam logic [11:0] R_POOL0_SIZE  = 12'h001;
  localparam logic [11:0] R_L2L_RESERVE = 12'h002;
  localparam logic [11:0] R_POOL1_SIZE  = 12'h003;
  localparam logic [11:0] R_REASM_TICK  = 12'h004;
  localparam logic [11:0] R_POOL0_USED  = 12'h005;
  localparam logic [11:0] R_POOL1_USED  = 12'h006;
  localparam logic [11:0] R_FREE0       = 12'h007;
  localparam logic [11:0] R_FREE1       = 12'h008;
  localparam logic [11:0] R_COUNT_BASE  = 12'h010;
  localparam logic [11:0] R_TBL_SEL     = 12'h020;
  localparam logic [11:0] R_TBL_DATA    = 12'h021;
  localparam int COUNTERS = 12;

  logic        unused_wdata;
  logic [9:0]  pool0_size, l2l_reserve, pool1_size;
  logic [15:0] reasm_tick;
  logic [9:0]  pool0_used, pool1_used, free0, free1;
  logic        line_ready, client_ready;

  assign unused_wdata = ^cfg_wdata[31:20];

  // CROSS-CONNECT TABLE
  // entry: valid, to line, client port, new tag
  logic [LINES-1:0]       xc_req;
  logic [LINES-1:0][7:0]  xc_tag;
  logic [LINES-1:0]       xc_ack;
  logic [12:0]            xc_rd_data;
  logic                   xc_rd_en;
  logic [8:0]             xc_rd_addr;
  logic                   xc_wr_en;
  logic [8:0]             xc_wr_addr;
  logic [12:0]            xc_wr_data;
  logic [9:0]             xc_init;
  logic                   xc_host_rd;
  logic                   xc_host_ack;
  logic [LINES-1:0]       xc_grant;

  psx_sram_1r1w #(.WIDTH(13), .DEPTH(SRAM_CONTAINERS)) u_xc (
    .clk     (clk),
    .wr_en   (xc_wr_en),
    .wr_addr (xc_wr_addr),
    .wr_data (xc_wr_data),
    .rd_en   (xc_rd_en),
    .rd_addr (xc_rd_addr),
    .rd_data (xc_rd_data)
  );

  always_comb begin
    xc_grant = '0;
    if (xc_req[0] && !xc_ack[0])      xc_grant[0] = 1'b1;
    else if (xc_req[1] && !xc_ack[1]) xc_grant[1] = 1'b1;
  end

  logic tbl_xc_rd;
  logic tbl_xc_wr;
  logic [8:0]  tbl_index;
  logic [19:0] tbl_wdata;

  assign xc_rd_en   = xc_grant != 0 || xc_host_rd;
  assign xc_rd_addr = xc_grant[0] ? {1'b0, xc_tag[0]} :
                      xc_grant[1] ? {1'b1, xc_tag[1]} : tbl_index;

  always_comb begin
    xc_wr_en   = 1'b0;
    xc_wr_addr = tbl_index;
    xc_wr_data = tbl_wdata[12:0];
    if (!xc_init[9]) begin
      xc_wr_en   = 1'b1;
      xc_wr_addr = xc_init[8:0];
      xc_wr_data = '0;
    end else if (tbl_xc_wr) begin
      xc_wr_en = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xc_init     <= '0;
      xc_ack      <= '0;
      xc_host_ack <= 1'b0;
    end else begin
      if (!xc_init[9]) xc_init <= xc_init + 1'b1;
      xc_ack      <= xc_grant;
      xc_host_ack <= xc_host_rd && xc_grant == 0;
    end
  end

  assign xc_host_rd = tbl_xc_rd;

  // DEFRAMER BUFFERS
  // A lost container breaks its frame, so an overflow is handled like a flush.
  logic [LINES-1:0]       l2l_adm_req, l2l_adm_ack, l2l_adm_ok;
  logic [LINES-1:0][8:0]  l2l_adm_qid;
  logic [LINES-1:0]       l2l_wr_req, l2l_wr_grant;
  logic [LINES-1:0][8:0]  l2l_wr_qid;
  logic [LINES-1:0]       c_adm_req, c_adm_sof, c_adm_eof, c_adm_ack, c_adm_ok, c_adm_purge;
  logic [LINES-1:0][8:0]  c_adm_qid;
  logic [LINES-1:0]       c_wr_req, c_wr_sof, c_wr_eof, c_wr_purge, c_wr_grant;
  logic [LINES-1:0][8:0]  c_wr_qid;
  logic [LINES-1:0][2:0]  c_wr_client;
  logic [LINES-1:0][255:0] lrx_beat;
  logic [LINES-1:0]       lrx_busy;
  logic [LINES-1:0]       ev_no_xc, ev_overflow;

  // Both buffers keep their beats in register files. The design routed only
  // once its block RAM use came down from 207 to 195, so BLOCK_RAM stays off.
  for (genvar p = 0; p < LINES; p++) begin : g_lrx
    psx_qm_lrx #(.PORT(1'(p)), .BLOCK_RAM(1'b0)) u_lrx (
      .clk          (clk),
      .rst_n        (rst_n),
      .lrx_valid    (lrx_valid[p]),
      .lrx_first    (lrx_first[p]),
      .lrx_data     (lrx_data[p]),
      .lrx_flush    (lrx_flush[p]),
      .xc_req       (xc_req[p]),
      .xc_tag       (xc_tag[p]),
      .xc_ack       (xc_ack[p]),
      .xc_entry     (xc_rd_data),
      .l2l_adm_req  (l2l_adm_req[p]),
      .l2l_adm_qid  (l2l_adm_qid[p]),
      .l2l_adm_ack  (l2l_adm_ack[p]),
      .l2l_adm_ok   (l2l_adm_ok[p]),
      .l2l_wr_req   (l2l_wr_req[p]),
      .l2l_wr_qid   (l2l_wr_qid[p]),
      .l2l_wr_grant (l2l_wr_grant[p]),
      .c_adm_req    (c_adm_req[p]),
      .c_adm_qid    (c_adm_qid[p]),
      .c_adm_sof    (c_adm_sof[p]),
      .c_adm_eof    (c_adm_eof[p]),
      .c_adm_ack    (c_adm_ack[p]),
      .c_adm_ok     (c_adm_ok[p]),
      .c_adm_purge  (c_adm_purge[p]),
      .c_wr_req     (c_wr_req[p]),
      .c_wr_qid     (c_wr_qid[p]),
      .c_wr_client  (c_wr_client[p]),
      .c_wr_sof     (c_wr_sof[p]),
      .c_wr_eof     (c_wr_eof[p]),
      .c_wr_purge   (c_wr_purge[p]),
      .c_wr_grant   (c_wr_grant[p]),
      .beat_out     (lrx_beat[p]),
      .busy         (lrx_busy[p]),
      .ev_no_xc     (ev_no_xc[p]),
      .ev_overflow  (ev_overflow[p])
    );
  end

  // TABLE ACCESS
  logic        tbl_line_req, tbl_client_req;
  logic        tbl_line_ack, tbl_client_ack;
  logic [31:0] tbl_line_rdata, tbl_client_rdata;
  logic        tbl_we;

  // LINE-BOUND SRAM
  logic ev_seg_refused, ev_l2l_drop, ev_deq_empty, ev_seg_abort, ev_deq_overrun;

  psx_qm_line u_line (
    .clk            (clk),
    .rst_n          (rst_n),
    .cli_rst_n      (cli_rst_n),
    .seg_adm_req    (seg_adm_req),
    .seg_adm_qid    (seg_adm_qid),
    .seg_adm_count  (seg_adm_count),
    .seg_adm_ack    (seg_adm_ack),
    .seg_adm_ok     (seg_adm_ok),
    .seg_ctn_req    (seg_ctn_req),
    .seg_ctn_qid    (seg_ctn_qid),
    .seg_ctn_slot   (seg_ctn_slot),
    .seg_ctn_last   (seg_ctn_last),
    .seg_ctn_grant  (seg_ctn_grant),
    .seg_buf_rd_en  (seg_buf_rd_en),
    .seg_buf_rd_addr(seg_buf_rd_addr),
    .seg_buf_rd_data(seg_buf_rd_data),
    .l2l_adm_req    (l2l_adm_req),
    .l2l_adm_qid    (l2l_adm_qid),
    .l2l_adm_ack    (l2l_adm_ack),
    .l2l_adm_ok     (l2l_adm_ok),
    .l2l_wr_req     (l2l_wr_req),
    .l2l_wr_qid     (l2l_wr_qid),
    .l2l_wr_grant   (l2l_wr_grant),
    .l2l_beat       (lrx_beat),
    .enq_valid      (enq_valid),
    .enq_service    (enq_service),
    .deq_valid      (deq_valid),
    .deq_idle       (deq_idle),
    .deq_service    (deq_service),
    .l2l_step       (l2l_step),
    .ltx_valid      (ltx_valid),
    .ltx_first      (ltx_first),
    .ltx_idle       (ltx_idle),
    .ltx_data       (ltx_data),
    .pool_size      (pool0_size),
    .l2l_reserve    (l2l_reserve),
    .pool_used      (pool0_used),
    .free_count     (free0),
    .ready          (line_ready),
    .tbl_req        (tbl_line_req),
    .tbl_we         (tbl_we),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata[19:0]),
    .tbl_ack        (tbl_line_ack),
    .tbl_rdata      (tbl_line_rdata),
    .ev_seg_refused (ev_seg_refused),
    .ev_l2l_drop    (ev_l2l_drop),
    .ev_deq_empty   (ev_deq_empty),
    .ev_seg_abort   (ev_seg_abort),
    .ev_deq_overrun (ev_deq_overrun)
  );

  // CLIENT-BOUND SRAM
  logic ev_refused, ev_dropped, ev_overlong, ev_purge_flush, ev_purge_timer;

  psx_qm_client u_client (
    .clk            (clk),
    .rst_n          (rst_n),
    .c_adm_req      (c_adm_req),
    .c_adm_qid      (c_adm_qid),
    .c_adm_sof      (c_adm_sof),
    .c_adm_eof      (c_adm_eof),
    .c_adm_ack      (c_adm_ack),
    .c_adm_ok       (c_adm_ok),
    .c_adm_purge    (c_adm_purge),
    .c_wr_req       (c_wr_req),
    .c_wr_qid       (c_wr_qid),
    .c_wr_client    (c_wr_client),
    .c_wr_sof       (c_wr_sof),
    .c_wr_eof       (c_wr_eof),
    .c_wr_purge     (c_wr_purge),
    .c_wr_grant     (c_wr_grant),
    .c_beat         (lrx_beat),
    .lrx_busy       (lrx_busy),
    .lrx_flush      (lrx_flush | ev_overflow),
    .rsm_space      (rsm_space),
    .rsm_valid      (rsm_valid),
    .rsm_first      (rsm_first),
    .rsm_qid        (rsm_qid),
    .rsm_buf_wr_en  (rsm_buf_wr_en),
    .rsm_buf_wr_addr(rsm_buf_wr_addr),
    .rsm_buf_wr_data(rsm_buf_wr_data),
    .pool_size      (pool1_size),
    .tick_us        (reasm_tick),
    .pool_used      (pool1_used),
    .free_count     (free1),
    .ready          (client_ready),
    .tbl_req        (tbl_client_req),
    .tbl_we         (tbl_we),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata[13:0]),
    .tbl_ack        (tbl_client_ack),
    .tbl_rdata      (tbl_client_rdata),
    .ev_refused     (ev_refused),
    .ev_dropped     (ev_dropped),
    .ev_overlong    (ev_overlong),
    .ev_purge_flush (ev_purge_flush),
    .ev_purge_timer (ev_purge_timer)
  );

  // COUNTERS
  // The counts sit in a small memory that is swept one counter a cycle. Events
  // since a counter's last visit gather in its own tally, which never holds more
  // than 12 because the sweep never stops. The host reads a second copy of the
  // memory, so a read never delays the sweep.
  localparam int TALLY_BITS = 4;

  logic [COUNTERS-1:0]                 events;
  logic [COUNTERS-1:0]                 count_clear;
  logic [COUNTERS-1:0][TALLY_BITS-1:0] tally;
  logic [COUNTERS-1:0]                 stale;          // stored count void after reset or clear
  logic [3:0]                          sweep_index;
  logic [3:0]                          read_index;
  logic [31:0]                         sweep_stored, read_stored;
  logic [31:0]                         sweep_count, read_count;

  assign events = {|ev_overflow, ev_deq_overrun, ev_seg_abort, ev_deq_empty,
                   ev_purge_timer, ev_purge_flush, ev_overlong, ev_dropped,
                   ev_refused, |ev_no_xc, ev_l2l_drop, ev_seg_refused};

  // counts hold at all ones
  function automatic logic [31:0] count_total(input logic [31:0] stored, input logic cleared,
                                              input logic [TALLY_BITS-1:0] recent);
    logic [32:0] sum;
    sum = {1'b0, cleared ? 32'd0 : stored} + 33'(recent);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  assign read_index  = cfg_addr[3:0];
  assign sweep_count = count_total(sweep_stored, stale[sweep_index], tally[sweep_index]);
  assign read_count  = count_total(read_stored, stale[read_index], tally[read_index]);

  psx_regfile_1r1w #(.WIDTH(32), .DEPTH(16)) u_counts (
    .clk     (clk),
    .wr_en   (1'b1),
    .wr_addr (sweep_index),
    .wr_data (sweep_count),
    .rd_addr (sweep_index),
    .rd_data (sweep_stored)
  );

  psx_regfile_1r1w #(.WIDTH(32), .DEPTH(16)) u_counts_host (
    .clk     (clk),
    .wr_en   (1'b1),
    .wr_addr (sweep_index),
    .wr_data (sweep_count),
    .rd_addr (read_index),
    .rd_data (read_stored)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tally       <= '0;
      stale       <= '1;
      sweep_index <= '0;
    end else begin
      sweep_index <= sweep_index == 4'(COUNTERS - 1) ? 4'd0 : sweep_index + 4'd1;
      for (int i = 0; i < COUNTERS; i++) begin
        if (count_clear[i]) begin
          tally[i] <= '0;
          stale[i] <= 1'b1;
        end else if (sweep_index == 4'(i)) begin
          tally[i] <= TALLY_BITS'(events[i]);
          stale[i] <= 1'b0;
        end else begin
          tally[i] <= tally[i] + TALLY_BITS'(events[i]);
        end
      end
    end
  end

  // REGISTER PORT
  typedef enum logic [1:0] {C_IDLE, C_TABLE} cfg_state_t;

  cfg_state_t  cfg_state;
  logic [1:0]  tbl_sel_table;
  logic [31:0] tbl_data;
  logic        tbl_busy_xc;

  always_comb begin
    count_clear = '0;
    if (cfg_req && cfg_we && cfg_addr[11:4] == R_COUNT_BASE[11:4] && cfg_addr[3:0] < 4'(COUNTERS))
      count_clear[cfg_addr[3:0]] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_state      <= C_IDLE;
      cfg_ack        <= 1'b0;
      cfg_rdata      <= '0;
      pool0_size     <= 10'd512;
      l2l_reserve    <= 10'd64;
      pool1_size     <= 10'd512;
      reasm_tick     <= 16'd1000;
      tbl_sel_table  <= '0;
      tbl_index      <= '0;
      tbl_wdata      <= '0;
      tbl_data       <= '0;
      tbl_we         <= 1'b0;
      tbl_line_req   <= 1'b0;
      tbl_client_req <= 1'b0;
      tbl_xc_rd      <= 1'b0;
      tbl_xc_wr      <= 1'b0;
      tbl_busy_xc    <= 1'b0;
    end else begin
      cfg_ack        <= 1'b0;
      tbl_line_req   <= 1'b0;
      tbl_client_req <= 1'b0;
      tbl_xc_wr      <= 1'b0;

      unique case (cfg_state)
        C_IDLE: if (cfg_req) begin
          cfg_rdata <= '0;
          if (cfg_we) begin
            unique case (cfg_addr)
              R_POOL0_SIZE:  pool0_size  <= cfg_wdata[9:0];
              R_L2L_RESERVE: l2l_reserve <= cfg_wdata[9:0];
              R_POOL1_SIZE:  pool1_size  <= cfg_wdata[9:0];
              R_REASM_TICK:  reasm_tick  <= cfg_wdata[15:0];
              R_TBL_SEL: begin
                tbl_sel_table <= cfg_wdata[13:12];
                tbl_index     <= cfg_wdata[8:0];
              end
              default: ;
            endcase
            // selecting an entry reads it, writing data writes it
            if (cfg_addr == R_TBL_SEL || cfg_addr == R_TBL_DATA) begin
              logic [1:0] table_id;
              table_id  = cfg_addr == R_TBL_SEL ? cfg_wdata[13:12] : tbl_sel_table;
              tbl_we    <= cfg_addr == R_TBL_DATA;
              tbl_wdata <= cfg_wdata[19:0];
              if (cfg_addr == R_TBL_SEL) tbl_index <= cfg_wdata[8:0];
              cfg_state <= C_TABLE;
              unique case (table_id)
                2'd0: tbl_line_req <= 1'b1;
                2'd1: tbl_client_req <= 1'b1;
                2'd2: begin
                  if (cfg_addr == R_TBL_DATA) tbl_xc_wr <= 1'b1;
                  else tbl_xc_rd <= 1'b1;
                  tbl_busy_xc <= 1'b1;
                end
                default: begin
                  cfg_state <= C_IDLE;
                  cfg_ack   <= 1'b1;
                end
              endcase
            end else begin
              cfg_ack <= 1'b1;
            end
          end else begin
            cfg_ack <= 1'b1;
            unique case (cfg_addr)
              R_STATUS:      cfg_rdata <= {30'd0, client_ready && xc_init[9], line_ready};
              R_POOL0_SIZE:  cfg_rdata <= {22'd0, pool0_size};
              R_L2L_RESERVE: cfg_rdata <= {22'd0, l2l_reserve};
              R_POOL1_SIZE:  cfg_rdata <= {22'd0, pool1_size};
              R_REASM_TICK:  cfg_rdata <= {16'd0, reasm_tick};
              R_POOL0_USED:  cfg_rdata <= {22'd0, pool0_used};
              R_POOL1_USED:  cfg_rdata <= {22'd0, pool1_used};
              R_FREE0:       cfg_rdata <= {22'd0, free0};
              R_FREE1:       cfg_rdata <= {22'd0, free1};
              R_TBL_SEL:     cfg_rdata <= {18'd0, tbl_sel_table, 3'd0, tbl_index};
              R_TBL_DATA:    cfg_rdata <= tbl_data;
              default:
                if (cfg_addr[11:4] == R_COUNT_BASE[11:4] && cfg_addr[3:0] < 4'(COUNTERS))
                  cfg_rdata <= read_count;
            endcase
          end
        end

        C_TABLE: begin
          if (tbl_line_ack) begin
            tbl_data  <= tbl_line_rdata;
            cfg_ack   <= 1'b1;
            cfg_state <= C_IDLE;
          end else if (tbl_client_ack) begin
            tbl_data  <= tbl_client_rdata;
            cfg_ack   <= 1'b1;
            cfg_state <= C_IDLE;
          end else if (tbl_busy_xc) begin
            if (!tbl_xc_rd) begin
              tbl_busy_xc <= 1'b0;
              cfg_ack     <= 1'b1;
              cfg_state   <= C_IDLE;
            end else if (xc_host_ack) begin
              tbl_xc_rd   <= 1'b0;
              tbl_busy_xc <= 1'b0;
              tbl_data    <= {19'd0, xc_rd_data};
              cfg_ack     <= 1'b1;
              cfg_state   <= C_IDLE;
            end
          end
        end

        default: cfg_state <= C_IDLE;
      endcase
    end
  end

endmodule
