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

  input  logic [2:0]   rsm_word_lane,
  output logic         rsm_rd_en,
  output logic [3:0]   rsm_rd_row,
  input  logic [31:0]  rsm_rd_data,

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
    P_IDLE, P_HEAD, P_COPY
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
  // The queue manager writes container n of this client into slot n mod 4
  // of the shared bank, and this unit counts the slots the same way.
  logic [1:0]       in_slot;
  logic [1:0]       in_beat;
  logic [2:0]       held;
  logic [1:0]       proc_slot;
  logic [2:0]       ready_count;   // containers in the bank not yet requested
  logic [3:0][8:0]  slot_qid;
  logic             release_slot;
  logic             arrive;
  logic             request_start;
  logic             finish;          // container done with, slot free

  assign arrive       = rsm_valid && rsm_first;
  assign release_slot = finish;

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
                                 - {2'd0, request_start};
      rsm_space   <= !init_busy && (held + {2'd0, arrive} - {2'd0, release_slot}) < 3'd4;
    end

  // WORD REQUESTS
  // Words are asked for in lane order, from the header on, whenever this
  // unit owns the word's lane. The length is not known until the header is
  // back, so up to four words past the container's end can be asked for,
  // and they are dropped on arrival. A word arrives three cycles after it
  // is asked for, and four credits cover that latency.
  logic       request_active;
  logic [1:0] request_slot;
  logic [5:0] request_word;      // reaches 32 after the last word of a full container
  logic [4:0] request_last;      // last word to ask for
  logic       last_known;
  logic       request_done;
  logic       request_end;
  logic       request_issue;
  logic       limit_set;         // the check sets the container's last word
  logic [4:0] limit_word;
  logic [1:0][1:0] request_pipe; // valid and header start of requests in flight
  logic       word_arrive;
  logic [2:0] credits_used;
  logic       word_pop;

  // FIFO of arrived words
  logic [1:0]       fifo_head;
  logic [1:0]       fifo_tail;
  logic [2:0]       fifo_count;
  logic             fifo_valid;
  logic             fifo_start;     // first header word
  logic [31:0]      fifo_data;

  assign fifo_valid = fifo_count != 3'd0;

  // Entries are read only while the count shows them written, so the
  // memory needs no reset.
  psx_regfile_1r1w #(.WIDTH(33), .DEPTH(4)) word_fifo (
    .clk     (clk),
    .wr_en   (word_arrive),
    .wr_addr (fifo_tail),
    .wr_data ({request_pipe[1][0], rsm_rd_data}),
    .rd_addr (fifo_head),
    .rd_data ({fifo_start, fifo_data})
  );

  // The next container starts in the cycle its predecessor's last word is
  // asked for, so that its header can take the very next lane.
  assign request_done  = request_active && last_known && request_word > {1'b0, request_last};
  assign request_end   = request_issue && last_known && request_word == {1'b0, request_last};
  assign request_start = (!request_active || request_done || request_end) && ready_count != 3'd0;
  assign credits_used  = fifo_count - {2'd0, word_pop} + {2'd0, rsm_rd_en} +
                         {2'd0, request_pipe[0][1]} + {2'd0, request_pipe[1][1]};
  assign request_issue = request_active && !request_done && !request_word[5] &&
                         request_word[2:0] == rsm_word_lane &&
                         credits_used < 3'd4;
  assign word_arrive   = request_pipe[1][1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request_active <= 1'b0;
      request_slot   <= '0;
      request_word   <= '0;
      request_last   <= '0;
      last_known     <= 1'b0;
      rsm_rd_en      <= 1'b0;
      rsm_rd_row     <= '0;
      request_pipe   <= '0;
    end else begin
      rsm_rd_en    <= request_issue;
      request_pipe <= {request_pipe[0], rsm_rd_en, request_word[4:0] == 5'd1};
      if (request_issue) begin
        rsm_rd_row   <= {request_slot, request_word[4:3]};
        request_word <= request_word + 6'd1;
      end

      if (limit_set) begin
        request_last <= limit_word;
        last_known   <= 1'b1;
      end

      if (request_start) begin
        request_active <= 1'b1;
        request_word   <= '0;
        last_known     <= 1'b0;
        if (request_active) request_slot <= request_slot + 2'd1;
      end else if (request_done) begin
        request_active <= 1'b0;
        request_slot   <= request_slot + 2'd1;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (word_arrive) fifo_tail <= fifo_tail + 2'd1;
      if (word_pop) fifo_head <= fifo_head + 2'd1;
      fifo_count <= fifo_count + {2'd0, word_arrive} - {2'd0, word_pop};
    end

  // SEQUENCE TABLE
  logic        seq_wr_en;
  logic [8:0]  seq_wr_addr;
  logic [16:0] seq_wr_data;
  logic        seq_rd_en;
  logic [16:0] seq_rd_data;

  psx_sram_1r1w #(.WIDTH(17), .DEPTH(512), .NO_COLLISION(1)) seq_table (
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

  // Reads stay below the commit pointer and writes at or above it, and a
  // full ring takes no write, so the two ports never meet on an address.
  psx_sram_1r1w #(.WIDTH(36), .DEPTH(512), .NO_COLLISION(1)) ring (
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
  logic        seq_match;
  logic [3:0]  frame_count;
  logic        in_sequence;
  logic        gap;
  logic        broken;
  logic        commit;
  logic [4:0]  word_last;        // index of the container's last word
  logic [4:0]  arrived_last;
  logic [4:0]  word_index;
  logic [31:0] header_high;
  header_t     arrived;          // header as its second word is taken
  logic        check;
  logic        accepted;
  logic        last_copy;

  // The container is checked in the cycle its second header word is taken,
  // so the word reader never waits on the check.
  assign arrived = header_t'({header_high, fifo_data});
  assign qid     = slot_qid[proc_slot];
  assign check   = pstate == P_HEAD && word_pop;

  // len above 120, written out so that it needs no carry chain
  logic len_over;
  assign len_over = arrived.len[6:3] == 4'hF && arrived.len[2:0] != 3'd0;

  // the queue manager has checked the hcs and the tag is carried by the queue
  logic unused_header;
  assign unused_header = ^{arrived.tag, arrived.reserved, arrived.hcs, header.tag, header.seq,
                           header.eof, header.kind, header.reserved, header.hcs};

  assign malformed   = arrived.kind != TYPE_DATA || arrived.len == 7'd0 || len_over ||
                       (!arrived.eof && arrived.len != 7'd120);
  // While a frame is open, the table entry of its queue holds its next
  // number, so one compare serves both the gap count and the extension.
  assign seq_match   = seq_rd_data[15:0] == arrived.seq;
  assign in_sequence = frame_open && qid == frame_qid && seq_match && frame_count < 4'd13;
  assign gap         = seq_rd_data[16] && !seq_match;
  assign broken      = frame_open && (malformed || arrived.sof || !in_sequence);
  assign accepted    = !malformed && (arrived.sof || in_sequence);
  assign last_copy   = pstate == P_COPY && word_pop && word_index == word_last;
  assign finish      = (check && !accepted) || last_copy;

  // The check only uses an entry read in an earlier cycle, so the read is
  // left out while the table is cleared and in the check's own cycle. The
  // table then never reads the address it writes.
  assign seq_rd_en = (pstate == P_IDLE && !init_busy) || (pstate == P_HEAD && !check);

  // Words left over from the previous container are dropped while idle.
  always_comb begin
    word_pop = 1'b0;
    case (pstate)
      P_IDLE:  word_pop = fifo_valid && !init_busy;
      P_HEAD:  word_pop = fifo_valid;
      P_COPY:  word_pop = fifo_valid && !ring_full;
      default: word_pop = 1'b0;
    endcase
  end

  assign limit_set    = check;
  assign arrived_last = 5'((arrived.len - 7'd1) >> 2);
  assign limit_word   = accepted ? arrived_last + 5'd2 : 5'd1;

  // Clearing needs only the valid bit, since a number is never compared
  // without it.
  always_comb begin
    seq_wr_en   = init_busy || (check && !malformed);
    seq_wr_addr = init_busy ? init_index : qid;
    seq_wr_data = {!init_busy, arrived.seq + 16'd1};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pstate      <= P_IDLE;
      init_busy   <= 1'b1;
      init_index  <= '0;
      proc_slot   <= '0;
      header      <= '0;
      frame_open  <= 1'b0;
      frame_qid   <= '0;
      frame_count <= '0;
      commit      <= 1'b0;
      word_last   <= '1;
      word_index  <= '0;
      header_high <= '0;
      wr_ptr      <= '0;
      commit_ptr  <= '0;
    end else begin
      if (init_busy) begin
        init_index <= init_index + 9'd1;
        if (init_index == 9'd511) init_busy <= 1'b0;
      end

      case (pstate)
        P_IDLE: if (word_pop && fifo_start) begin
          header_high <= fifo_data;
          pstate      <= P_HEAD;
        end

        P_HEAD: if (check) begin
          header     <= arrived;
          commit     <= 1'b0;
          word_last  <= arrived_last;
          word_index <= '0;
          if (broken) begin
            wr_ptr     <= commit_ptr;
            frame_open <= 1'b0;
          end
          if (!malformed && arrived.sof) begin
            frame_open  <= !arrived.eof;
            frame_qid   <= qid;
            frame_count <= 4'd1;
            commit      <= arrived.eof;
            pstate      <= P_COPY;
          end else if (!malformed && in_sequence) begin
            frame_open  <= !arrived.eof;
            frame_count <= frame_count + 4'd1;
            commit      <= arrived.eof;
            pstate      <= P_COPY;
          end else begin
            proc_slot <= proc_slot + 2'd1;
            pstate    <= P_IDLE;
          end
        end

        P_COPY: if (word_pop) begin
          wr_ptr     <= wr_ptr + 10'd1;
          word_index <= word_index + 5'd1;
          if (last_copy) begin
            proc_slot <= proc_slot + 2'd1;
            if (commit) commit_ptr <= wr_ptr + 10'd1;
            commit <= 1'b0;
            pstate <= P_IDLE;
          end
        end

        default: pstate <= P_IDLE;
      endcase
    end

  // RING WRITE
  logic [31:0] copy_word;
  logic        copy_last;
  logic [1:0]  header_keep;

  assign copy_word   = fifo_data;
  assign copy_last   = commit && word_index == word_last;
  assign header_keep = 2'(header.len - 7'd1);

  always_comb begin
    ring_wr_en   = pstate == P_COPY && word_pop;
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
    count_inc[CNT_FRAMES]     = last_copy && commit;
    count_inc[CNT_BROKEN]     = check && broken;
    count_inc[CNT_GAPS]       = check && !malformed && arrived.sof && gap;
    count_inc[CNT_ORPHANS]    = check && !accepted;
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
