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
  input  logic             seg_ctn_grant,
  output logic             seg_ctn_valid,
  output logic [255:0]     seg_ctn_data,

  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [6:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata
);

  typedef enum logic [2:0] {
    F_IDLE, F_DATA, F_PAD, F_COMMIT, F_SEAL, F_NEXT, F_SKIP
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
  logic [8:0]    frame_words;
  logic [3:0]    frame_containers;
  logic [8:0]    word_index;
  logic [3:0]    container_index;
  logic [1:0]    beat;
  logic [2:0]    lane;
  logic [1:0]    pad_beat;
  logic [2:0]    pad_lane;
  logic          rx_done;
  logic          final_written;
  logic          len_error;

  logic          accept;
  logic          take_word;
  logic          write_word;
  logic          final_word;
  logic [31:0]   word_data;
  logic [31:0]   word_masked;
  logic [3:0]    containers_of_len;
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
  always_comb begin
    containers_of_len = 4'd1;
    for (int c = 1; c <= 12; c++)
      if (cli_rx_len > 11'(120 * c)) containers_of_len = containers_of_len + 4'd1;
    len_bad = cli_rx_len < 11'd64 || cli_rx_len > 11'd1522;
  end

  // WORD PATH
  assign accept = fstate == F_IDLE && cli_rx_valid && cli_rx_ready;
  assign final_word = word_index == frame_words - 9'd1;

  // A frame starts only while the policer is quiet, so the slot count it
  // takes is never older than a stamp in the policer table.
  always_comb begin
    case (fstate)
      F_IDLE:  cli_rx_ready = init_done && cli_rst_n && held != 3'd4 && quiet &&
                              (dstate == D_IDLE || dstate == D_DONE);
      F_DATA:  cli_rx_ready = cli_rst_n && !rx_done;
      F_SKIP:  cli_rx_ready = cli_rst_n;
      default: cli_rx_ready = 1'b0;
    endcase
    take_word  = fstate == F_DATA && cli_rx_valid && cli_rx_ready;
    write_word = (fstate == F_DATA && cli_rst_n && (rx_done || cli_rx_valid)) ||
                 (accept && cli_rx_first && !len_bad);
    word_data  = (fstate == F_DATA && rx_done) ? 32'd0 : cli_rx_data;
    word_masked = word_data;
    if (fstate == F_DATA && final_word)
      case (frame_len[1:0])
        2'd1:    word_masked = {word_data[31:24], 24'd0};
        2'd2:    word_masked = {word_data[31:16], 16'd0};
        2'd3:    word_masked = {word_data[31:8], 8'd0};
        default: word_masked = word_data;
      endcase
  end

  // early or late end of the received frame against its length
  assign len_error_now = !len_error && (
      (take_word && cli_rx_last && (!final_word || cli_rx_keep != 2'(frame_len - 11'd1))) ||
      (fstate == F_SKIP && final_written && cli_rx_valid && cli_rx_ready));

  // BUFFER WRITE
  logic [7:0]       lane_wr_en;
  logic [3:0]       lane_wr_row;
  logic [31:0]      lane_data;
  logic [3:0]       lane_rd_row;
  logic [7:0][31:0] lane_rd_data;

  // one data bus for all lanes, since padding writes zeros in cycles of its own
  always_comb begin
    lane_wr_en  = '0;
    lane_wr_row = {tail, (fstate == F_PAD) ? pad_beat : beat};
    lane_data   = (fstate == F_PAD) ? 32'd0 : word_masked;
    if (fstate == F_PAD) begin
      for (int l = 0; l < 8; l++) lane_wr_en[l] = 3'(l) >= pad_lane;
    end else if (accept) begin
      lane_wr_en[2] = cli_rx_first && !len_bad;
      lane_wr_row   = {tail, 2'd0};
    end else if (write_word) begin
      lane_wr_en[lane] = 1'b1;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_lane
    psx_regfile_1r1w #(.WIDTH(32), .DEPTH(16)) lane_ram (
      .clk     (clk),
      .wr_en   (lane_wr_en[l]),
      .wr_addr (lane_wr_row),
      .wr_data (lane_data),
      .rd_addr (lane_rd_row),
      .rd_data (lane_rd_data[l])
    );
  end

  // FRAME WRITER
  logic [15:0]   next_seq;
  logic [6:0]    next_len;
  logic          next_sof;
  logic          next_eof;
  logic [10:0]   last_base;
  logic [6:0]    last_len;

  always_comb begin
    last_base = {frame_containers - 4'd1, 7'd0} - {4'd0, frame_containers - 4'd1, 3'd0};
    last_len  = 7'(frame_len - last_base);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fstate           <= F_IDLE;
      frame_len        <= '0;
      frame_words      <= '0;
      frame_containers <= '0;
      word_index       <= '0;
      container_index  <= '0;
      beat             <= '0;
      lane             <= '0;
      pad_beat         <= '0;
      pad_lane         <= '0;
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
          frame_words      <= 9'((cli_rx_len + 11'd3) >> 2);
          frame_containers <= containers_of_len;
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
          word_index <= word_index + 9'd1;
          lane       <= lane + 3'd1;
          if (lane == 3'd7) beat <= beat + 2'd1;
          if (final_word) begin
            final_written <= 1'b1;
            pad_beat      <= (lane == 3'd7) ? beat + 2'd1 : beat;
            pad_lane      <= lane + 3'd1;
            if (beat == 2'd3 && lane == 3'd7) fstate <= F_COMMIT;
            else                              fstate <= F_PAD;
          end else if (beat == 2'd3 && lane == 3'd7) begin
            fstate <= F_COMMIT;
          end
        end

        F_PAD: begin
          pad_beat <= pad_beat + 2'd1;
          pad_lane <= 3'd0;
          if (pad_beat == 2'd3) fstate <= F_COMMIT;
        end

        F_COMMIT: if (verdict_known) begin
          if (verdict_admit) begin
            next_seq <= frame_seq + {12'd0, container_index};
            next_len <= (container_index == frame_containers - 4'd1) ? last_len : 7'd120;
            next_sof <= container_index == 4'd0;
            next_eof <= container_index == frame_containers - 4'd1;
            fstate               <= F_SEAL;
          end else if (rx_done) begin
            fstate <= F_IDLE;
          end else begin
            fstate <= F_SKIP;
          end
        end

        F_SEAL: begin
          if (!final_written) fstate <= F_NEXT;
          else if (rx_done)   fstate <= F_IDLE;
          else                fstate <= F_SKIP;
        end

        F_NEXT: if (held != 3'd4 || pop) begin
          container_index <= container_index + 4'd1;
          beat            <= 2'd0;
          lane            <= 3'd2;
          fstate          <= F_DATA;
        end

        F_SKIP: if (cli_rx_valid && cli_rx_last) fstate <= F_IDLE;

        default: fstate <= F_IDLE;
      endcase
    end

  // DECISION PATH
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dstate        <= D_IDLE;
      verdict_known <= 1'b0;
      verdict_admit <= 1'b0;
      frame_qid     <= '0;
      frame_seq     <= '0;
      lookup_vlan   <= '0;
      abort_pending <= 1'b0;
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
          if (len_bad) dstate <= D_DONE;
          else         dstate <= D_WAIT;
        end

        D_WAIT: begin
          if (!cli_rst_n) begin
            frame_close <= 1'b1;
            dstate      <= D_DONE;
          end else if (write_word && word_index == 9'd3) begin
            if ((word_data[31:16] == 16'h8100 || word_data[31:16] == 16'h88A8) &&
                word_data[11:0] != 12'd0)
              lookup_vlan <= word_data[11:0];
            else
              lookup_vlan <= pvid;
            dstate <= D_LOOKUP;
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
    .host_busy        (host_busy),
    .snap_rate        (snap_rate),
    .snap_bucket      (snap_bucket),
    .snap_seq         (snap_seq),
    .quiet            (quiet),
    .init_busy        (pol_init_busy),
    .swap_overrun     (swap_overrun)
  );

  // DESCRIPTORS
  logic [33:0] desc_rd_data;
  header_t     send_header;

  assign push = fstate == F_SEAL;

  psx_regfile_1r1w #(.WIDTH(34), .DEPTH(4)) descriptors (
    .clk     (clk),
    .wr_en   (push),
    .wr_addr (tail),
    .wr_data ({frame_qid, next_seq, next_len, next_sof, next_eof}),
    .rd_addr (head),
    .rd_data (desc_rd_data)
  );

  // CONTAINER SENDER
  always_comb begin
    send_header          = '0;
    send_header.tag      = desc_rd_data[32:25];
    send_header.seq      = desc_rd_data[24:9];
    send_header.len      = desc_rd_data[8:2];
    send_header.sof      = desc_rd_data[1];
    send_header.eof      = desc_rd_data[0];
    send_header.kind     = TYPE_DATA;
    send_header          = header_seal(send_header);
  end

  assign pop = sending && send_beat == 2'd3;
  assign lane_rd_row = {head, sending ? send_beat : 2'd0};

  logic [255:0] beat_data;
  logic         in_flight;

  assign in_flight = sending || (seg_ctn_req && seg_ctn_grant);

  always_comb begin
    for (int l = 0; l < 8; l++) beat_data[255 - 32*l -: 32] = lane_rd_data[l];
    if (!sending) beat_data[255:192] = send_header;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tail          <= '0;
      head          <= '0;
      held          <= '0;
      sending       <= 1'b0;
      send_beat     <= '0;
      seg_ctn_req   <= 1'b0;
      seg_ctn_qid   <= '0;
      seg_ctn_valid <= 1'b0;
      seg_ctn_data  <= '0;
    end else begin
      seg_ctn_valid <= sending || (seg_ctn_req && seg_ctn_grant);
      if (sending || (seg_ctn_req && seg_ctn_grant)) seg_ctn_data <= beat_data;

      if (seg_ctn_req && seg_ctn_grant) begin
        seg_ctn_req <= 1'b0;
        sending     <= 1'b1;
        send_beat   <= 2'd1;
      end else if (sending) begin
        send_beat <= send_beat + 2'd1;
        if (send_beat == 2'd3) sending <= 1'b0;
      end else if (!seg_ctn_req && held != 3'd0 && cli_rst_n) begin
        seg_ctn_req <= 1'b1;
        seg_ctn_qid <= desc_rd_data[33:25];
      end

      if (pop) head <= head + 2'd1;

      if (!cli_rst_n) begin
        // drop every container that has not started its beats
        seg_ctn_req <= 1'b0;
        tail        <= in_flight ? head + 2'd1 : head;
        held        <= (in_flight && !pop) ? 3'd1 : 3'd0;
      end else begin
        if (push) tail <= tail + 2'd1;
        held <= held + {2'd0, push} - {2'd0, pop};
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
      // read data is zero outside the ack, so both units of a port can share one bus
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
      if (swap_overrun) swap_overrun_seen <= 1'b1;

      case (cstate)
        C_IDLE: if (cfg_req) begin
          if (cfg_we) begin
            case (cfg_addr)
              7'h01: pvid      <= cfg_wdata[11:0];
              7'h02: vlan_addr <= cfg_wdata[11:0];
              7'h03: if (!vlan_init_busy) vlan_addr <= vlan_addr + 12'd1;
              7'h04: if (!host_busy) pol_addr <= cfg_wdata[8:0];
              default: ;
            endcase
            cfg_ack   <= 1'b1;
            cfg_rdata <= '0;
          end else if (cfg_addr == 7'h03) begin
            cstate <= C_VREAD;
          end else if (count_read) begin
            cstate <= C_COUNT;
          end else begin
            cfg_ack <= 1'b1;
            case (cfg_addr)
              7'h00: cfg_rdata <= {29'd0, swap_overrun_seen, host_busy, !init_done};
              7'h01: cfg_rdata <= {20'd0, pvid};
              7'h02: cfg_rdata <= {20'd0, vlan_addr};
              7'h04: cfg_rdata <= {23'd0, pol_addr};
              7'h05: cfg_rdata <= {21'd0, snap_rate};
              7'h06: cfg_rdata <= {17'd0, snap_bucket};
              7'h07: cfg_rdata <= {16'd0, snap_seq};
              default: cfg_rdata <= '0;
            endcase
          end
        end

        // the lookup owns the read port in its cycle
        C_VREAD: if (dstate != D_LOOKUP) cstate <= C_VWAIT;

        C_VWAIT: begin
          cfg_ack   <= 1'b1;
          cfg_rdata <= {22'd0, vlan_rd_data};
          cstate    <= C_IDLE;
        end

        C_COUNT: if (count_valid) begin
          cfg_ack   <= 1'b1;
          cfg_rdata <= count_value;
          cstate    <= C_IDLE;
        end

        default: cstate <= C_IDLE;
      endcase
    end

endmodule
