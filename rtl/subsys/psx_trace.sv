// Trace taps, triggers and the three record streams of the subsystem.
module psx_trace
  import psx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // SCHEDULER TAPS
  input  logic [LINES-1:0]        slot_req,
  input  logic [LINES-1:0][10:0]  slot_num,
  input  logic [LINES-1:0]        slot_swap,
  input  logic [LINES-1:0]        slot_step,
  input  logic [LINES-1:0]        deq_valid,
  input  logic [LINES-1:0]        deq_idle,
  input  logic [LINES-1:0][7:0]   deq_service,
  input  logic [LINES-1:0]        late_valid,
  input  logic [LINES-1:0][10:0]  late_slots,

  // LINE TAPS
  input  logic [LINES-1:0]        ltx_valid,
  input  logic [LINES-1:0]        ltx_first,
  input  logic [LINES-1:0]        ltx_idle,
  input  logic [LINES-1:0][255:0] ltx_data,
  input  logic [LINES-1:0]        lrx_valid,
  input  logic [LINES-1:0]        lrx_first,
  input  logic [LINES-1:0][255:0] lrx_data,
  input  logic [LINES-1:0]        lrx_flush,
  input  logic [LINES-1:0]        lrx_tap_kept,
  input  logic [LINES-1:0]        lrx_tap_drop,
  input  logic [LINES-1:0][10:0]  lrx_tap_slot,
  input  logic [LINES-1:0][63:0]  lrx_tap_header,

  // REGISTER BLOCK 0x8
  input  logic                    cfg_req,
  input  logic                    cfg_we,
  input  logic [11:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  // RECORD STREAMS
  output logic                    trace_hdr_valid,
  output logic [63:0]             trace_hdr_data,
  output logic                    trace_dec_valid,
  output logic [31:0]             trace_dec_data,
  output logic                    trace_pay_valid,
  output logic [31:0]             trace_pay_data,
  output logic                    trace_triggered,
  output logic                    trace_stopped
);

  // REGISTER ADDRESSES
  localparam logic [11:0] A_STATUS       = 12'h000;
  localparam logic [11:0] A_CONTROL      = 12'h001;
  localparam logic [11:0] A_TRIG_ENABLE  = 12'h002;
  localparam logic [11:0] A_TRIG_SERVICE = 12'h003;
  localparam logic [11:0] A_TRIG_TAG     = 12'h004;
  localparam logic [11:0] A_POST_CYCLES  = 12'h005;
  localparam logic [11:0] A_TAP_SELECT   = 12'h006;
  localparam logic [11:0] A_TRIG_TIME_LO = 12'h008;
  localparam logic [11:0] A_TRIG_TIME_HI = 12'h009;
  localparam logic [11:0] A_OVERFLOWS    = 12'h00A;
  localparam logic [11:0] A_HDR_RECORDS  = 12'h00B;
  localparam logic [11:0] A_DEC_RECORDS  = 12'h00C;
  localparam logic [11:0] A_PAY_RECORDS  = 12'h00D;

  localparam logic [10:0] UNKNOWN_SLOT = 11'h7FF;

  // Header sources, in the order records of one cycle leave
  localparam int HDR_SOURCES = 3 * LINES;     // per port: TX, RX passed on, RX dropped
  localparam int HDR_WIDTH   = 44;            // slot, then header bits 63:31
  localparam int DEC_WIDTH   = 14;            // idle, service, late, swap, step

  // SETTINGS
  logic [3:0]  trig_enable;               // service, tag, gap, breach
  logic [8:0]  trig_service;              // port, service
  logic [8:0]  trig_tag;                  // port, tag
  logic [31:0] post_cycles;
  logic [7:0]  tap_tag;
  logic        tap_port, tap_rx, tap_on;
  logic        tap_tx;                    // inverted copy of tap_rx

  // HOST COMMANDS
  // Start and stop act on the commit stage two cycles late, so that they
  // split the records at the same time as the bucket refill and the table
  // sweep, which act on the taps at once.
  logic       control_write, start_now, stop_now;
  logic [1:0] start_delay, stop_delay;
  logic       start_commit, stop_commit;

  assign control_write = cfg_req && cfg_we && cfg_addr == A_CONTROL;
  assign start_now     = control_write && cfg_wdata[0];
  assign stop_now      = control_write && cfg_wdata[1] && !cfg_wdata[0];
  assign start_commit  = start_delay[1];
  assign stop_commit   = stop_delay[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_delay <= '0;
      stop_delay  <= '0;
    end else begin
      start_delay <= {start_delay[0], start_now};
      stop_delay  <= {stop_delay[0], stop_now};
    end

  // TIME
  // The commit stage handles the records of two cycles ago, so its clock
  // starts at -2 and reads as the cycle count of the records it holds.
  logic [47:0] commit_time;
  logic [31:0] span_before;               // span number one below the current one

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      commit_time <= 48'hFFFF_FFFF_FFFE;
      span_before <= 32'hFFFF_FFFE;
    end else begin
      commit_time <= commit_time + 48'd1;
      if (commit_time[15:0] == 16'hFFFF) span_before <= commit_time[47:16];
    end

  // full time of a record that left the commit stage less than a span ago,
  // from its low time and the parity of its span
  function automatic logic [47:0] full_time(input logic [16:0] low, input logic [31:0] span,
                                            input logic [31:0] previous);
    return {low[16] != span[0] ? previous : span, low[15:0]};
  endfunction

  // SLOT REQUESTS
  // The taps accept requests as the scheduler does, at least 19 cycles
  // apart, and keep each accepted request until its container has left.
  logic [LINES-1:0]       dec_swap, dec_step;
  logic [LINES-1:0][10:0] tx_slot;
  logic [LINES-1:0]       request_lost;

  for (genvar p = 0; p < LINES; p++) begin : g_request
    logic [4:0]       wait_count;
    logic             accept;
    logic [2:0]       wr_ptr, dec_ptr, tx_ptr;
    logic [3:0][12:0] entry;              // slot, swap, step

    assign accept      = slot_req[p] && wait_count == '0;
    assign tx_slot[p]  = entry[tx_ptr[1:0]][12:2];
    assign dec_swap[p] = entry[dec_ptr[1:0]][1];
    assign dec_step[p] = entry[dec_ptr[1:0]][0];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        wait_count      <= '0;
        wr_ptr          <= '0;
        dec_ptr         <= '0;
        tx_ptr          <= '0;
        entry           <= '0;
        request_lost[p] <= 1'b0;
      end else begin
        if (accept) wait_count <= 5'd18;
        else if (wait_count != '0) wait_count <= wait_count - 5'd1;

        for (int i = 0; i < 4; i++)
          if (accept && wr_ptr[1:0] == 2'(i)) entry[i] <= {slot_num[p], slot_swap[p], slot_step[p]};
        if (accept) wr_ptr <= wr_ptr + 3'd1;
        if (deq_valid[p]) dec_ptr <= dec_ptr + 3'd1;
        if (ltx_first[p]) tx_ptr <= tx_ptr + 3'd1;

        request_lost[p] <= (accept && wr_ptr == {!tx_ptr[2], tx_ptr[1:0]}) || (deq_valid[p] && dec_ptr == wr_ptr) ||
                           (ltx_first[p] && tx_ptr == dec_ptr);
      end
  end

  // RECEIVED SLOTS
  // The deframer judges a header some cycles before the container goes out
  // on lrx, so the slots of kept containers wait here in order. A flush
  // drops the containers still in the deframer, and their slots with them.
  logic [LINES-1:0][10:0] rx_slot;
  logic [LINES-1:0]       rx_slot_lost;

  for (genvar p = 0; p < LINES; p++) begin : g_rx_slot
    logic [2:0]       wr_ptr, rd_ptr;
    logic [3:0][10:0] entry;

    assign rx_slot[p] = wr_ptr == rd_ptr ? UNKNOWN_SLOT : entry[rd_ptr[1:0]];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        wr_ptr          <= '0;
        rd_ptr          <= '0;
        entry           <= '0;
        rx_slot_lost[p] <= 1'b0;
      end else begin
        for (int i = 0; i < 4; i++)
          if (lrx_tap_kept[p] && wr_ptr[1:0] == 2'(i)) entry[i] <= lrx_tap_slot[p];
        if (lrx_tap_kept[p]) wr_ptr <= wr_ptr + 3'd1;
        if (lrx_flush[p]) rd_ptr <= wr_ptr;
        else if (lrx_first[p]) rd_ptr <= rd_ptr + 3'd1;
        rx_slot_lost[p] <= (lrx_tap_kept[p] && wr_ptr == {!rd_ptr[2], rd_ptr[1:0]}) || (lrx_first[p] && wr_ptr == rd_ptr);
      end
  end

  // HEADER TAPS
  logic [HDR_SOURCES-1:0]                hdr_event, hdr_s1, hdr_s2;
  logic [HDR_SOURCES-1:0][HDR_WIDTH-1:0] hdr_in, hdr_held;

  for (genvar p = 0; p < LINES; p++) begin : g_hdr_tap
    assign hdr_event[3 * p]     = ltx_first[p] && !ltx_idle[p];
    assign hdr_event[3 * p + 1] = lrx_first[p];
    assign hdr_event[3 * p + 2] = lrx_tap_drop[p];
    assign hdr_in[3 * p]        = {tx_slot[p], ltx_data[p][255:223]};
    assign hdr_in[3 * p + 1]    = {rx_slot[p], lrx_data[p][255:223]};
    assign hdr_in[3 * p + 2]    = {lrx_tap_slot[p], lrx_tap_header[p][63:31]};
  end

  // DECISION TAPS
  // The lateness of a departure comes one cycle after its decision, so the
  // record is put together in the cycle of late_valid.
  logic [LINES-1:0]                dec_s1, dec_s2;
  logic [LINES-1:0]                idle_s1, swap_s1, step_s1;
  logic [LINES-1:0][7:0]           service_s1;
  logic [LINES-1:0][DEC_WIDTH-1:0] dec_in, dec_held;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dec_s1     <= '0;
      dec_s2     <= '0;
      idle_s1    <= '0;
      swap_s1    <= '0;
      step_s1    <= '0;
      service_s1 <= '0;
      hdr_s1     <= '0;
      hdr_s2     <= '0;
    end else begin
      dec_s1     <= deq_valid;
      dec_s2     <= dec_s1;
      idle_s1    <= deq_idle;
      swap_s1    <= dec_swap;
      step_s1    <= dec_step;
      service_s1 <= deq_service;
      hdr_s1     <= hdr_event;
      hdr_s2     <= hdr_s1;
    end

  for (genvar p = 0; p < LINES; p++) begin : g_dec_tap
    logic [2:0] late;
    assign late = !late_valid[p] || idle_s1[p] ? 3'd0 : late_slots[p] > 11'd7 ? 3'd7 : late_slots[p][2:0];
    assign dec_in[p] = {idle_s1[p], idle_s1[p] ? 8'd0 : service_s1[p], late, swap_s1[p], step_s1[p]};
  end

  // LAST SEQ TABLE
  // Entry {port, tag} holds a seen flag and the seq expected next. Both
  // ports share the one read port, so an east lookup that meets a west one
  // waits a cycle. A sweep clears the table for 512 cycles after reset and
  // after a start, and records of those cycles are not looked up.
  logic        sweeping;
  logic [8:0]  sweep_addr;
  logic        look_west, look_east, east_waiting, look;
  logic [7:0]  look_tag;
  logic        data_valid, data_port, data_late;
  logic [16:0] seq_entry;
  logic [7:0]  data_tag;
  logic [15:0] data_seq;
  logic        gap_now;
  logic [LINES-1:0] gap_early, gap_s2;

  assign look_west = lrx_first[0] && !sweeping;
  assign look_east = lrx_first[1] && !sweeping && !look_west;
  assign look      = look_west || look_east || east_waiting;
  assign look_tag  = look_west ? lrx_data[0][255:248] : look_east ? lrx_data[1][255:248] : hdr_held[4][32:25];

  assign data_tag = data_port ? hdr_held[4][32:25] : hdr_held[1][32:25];
  assign data_seq = data_port ? hdr_held[4][24:9] : hdr_held[1][24:9];
  assign gap_now  = data_valid && seq_entry[16] && seq_entry[15:0] != data_seq;

  psx_sram_1r1w #(.WIDTH(17), .DEPTH(512), .NO_COLLISION(1)) u_last_seq (
    .clk     (clk),
    .wr_en   (sweeping || data_valid),
    .wr_addr (sweeping ? sweep_addr : {data_port, data_tag}),
    .wr_data (sweeping ? 17'd0 : {1'b1, data_seq + 16'd1}),
    .rd_en   (look),
    .rd_addr ({!look_west, look_tag}),
    .rd_data (seq_entry)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sweeping     <= 1'b1;
      sweep_addr   <= '0;
      east_waiting <= 1'b0;
      data_valid   <= 1'b0;
      data_port    <= 1'b0;
      data_late    <= 1'b0;
      gap_early    <= '0;
    end else begin
      if (start_now) begin
        sweeping   <= 1'b1;
        sweep_addr <= '0;
      end else if (sweeping) begin
        sweep_addr <= sweep_addr + 9'd1;
        if (sweep_addr == 9'd511) sweeping <= 1'b0;
      end

      east_waiting <= lrx_first[1] && !sweeping && look_west;
      data_valid   <= look;
      data_port    <= !look_west;
      data_late    <= east_waiting;
      for (int p = 0; p < LINES; p++) gap_early[p] <= gap_now && data_port == 1'(p) && !data_late;
    end

  // a lookup that waited reaches the commit stage straight from the table
  for (genvar p = 0; p < LINES; p++) begin : g_gap
    assign gap_s2[p] = gap_early[p] || (gap_now && data_port == 1'(p) && data_late);
  end

  // TRIGGER AND COMMIT
  // Every record is judged two cycles after its time, once the candidates
  // of earlier cycles have fired or not, so a record is kept exactly when
  // it is no later than the trigger time plus the post-trigger depth.
  logic        triggered, stopped, past_end, capture, fire;
  logic        lost;
  logic [31:0] post_left;
  logic [47:0] trigger_time;
  logic [3:0]  candidate;
  logic        hdr_push, dec_push;
  logic [1:0]  stamp_wanted, stamp_due;
  logic        span_start;
  logic        written_payload, written_overflow;
  logic [31:0] hdr_records, dec_records, pay_records, overflows;

  always_comb begin
    candidate = '0;
    for (int p = 0; p < LINES; p++) begin
      logic [7:0] service, tag;
      logic [2:0] late;
      logic       idle;
      {idle, service, late} = dec_held[p][13:2];
      tag = hdr_held[3 * p + 1][32:25];
      if (dec_s2[p] && !idle && trig_service == {1'(p), service}) candidate[0] = 1'b1;
      if (hdr_s2[3 * p + 1] && trig_tag == {1'(p), tag}) candidate[1] = 1'b1;
      if (gap_s2[p]) candidate[2] = 1'b1;
      if (dec_s2[p] && !idle && late > 3'd4) candidate[3] = 1'b1;
    end
  end

  assign past_end   = triggered && post_left == '0;
  assign capture    = !stopped && !past_end;
  assign fire       = capture && !triggered && (candidate & trig_enable) != '0;
  assign hdr_push   = capture && hdr_s2 != '0;
  assign dec_push   = capture && dec_s2 != '0;
  assign span_start = commit_time[15:0] == '0;
  assign stamp_due  = stamp_wanted | {2{span_start}};

  function automatic logic [31:0] count_up(input logic [31:0] count, input logic [2:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(step);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      triggered    <= 1'b0;
      stopped      <= 1'b0;
      post_left    <= '0;
      trigger_time <= '0;
      stamp_wanted <= 2'b11;
      hdr_records  <= '0;
      dec_records  <= '0;
      pay_records  <= '0;
      overflows    <= '0;
    end else if (start_commit) begin
      triggered    <= 1'b0;
      stopped      <= 1'b0;
      post_left    <= '0;
      trigger_time <= '0;
      stamp_wanted <= 2'b11;
      hdr_records  <= '0;
      dec_records  <= '0;
      pay_records  <= '0;
      overflows    <= '0;
    end else begin
      if (fire) begin
        triggered    <= 1'b1;
        trigger_time <= commit_time;
        post_left    <= post_cycles;
      end else if (triggered && post_left != '0) begin
        post_left <= post_left - 32'd1;
      end
      if (past_end || stop_commit) stopped <= 1'b1;

      stamp_wanted <= stamp_due & ~{dec_push, hdr_push};
      if (hdr_push) hdr_records <= count_up(hdr_records, 3'($countones(hdr_s2)));
      if (dec_push) dec_records <= count_up(dec_records, 3'($countones(dec_s2)));
      if (written_payload) pay_records <= count_up(pay_records, 3'd1);
      if (written_overflow) overflows <= count_up(overflows, 3'd1);
    end

  // HEADER STREAM
  logic                   hdr_valid, hdr_stamp, hdr_empty, hdr_overrun;
  logic [2:0]             hdr_source;
  logic [HDR_WIDTH-1:0]   hdr_data;
  logic [16:0]            hdr_time;

  psx_trace_merge #(.SOURCES(HDR_SOURCES), .WIDTH(HDR_WIDTH)) u_hdr (
    .clk, .rst_n,
    .load       (hdr_event),
    .load_data  (hdr_in),
    .held       (hdr_held),
    .push       (hdr_push),
    .push_mask  (hdr_s2),
    .push_stamp (stamp_due[0]),
    .push_time  (commit_time[16:0]),
    .out_ready  (1'b1),
    .out_valid  (hdr_valid),
    .out_stamp  (hdr_stamp),
    .out_source (hdr_source),
    .out_data   (hdr_data),
    .out_time   (hdr_time),
    .empty      (hdr_empty),
    .overrun    (hdr_overrun)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trace_hdr_valid <= 1'b0;
      trace_hdr_data  <= '0;
    end else begin
      trace_hdr_valid <= hdr_valid;
      if (hdr_stamp)
        trace_hdr_data <= {1'b1, 15'd0, full_time(hdr_time, commit_time[47:16], span_before)};
      else
        trace_hdr_data <= {1'b0, hdr_source != 3'd0 && hdr_source != 3'd3, hdr_source >= 3'd3,
                           hdr_data[43:33], hdr_time[15:0], hdr_data[32:0],
                           hdr_source != 3'd2 && hdr_source != 3'd5};
    end

  // DECISION STREAM
  // A timestamp takes two words here, so the merge waits a cycle for it.
  logic                 dec_valid, dec_stamp, dec_empty, dec_overrun, dec_half, dec_take;
  logic                 dec_source;
  logic [DEC_WIDTH-1:0] dec_data;
  logic [16:0]          dec_time;
  logic [47:0]          dec_full;

  assign dec_take = dec_valid && (!dec_stamp || dec_half);
  assign dec_full = full_time(dec_time, commit_time[47:16], span_before);

  psx_trace_merge #(.SOURCES(LINES), .WIDTH(DEC_WIDTH)) u_dec (
    .clk, .rst_n,
    .load       (dec_s1),
    .load_data  (dec_in),
    .held       (dec_held),
    .push       (dec_push),
    .push_mask  (dec_s2),
    .push_stamp (stamp_due[1]),
    .push_time  (commit_time[16:0]),
    .out_ready  (dec_take),
    .out_valid  (dec_valid),
    .out_stamp  (dec_stamp),
    .out_source (dec_source),
    .out_data   (dec_data),
    .out_time   (dec_time),
    .empty      (dec_empty),
    .overrun    (dec_overrun)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trace_dec_valid <= 1'b0;
      trace_dec_data  <= '0;
      dec_half        <= 1'b0;
    end else begin
      trace_dec_valid <= dec_valid;
      if (dec_valid && dec_stamp) begin
        trace_dec_data <= dec_half ? dec_full[31:0] : {1'b1, 15'd0, dec_full[47:32]};
        dec_half       <= !dec_half;
      end else begin
        trace_dec_data <= {1'b0, dec_source, dec_data, dec_time[15:0]};
      end
    end

  // PAYLOAD STREAM
  logic pay_empty, pay_overrun;

  psx_trace_payload u_payload (
    .clk, .rst_n,
    .tap_on, .tap_port, .tap_rx, .tap_tx, .tap_tag,
    .refill  (start_now),
    .slot_req,
    .ltx_valid, .ltx_first, .ltx_idle, .ltx_data,
    .lrx_valid, .lrx_first, .lrx_data,
    .commit  (capture),
    .written_payload, .written_overflow,
    .pay_valid (trace_pay_valid),
    .pay_data  (trace_pay_data),
    .empty     (pay_empty),
    .overrun   (pay_overrun)
  );

  // STATUS
  // A record lost inside the taps breaks the capture. The design keeps the
  // sources far enough apart for that never to happen, and the flag shows
  // it if it does.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) lost <= 1'b0;
    else if (start_commit) lost <= 1'b0;
    else if (hdr_overrun || dec_overrun || pay_overrun || request_lost != '0 || rx_slot_lost != '0)
      lost <= 1'b1;

  assign trace_triggered = triggered;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) trace_stopped <= 1'b0;
    else trace_stopped <= stopped && hdr_empty && dec_empty && pay_empty && !trace_hdr_valid && !trace_dec_valid;

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_ack      <= 1'b0;
      cfg_rdata    <= '0;
      trig_enable  <= '0;
      trig_service <= '0;
      trig_tag     <= '0;
      post_cycles  <= '0;
      tap_tag      <= '0;
      tap_port     <= 1'b0;
      tap_rx       <= 1'b0;
      tap_on       <= 1'b0;
      tap_tx       <= 1'b1;
    end else begin
      cfg_ack <= cfg_req;
      if (cfg_req && cfg_we)
        case (cfg_addr)
          A_TRIG_ENABLE:  trig_enable  <= cfg_wdata[3:0];
          A_TRIG_SERVICE: trig_service <= cfg_wdata[8:0];
          A_TRIG_TAG:     trig_tag     <= cfg_wdata[8:0];
          A_POST_CYCLES:  post_cycles  <= cfg_wdata;
          A_TAP_SELECT: begin
            {tap_on, tap_rx, tap_port, tap_tag} <= {cfg_wdata[16], cfg_wdata[9:0]};
            tap_tx <= !cfg_wdata[9];
          end
          default: ;
        endcase

      cfg_rdata <= '0;
      if (cfg_req && !cfg_we)
        case (cfg_addr)
          A_STATUS:       cfg_rdata <= {28'd0, lost, trace_stopped, triggered, !stopped};
          A_TRIG_ENABLE:  cfg_rdata <= {28'd0, trig_enable};
          A_TRIG_SERVICE: cfg_rdata <= {23'd0, trig_service};
          A_TRIG_TAG:     cfg_rdata <= {23'd0, trig_tag};
          A_POST_CYCLES:  cfg_rdata <= post_cycles;
          A_TAP_SELECT:   cfg_rdata <= {15'd0, tap_on, 6'd0, tap_rx, tap_port, tap_tag};
          A_TRIG_TIME_LO: cfg_rdata <= trigger_time[31:0];
          A_TRIG_TIME_HI: cfg_rdata <= {16'd0, trigger_time[47:32]};
          A_OVERFLOWS:    cfg_rdata <= overflows;
          A_HDR_RECORDS:  cfg_rdata <= hdr_records;
          A_DEC_RECORDS:  cfg_rdata <= dec_records;
          A_PAY_RECORDS:  cfg_rdata <= pay_records;
          default: ;
        endcase
    end

endmodule
