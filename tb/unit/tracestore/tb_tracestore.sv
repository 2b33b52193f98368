`timescale 1ps / 1ps
// Trace store against the SDRAM model: full-load capture, readback, readout restarts, drops, resets and refresh.
module tb_tracestore;

  import "DPI-C" function void tb_mark_reset(input longint now_ps);
  import "DPI-C" function longint tb_refresh_check(input longint now_ps);
  import "DPI-C" function longint tb_timing_errors();
  import "DPI-C" function void tb_expect_reset_gap(input int on);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %0.3f us %s", $realtime / 1.0e6, what);
    end
  endtask

  // REGISTERS
  localparam logic [7:0] STORE_STATUS  = 8'h00;
  localparam logic [7:0] STORE_CONTROL = 8'h01;
  localparam logic [7:0] HDR_POINTER   = 8'h02;
  localparam logic [7:0] PAY_POINTER   = 8'h04;
  localparam logic [7:0] HDR_DROPPED   = 8'h05;
  localparam logic [7:0] READ_ADDRESS  = 8'h08;
  localparam logic [7:0] READ_DATA     = 8'h09;
  localparam logic [7:0] WRITE_WORDS   = 8'h0A;
  localparam logic [7:0] BUSY_CYCLES   = 8'h0B;
  localparam logic [7:0] ARMED_CYCLES  = 8'h0C;
  localparam logic [31:0] BAD          = 32'hBAD0_BAD0;

  localparam logic [23:0] BASE [3] = '{24'h000000, 24'h400000, 24'h500000};
  localparam string       NAME [3] = '{"header", "decision", "payload"};

  // CLOCKS
  // Both come from one PLL in the device. The core clock is offset so that
  // its edges fall between gtx edges.
  logic clk_core = 1'b0, clk_gtx = 1'b0;

  initial begin
    #3300;
    forever #10000 clk_core = ~clk_core;
  end

  initial forever #4000 clk_gtx = ~clk_gtx;

  // RESETS
  logic rst_shell_n = 1'b0, rst_core_n = 1'b0, rst_gtx_n = 1'b0;

  task automatic release_gtx();
    @(posedge clk_gtx);
    #500 rst_gtx_n = 1'b1;
    tb_mark_reset(longint'($time));
  endtask

  // DUT
  logic        trace_hdr_valid = 1'b0, trace_dec_valid = 1'b0, trace_pay_valid = 1'b0;
  logic [63:0] trace_hdr_data = '0;
  logic [31:0] trace_dec_data = '0, trace_pay_data = '0;
  logic        ext_req = 1'b0, ext_we = 1'b0, ext_ack;
  logic [7:0]  ext_index = '0;
  logic [31:0] ext_wdata = '0, ext_rdata;

  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]   sdram_ba;
  wire [12:0]  sdram_a;
  wire [3:0]   sdram_dqm;
  wire [31:0]  fpga_dq, memory_dq;
  logic        cmd_cke, cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n, dq_oe;
  logic [1:0]  cmd_ba;
  logic [12:0] cmd_a;
  logic [3:0]  cmd_dqm;
  logic [31:0] dq_out, dq_in;

  trace_store dut (
    .clk_core        (clk_core),
    .rst_shell_n     (rst_shell_n),
    .rst_core_n      (rst_core_n),
    .clk_gtx         (clk_gtx),
    .rst_gtx_n       (rst_gtx_n),
    .trace_hdr_valid (trace_hdr_valid),
    .trace_hdr_data  (trace_hdr_data),
    .trace_dec_valid (trace_dec_valid),
    .trace_dec_data  (trace_dec_data),
    .trace_pay_valid (trace_pay_valid),
    .trace_pay_data  (trace_pay_data),
    .ext_req         (ext_req),
    .ext_we          (ext_we),
    .ext_index       (ext_index),
    .ext_wdata       (ext_wdata),
    .ext_ack         (ext_ack),
    .ext_rdata       (ext_rdata),
    .cmd_cke         (cmd_cke),
    .cmd_cs_n        (cmd_cs_n),
    .cmd_ras_n       (cmd_ras_n),
    .cmd_cas_n       (cmd_cas_n),
    .cmd_we_n        (cmd_we_n),
    .cmd_ba          (cmd_ba),
    .cmd_a           (cmd_a),
    .cmd_dqm         (cmd_dqm),
    .dq_out          (dq_out),
    .dq_oe           (dq_oe),
    .dq_in           (dq_in)
  );

  sdram_io io (
    .clk       (clk_gtx),
    .rst_n     (rst_gtx_n),
    .cmd_cke   (cmd_cke),
    .cmd_cs_n  (cmd_cs_n),
    .cmd_ras_n (cmd_ras_n),
    .cmd_cas_n (cmd_cas_n),
    .cmd_we_n  (cmd_we_n),
    .cmd_ba    (cmd_ba),
    .cmd_a     (cmd_a),
    .cmd_dqm   (cmd_dqm),
    .dq_out    (dq_out),
    .dq_oe     (dq_oe),
    .dq_in     (dq_in),
    .pad_clk   (sdram_clk),
    .pad_cke   (sdram_cke),
    .pad_cs_n  (sdram_cs_n),
    .pad_ras_n (sdram_ras_n),
    .pad_cas_n (sdram_cas_n),
    .pad_we_n  (sdram_we_n),
    .pad_ba    (sdram_ba),
    .pad_a     (sdram_a),
    .pad_dqm   (sdram_dqm),
    .pad_dq    (fpga_dq)
  );

  // BOARD
  // Nominal board and device delays. The memory clock arrives 3.6 ns after
  // its output register (clock to pad and trace), and read data reaches the
  // FPGA pins 4.8 ns after the model's edge, which stands for the access
  // time and the trace. Commands and write data are not delayed.
  localparam int CLOCK_DELAY = 3600;
  localparam int RETURN_DELAY = 4800;

  wire        memory_clk;
  logic [3:0] return_drive = '0;
  logic [31:0] return_data = '0;

  assign #(CLOCK_DELAY) memory_clk = sdram_clk;

  always @(sdram.dq_drive or sdram.dq_out) begin
    return_drive <= #(RETURN_DELAY) sdram.dq_drive;
    return_data  <= #(RETURN_DELAY) sdram.dq_out;
  end

  for (genvar b = 0; b < 4; b++) begin : g_byte
    assign fpga_dq[8*b +: 8] = return_drive[b] ? return_data[8*b +: 8] : 8'hzz;
  end

  assign memory_dq = !io.dq_release ? io.dq_drive : 32'hzzzz_zzzz;

  int contention = 0;

  always @(return_drive or io.dq_release)
    if (return_drive != '0 && !io.dq_release) contention++;

  sdram_sdr sdram (
    .clk        (memory_clk),
    .cke        (sdram_cke),
    .cs_n       (sdram_cs_n),
    .ras_n      (sdram_ras_n),
    .cas_n      (sdram_cas_n),
    .we_n       (sdram_we_n),
    .ba         (sdram_ba),
    .a          (sdram_a),
    .dqm        (sdram_dqm),
    .dq         (memory_dq),
    .dq_host_oe (!io.dq_release)
  );

  // RECORD CONTENTS
  function automatic logic [31:0] hash32(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9E37_79B9;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    return x ^ (x >> 16);
  endfunction

  // TRAFFIC
  // 0 off, 1 full load, 2 overfed, 3 decisions alone at one word a cycle.
  // Full load is two line ports with a slot every 20.48 core cycles, two
  // header records and one decision per slot and port, and the payload of a
  // 508-unit service through the tap's bucket.
  // The payload pauses for 180 of every 1,200 cycles, which refills the
  // bucket without losing tokens, so every on phase starts with 124 words
  // back to back and the average stays at 508 units.
  int  mode = 0;
  bit  expect_on = 1'b0;          // records offered now must be stored
  int  tick_sum [2] = '{0, 1024};
  int  header_due = 0, decision_due = 0;
  int  header_seq = 0, decision_seq = 0, payload_seq = 0;
  int  bucket = 4608, payload_phase = 0;
  int  payload_left = 0;          // words of the record in progress
  int  pay_word_index = 0;
  bit  stamp_second = 1'b0;
  int  offered_words [3] = '{0, 0, 0};
  int  recorded_words [3] = '{0, 0, 0};
  logic [31:0] expected_header [$], expected_decision [$], expected_payload [$];

  task automatic record_word(input int stream, input logic [31:0] word);
    offered_words[stream]++;
    if (expect_on) begin
      case (stream)
        0:       expected_header.push_back(word);
        1:       expected_decision.push_back(word);
        default: expected_payload.push_back(word);
      endcase
      recorded_words[stream]++;
    end
  endtask

  function automatic logic [31:0] expected_word(input int stream, input int index);
    case (stream)
      0:       return expected_header[index];
      1:       return expected_decision[index];
      default: return expected_payload[index];
    endcase
  endfunction

  always @(posedge clk_core) begin
    bit tick [2];
    #1000;
    for (int p = 0; p < 2; p++) begin
      tick_sum[p] += 100;
      tick[p] = tick_sum[p] >= 2048;
      if (tick[p]) tick_sum[p] -= 2048;
    end

    trace_hdr_valid = 1'b0;
    trace_dec_valid = 1'b0;
    trace_pay_valid = 1'b0;

    if (mode == 1) begin
      for (int p = 0; p < 2; p++)
        if (tick[p]) begin
          header_due += 2;
          decision_due += 1;
        end
    end

    // HEADER
    if (mode == 2 || header_due > 0) begin
      if (header_due > 0) header_due--;
      trace_hdr_valid = 1'b1;
      trace_hdr_data  = {1'b0, 31'(header_seq), hash32(32'h1000_0000 ^ header_seq)};
      record_word(0, trace_hdr_data[63:32]);
      record_word(0, trace_hdr_data[31:0]);
      header_seq++;
    end

    // DECISION
    // Every 64th record is a two-word timestamp, whose second word may have
    // bit 31 set
    if (stamp_second) begin
      trace_dec_valid = 1'b1;
      trace_dec_data  = hash32(32'h2000_0000 ^ decision_seq) | 32'h8000_0000;
      record_word(1, trace_dec_data);
      stamp_second = 1'b0;
      decision_seq++;
    end else if (mode >= 2 || decision_due > 0) begin
      if (decision_due > 0) decision_due--;
      trace_dec_valid = 1'b1;
      if (decision_seq % 64 == 63) begin
        trace_dec_data = {1'b1, 15'd0, 16'(decision_seq)};
        stamp_second   = 1'b1;
      end else begin
        trace_dec_data = {1'b0, 31'(decision_seq)};
        decision_seq++;
      end
      record_word(1, trace_dec_data);
    end

    // PAYLOAD
    if (tick[0]) bucket = bucket + 508 > 4608 ? 4608 : bucket + 508;
    payload_phase = (payload_phase + 1) % 1200;
    if (payload_left > 0) begin
      trace_pay_valid = 1'b1;
      trace_pay_data  = hash32({payload_seq[25:0], 6'(pay_word_index)});
      record_word(2, trace_pay_data);
      pay_word_index++;
      payload_left--;
      if (payload_left == 0) payload_seq++;
    end else if (mode == 2 || (mode == 1 && payload_phase >= 180 && bucket >= 1152)) begin
      if (mode == 1) bucket -= 1152;
      trace_pay_valid = 1'b1;
      trace_pay_data  = {2'b00, 30'(payload_seq)};
      record_word(2, trace_pay_data);
      payload_left   = 30;
      pay_word_index = 0;
    end else if (mode == 1 && payload_phase >= 180 && tick[0] && (payload_seq % 4) == 1) begin
      // A container that finds the bucket short leaves an overflow record
      trace_pay_valid = 1'b1;
      trace_pay_data  = {2'b01, 30'(payload_seq)};
      record_word(2, trace_pay_data);
      payload_seq++;
    end
  end

  task automatic traffic_stop();
    mode = 0;
    wait (payload_left == 0 && !stamp_second && header_due == 0 && decision_due == 0);
    repeat (4) @(posedge clk_core);
    expect_on = 1'b0;
  endtask

  // The records in progress are dropped, as a subsystem reset drops them
  function automatic void traffic_abandon();
    mode = 0;
    payload_left = 0;
    stamp_second = 1'b0;
    header_due = 0;
    decision_due = 0;
  endfunction

  // BUFFER HIGH-WATER MARKS, IN WORDS
  int high_water [3] = '{0, 0, 0};

  always @(posedge clk_core) begin
    if (2 * int'(dut.u_header.wr_level) > high_water[0]) high_water[0] = 2 * int'(dut.u_header.wr_level);
    if (int'(dut.u_decision.wr_level) > high_water[1]) high_water[1] = int'(dut.u_decision.wr_level);
    if (int'(dut.u_payload.wr_level) > high_water[2]) high_water[2] = int'(dut.u_payload.wr_level);
  end

  // ARM AGAINST A WRITE IN S2
  // The controller moves a stream pointer for the WRITE held in its stage
  // s2, and the arm clears the pointers. The two must never fall in one
  // cycle, or the cleared pointer would move for a word of the last capture.
  int arm_meets_write = 0;
  int arms_applied = 0;

  always @(posedge clk_gtx) begin
    if (dut.u_ctrl.apply_arm) arms_applied++;
    if (dut.u_ctrl.apply_arm && dut.u_ctrl.wp_valid) arm_meets_write++;
  end

  // REGISTER ACCESS
  // As the host bridge does it: a one-cycle request with the address, data
  // and direction held until the answer.
  int answer_max = 0;
  int answer_late = 0;
  int gtx_answer_max = 0;             // registers fetched from the gtx side
  int data_max = 0;

  task automatic access(input bit we, input logic [7:0] index, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    @(posedge clk_core);
    #1000;
    ext_req   = 1'b1;
    ext_we    = we;
    ext_index = index;
    ext_wdata = wdata;
    @(posedge clk_core);
    #1000;
    ext_req = 1'b0;
    cycles  = 1;
    @(negedge clk_core);
    while (!ext_ack && cycles < 1000) begin
      @(negedge clk_core);
      cycles++;
    end
    rdata = ext_rdata;
    if (cycles > answer_max) answer_max = cycles;
    if (index inside {8'h00, 8'h02, 8'h03, 8'h04, 8'h0A, 8'h0B, 8'h0C} && !we && rdata !== BAD
        && cycles > gtx_answer_max) gtx_answer_max = cycles;
    if (index == READ_DATA && cycles > data_max) data_max = cycles;
    if (cycles > 100) answer_late++;
  endtask

  task automatic write_reg(input logic [7:0] index, input logic [31:0] value);
    logic [31:0] ignored;
    access(1'b1, index, value, ignored);
  endtask

  task automatic read_reg(input logic [7:0] index, output logic [31:0] value);
    access(1'b0, index, '0, value);
  endtask

  task automatic wait_status(input int bit_index, input int limit_us, output bit seen);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    seen  = 1'b0;
    while (!seen && $realtime - start < limit_us * 1.0e6) begin
      read_reg(STORE_STATUS, status);
      seen = status[bit_index];
      if (!seen) repeat (20) @(posedge clk_core);
    end
  endtask

  // READBACK
  // Reads a region from its start and compares it with the words offered
  task automatic read_back(input int stream, input int words, input int first, output int errors);
    logic [31:0] word;
    errors = 0;
    write_reg(READ_ADDRESS, {8'd0, BASE[stream] + 24'(first)});
    for (int i = first; i < first + words; i++) begin
      read_reg(READ_DATA, word);
      if (i >= recorded_words[stream] || word !== expected_word(stream, i)) begin
        if (errors < 5)
          $display("  %s word %0d: read %08x, expected %08x", NAME[stream], i, word,
                   i < recorded_words[stream] ? expected_word(stream, i) : 32'hx);
        errors++;
      end
    end
  endtask

  // CAPTURE SUMMARY
  task automatic drain(output logic [31:0] pointers [3], output logic [31:0] drops [3]);
    bit seen;
    logic [31:0] status;
    write_reg(STORE_CONTROL, 32'd2);
    wait_status(2, 200, seen);
    check(seen, "buffers empty and no write pending after the capture");
    read_reg(STORE_STATUS, status);
    check(!status[1], "writing disabled after the disable");
    for (int s = 0; s < 3; s++) begin
      read_reg(HDR_POINTER + 8'(s), pointers[s]);
      read_reg(HDR_DROPPED + 8'(s), drops[s]);
    end
  endtask

  task automatic arm_store();
    bit seen;
    expected_header.delete();
    expected_decision.delete();
    expected_payload.delete();
    for (int s = 0; s < 3; s++) begin
      offered_words[s] = 0;
      recorded_words[s] = 0;
    end
    write_reg(STORE_CONTROL, 32'd1);
    wait_status(1, 20, seen);
    check(seen, "writing enabled after arm");
    repeat (10) @(posedge clk_core);
    expect_on = 1'b1;
  endtask

  // OVERFED READBACK
  // Stored records must be whole, in order and equal to offered ones
  task automatic check_records(input int stream, input int words, output int errors, output int records);
    logic [31:0] word, stamp;
    int index, seq, last_seq;
    errors = 0;
    records = 0;
    last_seq = -1;
    write_reg(READ_ADDRESS, {8'd0, BASE[stream]});
    index = 0;
    while (index < words) begin
      read_reg(READ_DATA, word);
      index++;
      if (stream == 0) begin
        read_reg(READ_DATA, stamp);
        index++;
        seq = int'(word[30:0]);
        if (word[31] || stamp != hash32(32'h1000_0000 ^ seq)) errors++;
      end else if (stream == 1) begin
        if (word[31]) begin
          read_reg(READ_DATA, stamp);
          index++;
          seq = int'(word[15:0]) | (last_seq + 1) & ~32'hFFFF;
          if (stamp != (hash32(32'h2000_0000 ^ seq) | 32'h8000_0000)) errors++;
        end else begin
          seq = int'(word[30:0]);
        end
      end else begin
        seq = int'(word[29:0]);
        if (word[31:30] == 2'b00)
          for (int i = 0; i < 30; i++) begin
            read_reg(READ_DATA, stamp);
            index++;
            if (stamp != hash32({seq[25:0], 6'(i)})) errors++;
          end
        else if (word[31:30] != 2'b01) errors++;
      end
      if (seq <= last_seq) errors++;
      last_seq = seq;
      records++;
    end
    if (index != words) errors++;
  endtask

  // PREFETCH PUSHES
  // The readout plans no more words than the prefetch has room for, so a
  // word it pushes is never refused
  int pushes = 0;
  int pushes_refused = 0;

  always @(posedge clk_gtx) begin
    if (dut.read_push) pushes++;
    if (dut.read_push && !dut.prefetch_push) pushes_refused++;
  end

  // MEMORY WORDS
  // The word at a store address in the model's array, mapped as the
  // controller maps it, or x for a word never written
  function automatic logic [31:0] memory_word(input logic [23:0] address);
    int key;
    key = int'({address[10:9] ^ {address[22], address[20]}, address[23:11], address[8:0]});
    return sdram.memory.exists(key) ? sdram.memory[key] : 32'hx;
  endfunction

  // COMMANDS ON THE MEMORY BUS
  // READs inside a window that a test sets, and WRITEs with every byte
  // masked, by region
  logic [12:0] bus_row [4];
  logic [23:0] watch_low = '0, watch_high = '0;
  int          watch_reads = 0;
  int          masked_writes [3] = '{0, 0, 0};

  always @(posedge memory_clk)
    if (sdram_cke && !sdram_cs_n) begin
      logic [23:0] address;
      address = {bus_row[sdram_ba], sdram_ba ^ {bus_row[sdram_ba][11], bus_row[sdram_ba][9]}, sdram_a[8:0]};
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b011: bus_row[sdram_ba] = sdram_a;
        3'b101: if (address >= watch_low && address < watch_high) watch_reads++;
        3'b100: if (sdram_dqm == 4'hF) masked_writes[address < BASE[1] ? 0 : address < BASE[2] ? 1 : 2]++;
        default: ;
      endcase
    end

  // READOUT AIMED TWICE
  // READ_ADDRESS is written with the first address on a core edge of the
  // given gtx phase, and again with the second address gap core cycles
  // after the first write is answered. The 40 words read then must be the
  // memory words from the second address on. Reads of the first address
  // after the second write are counted in met.
  task automatic aim_twice(input logic [23:0] first, input logic [23:0] second, input int gap,
                           input bit wait_prefetch, input bit phase, output int wrong, output bit met,
                           output logic [31:0] address_after);
    logic [31:0] word, status;
    int polls, reads_before;

    do @(posedge clk_core); while (clk_gtx !== phase);
    watch_low  = first;
    watch_high = first + 24'd32;
    write_reg(READ_ADDRESS, {8'd0, first});
    repeat (gap) @(posedge clk_core);
    write_reg(READ_ADDRESS, {8'd0, second});
    reads_before = watch_reads;

    wrong = 0;
    if (wait_prefetch) begin
      polls = 0;
      do begin
        read_reg(STORE_STATUS, status);
        polls++;
      end while (status[3] && polls < 100);
      if (status[3]) begin
        $display("  %06x then %06x, gap %0d: prefetch still busy after 100 status reads", first, second, gap);
        wrong++;
      end
    end
    for (int i = 0; i < 40; i++) begin
      read_reg(READ_DATA, word);
      if (word !== memory_word(second + 24'(i))) begin
        if (wrong == 0) begin
          string origin;
          origin = "";
          for (int j = 0; j < 32; j++)
            if (word === memory_word(first + 24'(j))) origin = $sformatf(", the word at %06x", first + 24'(j));
          if (wait_prefetch) origin = {", status waited", origin};
          $display("  %06x then %06x, gap %0d: word %0d reads %08x, expected %08x%s", first, second, gap, i,
                   word, memory_word(second + 24'(i)), origin);
        end
        wrong++;
      end
    end
    read_reg(READ_ADDRESS, address_after);
    met = watch_reads > reads_before;
    watch_high = '0;
  endtask

  // RING AFTER A BUFFER RESET
  // The words recorded since a stream buffer reset must lie in order right
  // below the pointer, in the model's array
  function automatic int stored_below(input int stream, input logic [23:0] pointer);
    int errors;
    errors = 0;
    for (int i = 0; i < recorded_words[stream]; i++) begin
      logic [31:0] word;
      word = memory_word(BASE[stream] + pointer - 24'(recorded_words[stream] - i));
      if (word !== expected_word(stream, i)) begin
        if (errors == 0)
          $display("  %s word %0d of %0d since the reset: stored %08x, expected %08x", NAME[stream], i,
                   recorded_words[stream], word, expected_word(stream, i));
        errors++;
      end
    end
    return errors;
  endfunction

  // TESTS
  localparam int AIM_PAIRS     = 840;
  localparam int STREAM_RESETS = 400;

  logic [31:0] value, pointers [3], drops [3];
  logic [31:0] words_start, armed_start, words_end, armed_end, busy;
  int          errors, records;
  bit          seen;
  realtime     released;

  initial begin
    $display("trace store bench");
    #200000;
    rst_shell_n = 1'b1;
    rst_core_n  = 1'b1;

    // ANSWERS WITH THE GTX SIDE IN RESET
    repeat (20) @(posedge clk_core);
    errors = 0;
    for (int i = 0; i <= 12; i++) begin
      read_reg(8'(i), value);
      if ((i inside {0, 2, 3, 4, 9, 10, 11, 12}) ? value !== BAD : value !== 32'd0) errors++;
    end
    write_reg(STORE_CONTROL, 32'd1);
    check(errors == 0 && answer_max <= 100,
          $sformatf("registers answer within 100 cycles with gtx in reset (%0d wrong, longest %0d cycles)",
                    errors, answer_max));
    write_reg(STORE_CONTROL, 32'd2);

    // POWER-UP
    // A readout before the memory is set up finds no word and is answered
    // with the bus error value when its wait runs out
    release_gtx();
    released = $realtime;
    #(20.0e6);
    answer_max = 0;
    read_reg(READ_DATA, value);
    read_reg(READ_ADDRESS, words_end);
    check(value === BAD && words_end == 0 && answer_max <= 100,
          $sformatf("READ_DATA without a word answers 0x%08x after %0d cycles, address %0d",
                    value, answer_max, words_end));
    wait_status(0, 200, seen);
    check(seen && $realtime - released >= 100.0e6 && $realtime - released < 110.0e6,
          $sformatf("SDRAM initialized %0.1f us after the gtx reset", ($realtime - released) / 1.0e6));

    // FULL LOAD WITH READOUT DURING CAPTURE
    arm_store();
    mode = 1;
    #(100.0e6);
    data_max = 0;
    read_back(0, 600, 0, errors);
    check(errors == 0, "header words read back during capture");
    read_back(2, 1000, 0, errors);
    check(errors == 0, "payload words read back during capture");
    check(data_max <= 100, $sformatf("READ_DATA answered within %0d core cycles under load", data_max));
    #(300.0e6);
    read_reg(WRITE_WORDS, words_start);
    read_reg(ARMED_CYCLES, armed_start);
    read_reg(BUSY_CYCLES, busy);
    traffic_stop();
    drain(pointers, drops);
    for (int s = 0; s < 3; s++)
      check(pointers[s] == 32'(recorded_words[s]) && drops[s] == 0,
            $sformatf("%s pointer %0d words for %0d offered, %0d dropped", NAME[s], pointers[s][23:0],
                      recorded_words[s], drops[s]));
    read_reg(WRITE_WORDS, words_end);
    check(words_end == 32'(recorded_words[0] + recorded_words[1] + recorded_words[2]),
          $sformatf("WRITE_WORDS %0d", words_end));
    $display("  full load: %0d words in %0d cycles, %0.3f Gb/s written, %0.1f%% of cycles with a command",
             words_start, armed_start, real'(words_start) * 32.0 / (real'(armed_start) * 8.0),
             100.0 * real'(busy) / real'(armed_start));
    $display("  buffer high-water marks: header %0d, decision %0d, payload %0d words",
             high_water[0], high_water[1], high_water[2]);
    for (int s = 0; s < 3; s++) begin
      read_back(s, recorded_words[s], 0, errors);
      check(errors == 0, $sformatf("%s region read back, %0d words, %0d wrong", NAME[s],
                                   recorded_words[s], errors));
    end

    // OVERFED STREAMS
    arm_store();
    mode = 2;
    #(10.0e6);
    read_reg(WRITE_WORDS, words_start);
    read_reg(ARMED_CYCLES, armed_start);
    #(30.0e6);
    read_reg(WRITE_WORDS, words_end);
    read_reg(ARMED_CYCLES, armed_end);
    traffic_stop();
    drain(pointers, drops);
    $display("  saturated: %0d words in %0d cycles, efficiency %0.1f%%, %0.3f Gb/s",
             words_end - words_start, armed_end - armed_start,
             100.0 * real'(words_end - words_start) / real'(armed_end - armed_start),
             real'(words_end - words_start) * 32.0 / (real'(armed_end - armed_start) * 8.0));
    for (int s = 0; s < 3; s++) begin
      check(int'(pointers[s][23:0]) + int'(drops[s]) == recorded_words[s],
            $sformatf("%s %0d stored and %0d dropped of %0d offered", NAME[s], pointers[s][23:0], drops[s],
                      recorded_words[s]));
      check_records(s, int'(pointers[s][23:0]), errors, records);
      check(errors == 0, $sformatf("%s readback holds %0d whole records in order", NAME[s], records));
    end
    check(drops[0] > 0 && drops[1] > 0, "overfed header and decision streams drop words");

    // READOUT ACROSS THE TOP OF THE MEMORY
    begin
      logic [31:0] low [16];
      write_reg(READ_ADDRESS, 32'd0);
      for (int i = 0; i < 16; i++) read_reg(READ_DATA, low[i]);
      write_reg(READ_ADDRESS, 32'h00FF_FFF0);
      errors = 0;
      for (int i = 0; i < 32; i++) begin
        read_reg(READ_DATA, value);
        if (value !== (i < 16 ? 32'hDEAD_BEEF : low[i - 16])) errors++;
      end
      read_reg(READ_ADDRESS, value);
      check(errors == 0 && value == 32'h10, "readout wraps at the top of the memory");
    end

    // GTX RESET DURING CAPTURE
    // The memory goes without refresh until the store is initialized again,
    // and the model reports that gap and the rows left open in it
    arm_store();
    mode = 1;
    #(20.0e6);
    tb_expect_reset_gap(1);
    rst_gtx_n = 1'b0;
    answer_max = 0;
    errors = 0;
    for (int i = 0; i <= 12; i++) begin
      read_reg(8'(i), value);
      if ((i inside {0, 2, 3, 4, 9, 10, 11, 12}) && value !== BAD) errors++;
    end
    check(errors == 0 && answer_max <= 100, "gtx registers answer 0xBAD0BAD0 while gtx is in reset");
    release_gtx();
    wait_status(0, 200, seen);
    #(10.0e6);
    tb_expect_reset_gap(0);
    read_reg(STORE_STATUS, value);
    check(seen && !value[1], "store initialized again and writing disabled after the gtx reset");
    traffic_stop();
    arm_store();
    mode = 1;
    #(60.0e6);
    traffic_stop();
    drain(pointers, drops);
    errors = 0;
    for (int s = 0; s < 3; s++) begin
      int wrong;
      read_back(s, recorded_words[s], 0, wrong);
      if (pointers[s] != 32'(recorded_words[s]) || drops[s] != 0) wrong++;
      errors += wrong;
    end
    check(errors == 0, "capture after a gtx reset stored and read back exactly");

    // SUBSYSTEM RESET DURING CAPTURE
    arm_store();
    mode = 1;
    #(20.0e6);
    traffic_abandon();
    rst_core_n = 1'b0;
    #(200000);
    rst_core_n = 1'b1;
    #(20.0e6);
    drain(pointers, drops);
    read_reg(WRITE_WORDS, value);
    check(int'(value) <= recorded_words[0] + recorded_words[1] + recorded_words[2],
          "subsystem reset during capture leaves the store running");
    arm_store();
    mode = 1;
    #(60.0e6);
    traffic_stop();
    drain(pointers, drops);
    errors = 0;
    for (int s = 0; s < 3; s++) begin
      int wrong;
      read_back(s, recorded_words[s], 0, wrong);
      if (pointers[s] != 32'(recorded_words[s]) || drops[s] != 0) wrong++;
      errors += wrong;
    end
    check(errors == 0, "capture after a subsystem reset stored and read back exactly");

    // RING WRAP
    // Decisions alone fill their 4 MB region in about 21 ms. The planted
    // fault runs leave it out with +short.
    if (!$test$plusargs("short")) begin
      arm_store();
      mode = 3;
      wait (recorded_words[1] >= 32'h100000 + 5000);
      traffic_stop();
      drain(pointers, drops);
      check(pointers[1] == {1'b1, 7'd0, 24'(recorded_words[1] - 32'h100000)} && drops[1] == 0,
            $sformatf("decision pointer %08x after %0d words", pointers[1], recorded_words[1]));
      begin
        int wrong;
        errors = 0;
        write_reg(READ_ADDRESS, {8'd0, BASE[1]});
        for (int i = 0; i < 64; i++) begin
          read_reg(READ_DATA, value);
          if (value !== expected_word(1, 32'h100000 + i)) errors++;
        end
        read_back(1, 64, 32'h100000 - 64, wrong);
        errors += wrong;
      end
      check(errors == 0, "decision ring wrapped with the newest words at its start");
    end

    // ARM DURING WRITES
    // An arm while the streams write must wait for the WRITEs in flight, so
    // that none of them moves a pointer after the arm has cleared it. Sixteen
    // arms are sent under full traffic at uneven spacing. The contents of
    // this capture are not read back.
    begin
      int arms_before, arms_under_traffic;
      arms_under_traffic = 0;
      arm_store();
      mode = 1;
      #(5.0e6);
      for (int k = 0; k < 16; k++) begin
        arms_before = arms_applied;
        write_reg(STORE_CONTROL, 32'd1);
        fork
          wait (arms_applied > arms_before);
          #(20.0e6);
        join_any
        disable fork;
        if (arms_applied > arms_before) arms_under_traffic++;
        #(real'(1 + (k * 7) % 5) * 0.7e6);
      end
      traffic_stop();
      drain(pointers, drops);
      check(arms_under_traffic == 16,
            $sformatf("%0d of 16 arms under traffic applied", arms_under_traffic));
    end

    // READ_ADDRESS WRITTEN TWICE UNDER LOAD
    // A second restart that meets a readout burst pending for the first
    // address comes in only a few pairs of a hundred. The pairs sweep the
    // gap from 0 to 20 core cycles (0 to 50 gtx cycles) from both phases of
    // the core clock against gtx, with and without waiting for the prefetch.
    // Both addresses lie below the pointers of this capture, in words that
    // stay as written.
    begin
      logic [31:0] limit [2], address_after;
      int pairs_wrong, address_wrong, pairs_met, wrong;
      bit met;
      arm_store();
      mode = 1;
      #(200.0e6);
      read_reg(HDR_POINTER, limit[0]);
      read_reg(PAY_POINTER, limit[1]);
      pairs_wrong = 0;
      address_wrong = 0;
      pairs_met = 0;
      for (int k = 0; k < AIM_PAIRS; k++) begin
        logic [23:0] first, second;
        logic [31:0] pick;
        int from;
        // The first burst and the one after it stay in one page
        from = k % 2;
        pick = hash32(32'h3000_0000 ^ k);
        first = BASE[2 * from] + 24'(pick[31:16] % (limit[from] / 512 - 1)) * 24'd512
                + 24'(pick[15:0] % 480);
        pick = hash32(32'h4000_0000 ^ k);
        second = BASE[2 - 2 * from] + 24'(pick % (limit[1 - from] - 64));
        aim_twice(first, second, k % 21, k / 21 % 2 == 1, k / 42 % 2 == 1, wrong, met, address_after);
        if (wrong != 0) pairs_wrong++;
        if (address_after != {8'd0, second + 24'd40}) address_wrong++;
        if (met) pairs_met++;
      end
      check(pairs_wrong == 0 && address_wrong == 0 && limit[0] >= 2048 && limit[1] >= 2048,
            $sformatf("READ_ADDRESS written twice: %0d of %0d pairs wrong, %0d end elsewhere, %0d/%0d words stored",
                      pairs_wrong, AIM_PAIRS, address_wrong, limit[0], limit[1]));
      check(pairs_met >= AIM_PAIRS / 4,
            $sformatf("%0d second writes met a readout burst for the first address", pairs_met));
      traffic_stop();
      drain(pointers, drops);
    end

    // STREAM BUFFER RESETS UNDER LOAD
    // A subsystem reset of one to three core cycles clears the stream
    // buffers while overfed streams keep full bursts offered and planned.
    // Full load resumes as soon as the write sides are up again. The bursts
    // planned before the reset finish masked, so the words since the reset
    // must lie in order right below the pointers. A reset meets an offer in
    // the cycle it is planned in only a few cases of a hundred, so the reset
    // is moved through the traffic in steps of 0.13 us.
    begin
      int resets_wrong, resets_met;
      arm_store();
      resets_wrong = 0;
      resets_met = 0;
      for (int k = 0; k < STREAM_RESETS; k++) begin
        int wrong, masked_before;
        mode = 2;
        #(real'(k % 7) * 130.0e3 + 2.0e6);

        // Asserted after the traffic of this cycle is driven, which it withdraws
        @(posedge clk_core);
        #2000;
        traffic_abandon();
        expect_on = 1'b0;
        trace_hdr_valid = 1'b0;
        trace_dec_valid = 1'b0;
        trace_pay_valid = 1'b0;
        masked_before = masked_writes[0] + masked_writes[1] + masked_writes[2];
        rst_core_n = 1'b0;
        repeat (1 + k % 3) @(posedge clk_core);
        #1000;
        rst_core_n = 1'b1;

        expected_header.delete();
        expected_decision.delete();
        expected_payload.delete();
        for (int s = 0; s < 3; s++) recorded_words[s] = 0;
        wait (dut.u_header.u_fifo.wr_active && dut.u_decision.u_fifo.wr_active
              && dut.u_payload.u_fifo.wr_active);
        expect_on = 1'b1;
        mode = 1;
        #(1.5e6);
        traffic_stop();

        wait_status(2, 100, seen);
        wrong = seen ? 0 : 1;
        for (int s = 0; s < 3; s++) begin
          read_reg(HDR_POINTER + 8'(s), pointers[s]);
          wrong += stored_below(s, pointers[s][23:0]);
        end
        if (wrong != 0) resets_wrong++;
        if (masked_writes[0] + masked_writes[1] + masked_writes[2] > masked_before) resets_met++;
      end
      check(resets_wrong == 0,
            $sformatf("stream buffer reset under load: %0d of %0d leave other words below the pointer",
                      resets_wrong, STREAM_RESETS));
      check(resets_met >= STREAM_RESETS / 2,
            $sformatf("%0d resets met a planned write burst", resets_met));
      traffic_stop();
      drain(pointers, drops);
    end

    // WHOLE RUN
    check(answer_late == 0, $sformatf("every access answered within 100 core cycles (%0d late)", answer_late));
    $display("  gtx side registers answered within %0d core cycles", gtx_answer_max);
    check(contention == 0, $sformatf("no cycle with both ends driving the data bus (%0d)", contention));
    check(arms_applied > 0 && arm_meets_write == 0,
          $sformatf("no arm applied with a WRITE in s2 (%0d arms, %0d met one)", arms_applied, arm_meets_write));
    check(pushes > 0 && pushes_refused == 0,
          $sformatf("no readout word refused by a full prefetch (%0d pushed, %0d refused)", pushes,
                    pushes_refused));
    $display("  longest refresh interval %0.3f us", real'(tb_refresh_check(longint'($time))) / 1.0e6);
    check(tb_timing_errors() == 0, $sformatf("SDRAM command timing (%0d errors)", tb_timing_errors()));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_tracestore failed");
    $finish;
  end

  initial begin
    #(40.0e9);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_tracestore time-out");
  end

endmodule
