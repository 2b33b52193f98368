// Classifier, policer and segmenter of one client port.
module psx_client
  import psx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cli_rst_n,

  input  logic             cli_rx_valid,
  output logic             cli_rx_ready,
  input  logic [31:0]      cli_rx_data,
  input  logic             cli_rx_first,
  input  logic             cli_rx_last,
  input  logic [1:0]       cli_rx_keep,
  input  logic [10:0]      cli_rx_len,

  input  logic [1:0]       slot_tick,
  input  logic [1:0]       pol_swap_valid,
  input  logic [1:0][7:0]  pol_swap_service,
  input  logic [1:0][10:0] pol_swap_rate,

  output logic             seg_adm_req,
  output logic [8:0]       seg_adm_qid,
  output logic [3:0]       seg_adm_count,
  input  logic             seg_adm_ack,
  input  logic             seg_adm_ok,

  output logic             seg_ctn_req,
  output logic [8:0]       seg_ctn_qid,
  output logic [1:0]       seg_ctn_slot,
  output logic [4:0]       seg_ctn_last,
  input  logic             seg_ctn_grant,

  input  logic [2:0]       seg_word_lane,
  output logic             seg_word_valid,
  output logic [3:0]       seg_word_row,
  output logic [31:0]      seg_word_data,

  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [6:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata
);

  typedef enum logic [2:0] {
    F_IDLE, F_DATA, F_COMMIT, F_HEAD, F_SEAL, F_NEXT, F_SKIP
  } frame_state_t;

  typedef enum logic [2:0] {
    D_IDLE, D_WAIT, D_LOOKUP, D_ENTRY, D_POLICE, D_ADMIT, D_DONE
  } decide_state_t;

  typedef enum logic [1:0] {
    C_IDLE, C_VREAD, C_VWAIT, C_COUNT
  } cfg_state_t;

  // counter indices
  localparam int CNT_RX        = 0;
  localparam int CNT_UNCLASS   = 1;
  localparam int CNT_POLICED   = 2;
  localparam int CNT_REFUSED   = 3;
  localparam int CNT_ADMITTED  = 4;
  localparam int CNT_CTN       = 5;
  localparam int CNT_ABORTED   = 6;
  localparam int CNT_LEN       = 7;

  frame_state_t  fstate;
  decide_state_t dstate;
  cfg_state_t    cstate;

  logic          init_done;
  logic          vlan_init_busy;
  logic          pol_init_busy;
  logic          quiet;

  logic [7:0]    count_inc;
  logic          count_read;
  logic          count_valid;
  logic [31:0]   count_value;

  // CONFIGURATION REGISTERS
  logic [11:0]   pvid;
  logic [11:0]   vlan_addr;
  logic [8:0]    pol_addr;
  logic          swap_overrun_seen;
  logic          swap_overrun;

  // VLAN TABLE
  logic          vlan_wr_en;
  logic [11:0]   vlan_wr_addr;
  logic [9:0]    vlan_wr_data;
  logic          vlan_rd_en;
  logic [11:0]   vlan_rd_addr;
  logic [9:0]    vlan_rd_data;
  logic [11:0]   vlan_init_index;
  logic [11:0]   lookup_vlan;
  logic          host_vlan_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      vlan_init_busy  <= 1'b1;
      vlan_init_index <= '0;
    end else if (vlan_init_busy) begin
      vlan_init_index <= vlan_init_index + 12'd1;
      if (vlan_init_index == 12'hFFF) vlan_init_busy <= 1'b0;
    end

  assign init_done = !vlan_init_busy && !pol_init_busy;

  always_comb begin
    vlan_wr_en   = vlan_init_busy || host_vlan_write;
    vlan_wr_addr = vlan_init_busy ? vlan_init_index : vlan_addr;
    vlan_wr_data = vlan_init_busy ? 10'd0 : cfg_wdata[9:0];
    vlan_rd_en   = dstate == D_LOOKUP || cstate == C_VREAD;
    vlan_rd_addr = (dstate == D_LOOKUP) ? lookup_vlan : vlan_addr;
  end

  psx_sram_1r1w #(.WIDTH(10), .DEPTH(4096)) vlan_table (
    .clk     (clk),
    .wr_en   (vlan_wr_en),
    .wr_addr (vlan_wr_addr),
    .wr_data (vlan_wr_data),
    .rd_en   (vlan_rd_en),
    .rd_addr (vlan_rd_addr),
    .rd_data (vlan_rd_data)
  );

  // FRAME REGISTERS
  logic [10:0]   frame_len;
  logic [8:0]    last_word;        // index of the final word
  logic [3:0]    frame_containers;
  logic [8:0]    word_index;
  logic [3:0]    container_index;
  logic [1:0]    beat;
  logic [2:0]    lane;
  logic [4:0]    ctn_last;         // last word of the container in the buffer
  logic          rx_done;
  logic          final_written;
  logic          len_error;

  logic          accept;
  logic          take_word;
  logic          write_word;
  logic          final_word;
  logic [27:0]   tag_data;         // TPID and VLAN ID of word 3
  logic [31:0]   word_masked;
  logic [3:0]    byte_keep;
  logic          len_bad;
  logic          len_error_now;

  // BUFFER STATE
  logic [1:0]    tail;
  logic [1:0]    head;
  logic [2:0]    held;
  logic          sending;
  logic [1:0]    send_beat;
  logic          push;
  logic          pop;
  logic [2:0]    landed;           // held containers whose words are all in the bank
  logic          word_room;

  // DECISION
  logic          verdict_known;
  logic          verdict_admit;
  logic [8:0]    frame_qid;
  logic [15:0]   frame_seq;
  logic          abort_pending;

  logic          police_req;
  logic          police_done;
  logic          police_pass;
  logic [15:0]   police_seq;
  logic          frame_close;
  logic          frame_pay;

  // LENGTH DECODE
  assign len_bad = cli_rx_len[10:6] == 5'd0 || above(cli_rx_len, 11'd1522);

  // The container count is found by stepping 120 bytes a cycle, at most 12
  // cycles, and the lookup waits for it. What is left is the last length.
  logic [10:0] len_left;
  logic        count_done;

  assign count_done = !above(len_left, 11'd120);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      len_left         <= '0;
      frame_containers <= '0;
    end else if (accept && cli_rx_first) begin
      len_left         <= cli_rx_len;
      frame_containers <= 4'd1;
    end else if (!count_done) begin
      len_left         <= len_left - 11'd120;
      frame_containers <= 4'(plus_one(12'(frame_containers)));
    end

  // WORD PATH
  assign accept = fstate == F_IDLE && cli_rx_valid && cli_rx_ready;
  assign final_word = word_index == last_word;

  // A frame starts only while the policer is quiet, so the slot count it
  // takes is never older than a stamp in the policer table.
  always_comb begin
    case (fstate)
      F_IDLE:  cli_rx_ready = init_done && cli_rst_n && held != 3'd4 && quiet && word_room &&
                              (dstate == D_IDLE || dstate == D_DONE);
      F_DATA:  cli_rx_ready = cli_rst_n && !rx_done && word_room;
      F_SKIP:  cli_rx_ready = cli_rst_n;
      default: cli_rx_ready = 1'b0;
    endcase
    take_word  = fstate == F_DATA && cli_rx_valid && cli_rx_ready;
    write_word = (fstate == F_DATA && cli_rst_n && word_room && (rx_done || cli_rx_valid)) ||
                 (accept && cli_rx_first && !len_bad);
    tag_data   = (fstate == F_DATA && rx_done) ? 28'd0 : {cli_rx_data[31:16], cli_rx_data[11:0]};

    // bytes past the frame are zero
    byte_keep = 4'b1111;
    if (fstate == F_DATA && rx_done)
      byte_keep = 4'b0000;
    else if (fstate == F_DATA && final_word)
      case (frame_len[1:0])
        2'd1:    byte_keep = 4'b1000;
        2'd2:    byte_keep = 4'b1100;
        2'd3:    byte_keep = 4'b1110;
        default: byte_keep = 4'b1111;
      endcase
    for (int b = 0; b < 4; b++)
      word_masked[8*b +: 8] = cli_rx_data[8*b +: 8] & {8{byte_keep[b]}};
  end

  // early or late end of the received frame against its length
  assign len_error_now = !len_error && (
      (take_word && cli_rx_last && (!final_word || cli_rx_keep != 2'(frame_len - 11'd1))) ||
      (fstate == F_SKIP && final_written && cli_rx_valid && cli_rx_ready));

  // CONTAINER HEADER
  logic [15:0]   next_seq;
  logic [6:0]    next_len;
  logic          next_sof;
  logic          next_eof;
  header_t       header_word;

  always_comb begin
    header_word      = '0;
    header_word.tag  = frame_qid[7:0];
    header_word.seq  = next_seq;
    header_word.len  = next_len;
    header_word.sof  = next_sof;
    header_word.eof  = next_eof;
    header_word.kind = TYPE_DATA;
    header_word      = header_seal(header_word);
  end

  // WORD QUEUE
  // Words wait here for their lane of the shared bank, which comes round
  // every eight cycles. The header goes into lanes 0 and 1 of beat 0 after
  // the payload, and its second word marks the container as complete.
  typedef struct packed {
    logic        seal;
    logic [2:0]  lane;
    logic [3:0]  row;
    logic [31:0] data;
  } queued_t;

  queued_t       queue_out;
  logic    [1:0] queue_head;
  logic    [1:0] queue_tail;
  logic    [2:0] queue_count;
  queued_t       queue_in;
  logic          queue_push;
  logic          queue_issue;
  logic          seal_issued;

  assign word_room   = queue_count != 3'd4;
  assign queue_issue = queue_count != 3'd0 && queue_out.lane == seg_word_lane && cli_rst_n;

  always_comb begin
    queue_in   = {1'b0, lane, tail, beat, word_masked};
    queue_push = 1'b0;
    if (fstate == F_HEAD) begin
      queue_in   = {1'b0, 3'd0, tail, 2'd0, header_word[63:32]};
      queue_push = word_room;
    end else if (fstate == F_SEAL) begin
      queue_in   = {1'b1, 3'd1, tail, 2'd0, header_word[31:0]};
      queue_push = word_room;
    end else if (accept) begin
      queue_in.lane = 3'd2;
      queue_in.row  = {tail, 2'd0};
      queue_push    = cli_rx_first && !len_bad;
    end else if (write_word) begin
      queue_push = 1'b1;
    end
  end

  // Entries are read only while the count shows them written, so the
  // memory needs no reset.
  psx_regfile_1r1w #(.WIDTH($bits(queued_t)), .DEPTH(4)) word_queue (
    .clk     (clk),
    .wr_en   (queue_push && cli_rst_n),
    .wr_addr (queue_tail),
    .wr_data (queue_in),
    .rd_addr (queue_head),
    .rd_data (queue_out)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      seg_word_valid <= 1'b0;
      seg_word_row   <= '0;
      seg_word_data  <= '0;
      seal_issued    <= 1'b0;
    end else begin
      seg_word_valid <= queue_issue;
      seal_issued    <= queue_issue && queue_out.seal;
      if (queue_issue) begin
        seg_word_row  <= queue_out.row;
        seg_word_data <= queue_out.data;
      end

      if (!cli_rst_n) begin
        queue_head  <= '0;
        queue_tail  <= '0;
        queue_count <= '0;
        seal_issued <= 1'b0;
      end else begin
        if (queue_push) queue_tail <= queue_tail + 2'd1;
        if (queue_issue) queue_head <= queue_head + 2'd1;
        queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_issue};
      end
    end

  // FRAME WRITER
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fstate           <= F_IDLE;
      frame_len        <= '0;
      last_word        <= '0;
      word_index       <= '0;
      container_index  <= '0;
      beat             <= '0;
      lane             <= '0;
      ctn_last         <= '0;
      rx_done          <= 1'b0;
      final_written    <= 1'b0;
      len_error        <= 1'b0;
      next_seq         <= '0;
      next_len         <= '0;
      next_sof         <= 1'b0;
      next_eof         <= 1'b0;
    end else if (!cli_rst_n) begin
      fstate <= F_IDLE;
    end else begin
      if (len_error_now) len_error <= 1'b1;

      case (fstate)
        F_IDLE: if (accept && cli_rx_first) begin
          frame_len        <= cli_rx_len;
          last_word        <= 9'((cli_rx_len - 11'd1) >> 2);
          rx_done          <= cli_rx_last;
          final_written    <= 1'b0;
          len_error        <= len_bad;
          word_index       <= 9'd1;
          container_index  <= '0;
          beat             <= 2'd0;
          lane             <= 3'd3;
          if (!len_bad)         fstate <= F_DATA;
          else if (!cli_rx_last) fstate <= F_SKIP;
        end

        F_DATA: if (write_word) begin
          if (take_word && cli_rx_last) rx_done <= 1'b1;
          word_index <= 9'(plus_one(12'(word_index)));
          lane       <= 3'(plus_one(12'(lane)));
          if (lane == 3'd7) beat <= 2'(plus_one(12'(beat)));
          // the queue manager reads words past ctn_last as zero
          ctn_last <= {beat, lane};
          if (final_word) final_written <= 1'b1;
          if (final_word || (beat == 2'd3 && lane == 3'd7)) fstate <= F_COMMIT;
        end

        F_COMMIT: if (verdict_known) begin
          if (verdict_admit) begin
            next_seq <= frame_seq + {12'd0, container_index};
            next_len <= (container_index == frame_containers - 4'd1) ? len_left[6:0] : 7'd120;
            next_sof <= container_index == 4'd0;
            next_eof <= container_index == frame_containers - 4'd1;
            fstate   <= F_HEAD;
          end else if (rx_done) begin
            fstate <= F_IDLE;
          end else begin
            fstate <= F_SKIP;
          end
        end

        F_HEAD: if (word_room) fstate <= F_SEAL;

        F_SEAL: if (word_room) begin
          if (!final_written) fstate <= F_NEXT;
          else if (rx_done)   fstate <= F_IDLE;
          else                fstate <= F_SKIP;
        end

        F_NEXT: if (held != 3'd4 || pop) begin
          container_index <= 4'(plus_one(12'(container_index)));
          beat            <= 2'd0;
          lane            <= 3'd2;
          fstate          <= F_DATA;
        end

        F_SKIP: if (cli_rx_valid && cli_rx_last) fstate <= F_IDLE;

        default: fstate <= F_IDLE;
      endcase
    end

  // DECISION PATH
  logic tag_seen;
  logic tag_word;

  assign tag_word = write_word && word_index == 9'd3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dstate        <= D_IDLE;
      verdict_known <= 1'b0;
      verdict_admit <= 1'b0;
      frame_qid     <= '0;
      frame_seq     <= '0;
      lookup_vlan   <= '0;
      abort_pending <= 1'b0;
      tag_seen      <= 1'b0;
      seg_adm_req   <= 1'b0;
      seg_adm_qid   <= '0;
      seg_adm_count <= '0;
      police_req    <= 1'b0;
      frame_close   <= 1'b0;
      frame_pay     <= 1'b0;
    end else begin
      police_req  <= 1'b0;
      frame_close <= 1'b0;
      frame_pay   <= 1'b0;

      case (dstate)
        D_IDLE, D_DONE: if (accept && cli_rx_first) begin
          verdict_known <= len_bad;
          verdict_admit <= 1'b0;
          abort_pending <= 1'b0;
          tag_seen      <= 1'b0;
          if (len_bad) dstate <= D_DONE;
          else         dstate <= D_WAIT;
        end

        D_WAIT: begin
          if (!cli_rst_n) begin
            frame_close <= 1'b1;
            dstate      <= D_DONE;
          end else begin
            if (tag_word) begin
              if ((tag_data[27:12] == 16'h8100 || tag_data[27:12] == 16'h88A8) &&
                  tag_data[11:0] != 12'd0)
                lookup_vlan <= tag_data[11:0];
              else
                lookup_vlan <= pvid;
              tag_seen <= 1'b1;
            end
            if ((tag_seen || tag_word) && count_done) dstate <= D_LOOKUP;
          end
        end

        D_LOOKUP: begin
          if (!cli_rst_n) begin
            frame_close <= 1'b1;
            dstate      <= D_DONE;
          end else begin
            dstate <= D_ENTRY;
          end
        end

        D_ENTRY: begin
          if (!cli_rst_n || !vlan_rd_data[9]) begin
            verdict_known <= 1'b1;
            frame_close   <= 1'b1;
            dstate        <= D_DONE;
          end else begin
            frame_qid     <= vlan_rd_data[8:0];
            seg_adm_qid   <= vlan_rd_data[8:0];
            seg_adm_count <= frame_containers;
            police_req    <= 1'b1;
            dstate        <= D_POLICE;
          end
        end

        D_POLICE: begin
          if (!cli_rst_n) abort_pending <= 1'b1;
          if (police_done) begin
            frame_seq <= police_seq;
            if (police_pass && cli_rst_n && !abort_pending) begin
              seg_adm_req <= 1'b1;
              dstate      <= D_ADMIT;
            end else begin
              verdict_known <= 1'b1;
              frame_close   <= 1'b1;
              dstate        <= D_DONE;
            end
          end
        end

        D_ADMIT: begin
          if (!cli_rst_n) begin
            seg_adm_req   <= 1'b0;
            verdict_known <= 1'b1;
            frame_close   <= 1'b1;
            dstate        <= D_DONE;
          end else if (seg_adm_ack) begin
            seg_adm_req   <= 1'b0;
            verdict_known <= 1'b1;
            verdict_admit <= seg_adm_ok;
            frame_close   <= 1'b1;
            frame_pay     <= seg_adm_ok;
            dstate        <= D_DONE;
          end
        end

        default: dstate <= D_IDLE;
      endcase
    end

  // POLICER
  logic host_snap;
  logic host_rate;
  logic host_busy;
  logic [10:0] snap_rate;
  logic [14:0] snap_bucket;
  logic [15:0] snap_seq;

  psx_client_policer policer (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear_index      (vlan_init_index[8:0]),
    .slot_tick        (slot_tick),
    .pol_swap_valid   (pol_swap_valid),
    .pol_swap_service (pol_swap_service),
    .pol_swap_rate    (pol_swap_rate),
    .frame_start      (accept && cli_rx_first && !len_bad),
    .police_req       (police_req),
    .police_qid       (frame_qid),
    .police_count     (frame_containers),
    .police_done      (police_done),
    .police_pass      (police_pass),
    .police_seq       (police_seq),
    .frame_close      (frame_close),
    .frame_pay        (frame_pay),
    .host_snap        (host_snap),
    .host_rate        (host_rate),
    .host_qid         (host_snap ? cfg_wdata[8:0] : pol_addr),
    .host_rate_value  (cfg_wdata[10:0]),
    .host_burst_value (cfg_wdata[20:16]),
    .host_busy        (host_busy),
    .snap_rate        (snap_rate),
    .snap_bucket      (snap_bucket),
    .snap_seq         (snap_seq),
    .quiet            (quiet),
    .init_busy        (pol_init_busy),
    .swap_overrun     (swap_overrun)
  );

  // CONTAINER QUEUES
  logic [8:0] head_qid;
  logic [4:0] head_last;

  assign push = fstate == F_SEAL && word_room;

  psx_regfile_1r1w #(.WIDTH(14), .DEPTH(4)) container_qids (
    .clk     (clk),
    .wr_en   (push),
    .wr_addr (tail),
    .wr_data ({ctn_last, frame_qid}),
    .rd_addr (head),
    .rd_data ({head_last, head_qid})
  );

  // CONTAINER SENDER
  // The queue manager reads the four beats from the bank in the four cycles
  // after the grant is seen, so the slot is kept until then.
  logic in_flight;

  assign pop       = sending && send_beat == 2'd3;
  assign in_flight = sending || (seg_ctn_req && seg_ctn_grant);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tail         <= '0;
      head         <= '0;
      held         <= '0;
      landed       <= '0;
      sending      <= 1'b0;
      send_beat    <= '0;
      seg_ctn_req  <= 1'b0;
      seg_ctn_qid  <= '0;
      seg_ctn_slot <= '0;
      seg_ctn_last <= '0;
    end else begin
      if (seg_ctn_req && seg_ctn_grant) begin
        seg_ctn_req <= 1'b0;
        sending     <= 1'b1;
        send_beat   <= 2'd1;
      end else if (sending) begin
        send_beat <= 2'(plus_one(12'(send_beat)));
        if (send_beat == 2'd3) sending <= 1'b0;
      end else if (!seg_ctn_req && landed != 3'd0 && cli_rst_n) begin
        seg_ctn_req  <= 1'b1;
        seg_ctn_qid  <= head_qid;
        seg_ctn_slot <= head;
        seg_ctn_last <= head_last;
      end

      if (pop) head <= 2'(plus_one(12'(head)));

      if (!cli_rst_n) begin
        // drop every container that has not had its grant
        seg_ctn_req <= 1'b0;
        tail        <= in_flight ? 2'(plus_one(12'(head))) : head;
        held        <= (in_flight && !pop) ? 3'd1 : 3'd0;
        landed      <= (in_flight && !pop) ? 3'd1 : 3'd0;
      end else begin
        if (push) tail <= 2'(plus_one(12'(tail)));
        held   <= held + {2'd0, push} - {2'd0, pop};
        landed <= landed + {2'd0, seal_issued} - {2'd0, pop};
      end
    end

  // COUNTERS
  always_comb begin
    count_inc = '0;
    count_inc[CNT_RX]       = accept && cli_rx_first;
    count_inc[CNT_UNCLASS]  = dstate == D_ENTRY && cli_rst_n && !vlan_rd_data[9];
    count_inc[CNT_POLICED]  = dstate == D_POLICE && police_done && !police_pass &&
                              cli_rst_n && !abort_pending;
    count_inc[CNT_REFUSED]  = dstate == D_ADMIT && cli_rst_n && seg_adm_ack && !seg_adm_ok;
    count_inc[CNT_ADMITTED] = dstate == D_ADMIT && cli_rst_n && seg_adm_ack && seg_adm_ok;
    count_inc[CNT_CTN]      = seg_ctn_req && seg_ctn_grant;
    count_inc[CNT_ABORTED]  = !cli_rst_n && fstate != F_IDLE;
    count_inc[CNT_LEN]      = (accept && cli_rx_first && len_bad) || (cli_rst_n && len_error_now);
  end

  assign count_read = cstate == C_IDLE && cfg_req && !cfg_we && cfg_addr[6:3] == 4'h2;

  psx_client_counters #(.COUNT(8)) counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (count_inc),
    .read_req    (count_read),
    .read_index  (cfg_addr[2:0]),
    .read_valid  (count_valid),
    .read_data   (count_value)
  );

  // REGISTER ACCESS
  logic unused_wdata;
  assign unused_wdata = ^cfg_wdata[31:12];

  assign host_vlan_write = cfg_req && cfg_we && cfg_addr == 7'h03 && !vlan_init_busy;
  assign host_snap = cfg_req && cfg_we && cfg_addr == 7'h04;
  assign host_rate = cfg_req && cfg_we && cfg_addr == 7'h05;

  // Read data is zero outside the ack, so both units of a port can share
  // one bus. The counter bank returns zero outside its own reads.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (cstate == C_VWAIT) read_value[9:0] = vlan_rd_data;
    if (cstate == C_IDLE && cfg_req && !cfg_we)
      case (cfg_addr)
        7'h00:   read_value[2:0]  = {swap_overrun_seen, host_busy, !init_done};
        7'h01:   read_value[11:0] = pvid;
        7'h02:   read_value[11:0] = vlan_addr;
        7'h04:   read_value[8:0]  = pol_addr;
        7'h05:   read_value[10:0] = snap_rate;
        7'h06:   read_value[14:0] = snap_bucket;
        7'h07:   read_value[15:0] = snap_seq;
        default: ;
      endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cstate            <= C_IDLE;
      cfg_ack           <= 1'b0;
      cfg_rdata         <= '0;
      pvid              <= '0;
      vlan_addr         <= '0;
      pol_addr          <= '0;
      swap_overrun_seen <= 1'b0;
    end else begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= read_value | count_value;
      if (swap_overrun) swap_overrun_seen <= 1'b1;

      case (cstate)
        C_IDLE: if (cfg_req) begin
          if (cfg_we) begin
            case (cfg_addr)
              7'h01: pvid      <= cfg_wdata[11:0];
              7'h02: vlan_addr <= cfg_wdata[11:0];
              7'h03: if (!vlan_init_busy) vlan_addr <= 12'(plus_one(12'(vlan_addr)));
              7'h04: if (!host_busy) pol_addr <= cfg_wdata[8:0];
              default: ;
            endcase
            cfg_ack   <= 1'b1;
          end else if (cfg_addr == 7'h03) begin
            cstate <= C_VREAD;
          end else if (count_read) begin
            cstate <= C_COUNT;
          end else begin
            cfg_ack <= 1'b1;
          end
        end

        // the lookup owns the read port in its cycle
        C_VREAD: if (dstate != D_LOOKUP) cstate <= C_VWAIT;

        C_VWAIT: begin
          cfg_ack <= 1'b1;
          cstate  <= C_IDLE;
        end

        C_COUNT: if (count_valid) begin
          cfg_ack <= 1'b1;
          cstate  <= C_IDLE;
        end

        default: cstate <= C_IDLE;
      endcase
    end

endmodule
