// Reassembler of one client port: sequence check and frame readout.
module psx_reasm
  import psx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         rsm_space,
  input  logic         rsm_valid,
  input  logic         rsm_first,
  input  logic [8:0]   rsm_qid,
  input  logic [255:0] rsm_data,

  output logic         cli_tx_valid,
  input  logic         cli_tx_ready,
  output logic [31:0]  cli_tx_data,
  output logic         cli_tx_first,
  output logic         cli_tx_last,
  output logic [1:0]   cli_tx_keep,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  typedef enum logic [1:0] {
    P_IDLE, P_CHECK, P_COPY, P_DONE
  } proc_state_t;

  localparam int CNT_FRAMES     = 0;
  localparam int CNT_BROKEN     = 1;
  localparam int CNT_GAPS       = 2;
  localparam int CNT_ORPHANS    = 3;
  localparam int CNT_CONTAINERS = 4;

  proc_state_t pstate;
  logic        init_busy;
  logic [8:0]  init_index;

  // STAGING INPUT
  logic [1:0]       in_slot;
  logic [1:0]       in_beat;
  logic [2:0]       held;
  logic [1:0]       proc_slot;
  logic [2:0]       ready_count;
  logic [3:0][8:0]  slot_qid;
  logic             release_slot;
  logic             arrive;

  assign arrive       = rsm_valid && rsm_first;
  assign release_slot = pstate == P_DONE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_slot     <= '0;
      in_beat     <= '0;
      held        <= '0;
      ready_count <= '0;
      slot_qid    <= '0;
      rsm_space   <= 1'b0;
    end else begin
      if (rsm_valid) begin
        in_beat <= rsm_first ? 2'd1 : in_beat + 2'd1;
        if (rsm_first) slot_qid[in_slot] <= rsm_qid;
        if (!rsm_first && in_beat == 2'd3) in_slot <= in_slot + 2'd1;
      end
      held        <= held + {2'd0, arrive} - {2'd0, release_slot};
      ready_count <= ready_count + {2'd0, rsm_valid && !rsm_first && in_beat == 2'd3}
                                 - {2'd0, release_slot};
      rsm_space   <= !init_busy && (held + {2'd0, arrive} - {2'd0, release_slot}) < 3'd4;
    end

  logic [7:0][31:0] stage_rd_data;
  logic [3:0]       stage_rd_row;
  logic [1:0]       in_row_beat;

  assign in_row_beat = rsm_first ? 2'd0 : in_beat;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    psx_regfile_1r1w #(.WIDTH(32), .DEPTH(16)) stage_ram (
      .clk     (clk),
      .wr_en   (rsm_valid),
      .wr_addr ({in_slot, in_row_beat}),
      .wr_data (rsm_data[255 - 32*l -: 32]),
      .rd_addr (stage_rd_row),
      .rd_data (stage_rd_data[l])
    );
  end

  // SEQUENCE TABLE
  logic        seq_wr_en;
  logic [8:0]  seq_wr_addr;
  logic [16:0] seq_wr_data;
  logic        seq_rd_en;
  logic [16:0] seq_rd_data;

  psx_sram_1r1w #(.WIDTH(17), .DEPTH(512)) seq_table (
    .clk     (clk),
    .wr_en   (seq_wr_en),
    .wr_addr (seq_wr_addr),
    .wr_data (seq_wr_data),
    .rd_en   (seq_rd_en),
    .rd_addr (slot_qid[proc_slot]),
    .rd_data (seq_rd_data)
  );

  // FRAME RING
  logic        ring_wr_en;
  logic [35:0] ring_wr_data;
  logic        ring_rd_en;
  logic [35:0] ring_rd_data;
  logic [9:0]  wr_ptr;
  logic [9:0]  commit_ptr;
  logic [9:0]  rd_ptr;
  logic        ring_full;

  assign ring_full = wr_ptr[8:0] == rd_ptr[8:0] && wr_ptr[9] != rd_ptr[9];

  psx_sram_1r1w #(.WIDTH(36), .DEPTH(512)) ring (
    .clk     (clk),
    .wr_en   (ring_wr_en),
    .wr_addr (wr_ptr[8:0]),
    .wr_data (ring_wr_data),
    .rd_en   (ring_rd_en),
    .rd_addr (rd_ptr[8:0]),
    .rd_data (ring_rd_data)
  );

  // CONTAINER CHECK
  header_t     header;
  logic [8:0]  qid;
  logic        malformed;
  logic        frame_open;
  logic [8:0]  frame_qid;
  logic [15:0] frame_next;
  logic [3:0]  frame_count;
  logic        in_sequence;
  logic        gap;
  logic        broken;
  logic        commit;
  logic [4:0]  word_count;
  logic [4:0]  word_index;
  logic [1:0]  copy_beat;
  logic [7:0]  copy_lane;        // one-hot

  // len above 120, written out so that it needs no carry chain
  logic len_over;
  assign len_over = header.len[6:3] == 4'hF && header.len[2:0] != 3'd0;

  // the queue manager has checked the hcs and the tag is carried by the queue
  logic unused_header;
  assign unused_header = ^{header.tag, header.reserved, header.hcs};

  assign malformed = header.kind != TYPE_DATA || header.len == 7'd0 || len_over ||
                     (!header.eof && header.len != 7'd120);
  assign in_sequence   = frame_open && qid == frame_qid && header.seq == frame_next &&
                     frame_count < 4'd13;
  assign gap       = seq_rd_data[16] && seq_rd_data[15:0] != header.seq;
  assign broken    = frame_open && (malformed || header.sof || !in_sequence);

  assign stage_rd_row = {proc_slot, (pstate == P_COPY) ? copy_beat : 2'd0};
  assign seq_rd_en    = pstate == P_IDLE;

  always_comb begin
    seq_wr_en   = init_busy || (pstate == P_CHECK && !malformed);
    seq_wr_addr = init_busy ? init_index : qid;
    seq_wr_data = init_busy ? 17'd0 : {1'b1, header.seq + 16'd1};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pstate      <= P_IDLE;
      init_busy   <= 1'b1;
      init_index  <= '0;
      proc_slot   <= '0;
      qid         <= '0;
      header      <= '0;
      frame_open  <= 1'b0;
      frame_qid   <= '0;
      frame_next  <= '0;
      frame_count <= '0;
      commit      <= 1'b0;
      word_count  <= '0;
      word_index  <= '0;
      copy_beat   <= '0;
      copy_lane   <= 8'd1;
      wr_ptr      <= '0;
      commit_ptr  <= '0;
    end else begin
      if (init_busy) begin
        init_index <= init_index + 9'd1;
        if (init_index == 9'd511) init_busy <= 1'b0;
      end

      case (pstate)
        P_IDLE: if (!init_busy && ready_count != 3'd0) begin
          qid    <= slot_qid[proc_slot];
          header <= header_t'({stage_rd_data[0], stage_rd_data[1]});
          pstate <= P_CHECK;
        end

        P_CHECK: begin
          commit     <= 1'b0;
          word_count <= 5'((header.len + 7'd3) >> 2);
          word_index <= '0;
          copy_beat  <= 2'd0;
          copy_lane  <= 8'd4;
          if (broken) begin
            wr_ptr     <= commit_ptr;
            frame_open <= 1'b0;
          end
          if (!malformed && header.sof) begin
            frame_open  <= !header.eof;
            frame_qid   <= qid;
            frame_next  <= header.seq + 16'd1;
            frame_count <= 4'd1;
            commit      <= header.eof;
            pstate      <= P_COPY;
          end else if (!malformed && in_sequence) begin
            frame_open  <= !header.eof;
            frame_next  <= header.seq + 16'd1;
            frame_count <= frame_count + 4'd1;
            commit      <= header.eof;
            pstate      <= P_COPY;
          end else begin
            pstate <= P_DONE;
          end
        end

        P_COPY: if (!ring_full) begin
          wr_ptr     <= wr_ptr + 10'd1;
          word_index <= word_index + 5'd1;
          copy_lane  <= {copy_lane[6:0], copy_lane[7]};
          if (copy_lane[7]) copy_beat <= copy_beat + 2'd1;
          if (word_index == word_count - 5'd1) pstate <= P_DONE;
        end

        P_DONE: begin
          proc_slot <= proc_slot + 2'd1;
          if (commit) commit_ptr <= wr_ptr;
          commit <= 1'b0;
          pstate <= P_IDLE;
        end

        default: pstate <= P_IDLE;
      endcase
    end

  // RING WRITE
  logic [31:0] copy_word;
  logic        copy_last;
  logic [1:0]  header_keep;

  always_comb begin
    copy_word = '0;
    for (int l = 0; l < 8; l++)
      if (copy_lane[l]) copy_word = copy_word | stage_rd_data[l];
  end
  assign copy_last   = commit && word_index == word_count - 5'd1;
  assign header_keep = 2'(header.len - 7'd1);

  always_comb begin
    ring_wr_en   = pstate == P_COPY && !ring_full;
    ring_wr_data = {header.sof && word_index == 5'd0,
                    copy_last, copy_last ? header_keep : 2'd3, copy_word};
  end

  // CLIENT OUTPUT
  // The ring's read register is the output word. A read is issued only when
  // that word is taken or absent, so it holds while the client stalls.
  assign ring_rd_en = rd_ptr != commit_ptr && (!cli_tx_valid || cli_tx_ready);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_ptr       <= '0;
      cli_tx_valid <= 1'b0;
    end else begin
      if (ring_rd_en) rd_ptr <= rd_ptr + 10'd1;
      if (ring_rd_en)        cli_tx_valid <= 1'b1;
      else if (cli_tx_ready) cli_tx_valid <= 1'b0;
    end

  assign cli_tx_first = ring_rd_data[35];
  assign cli_tx_last  = ring_rd_data[34];
  assign cli_tx_keep  = ring_rd_data[33:32];
  assign cli_tx_data  = ring_rd_data[31:0];

  // COUNTERS
  logic [4:0]  count_inc;
  logic        count_read;
  logic        count_valid;
  logic [31:0] count_value;
  logic        plain_read;
  logic        status_read;

  always_comb begin
    count_inc = '0;
    count_inc[CNT_FRAMES]     = pstate == P_DONE && commit;
    count_inc[CNT_BROKEN]     = pstate == P_CHECK && broken;
    count_inc[CNT_GAPS]       = pstate == P_CHECK && !malformed && header.sof && gap;
    count_inc[CNT_ORPHANS]    = pstate == P_CHECK && !(!malformed && (header.sof || in_sequence));
    count_inc[CNT_CONTAINERS] = arrive;
  end

  // REGISTER ACCESS
  assign count_read = cfg_req && !cfg_we && cfg_addr >= 7'h01 && cfg_addr <= 7'h05;

  psx_client_counters #(.COUNT(5)) counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (count_inc),
    .read_req    (count_read),
    .read_index  (3'(cfg_addr - 7'h01)),
    .read_valid  (count_valid),
    .read_data   (count_value)
  );

  logic unused_cfg;
  assign unused_cfg = ^cfg_wdata;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      plain_read  <= 1'b0;
      status_read <= 1'b0;
      cfg_ack     <= 1'b0;
      cfg_rdata   <= '0;
    end else begin
      plain_read  <= cfg_req && !count_read;
      status_read <= cfg_req && !cfg_we && cfg_addr == 7'h00;
      cfg_ack     <= plain_read || count_valid;
      cfg_rdata   <= count_value | {31'd0, init_busy && status_read};
    end

endmodule
