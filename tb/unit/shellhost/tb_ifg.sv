`timescale 1ns / 1fs
// Transmit gap shrink against a far client whose clock is 100 ppm fast.
module tb_ifg;
  import shellhost_tb_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // CLOCKS
  localparam realtime CORE_PERIOD = 20.0;

  logic gtx_clk = 1'b0, clk = 1'b0;

  always #4                 gtx_clk = ~gtx_clk;
  always #(CORE_PERIOD / 2) clk     = ~clk;

  // DUT
  localparam int WATERMARK = 512;

  logic        arst_n = 1'b0;
  wire         rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  logic        cli_rst_n, cli_rx_valid, cli_rx_first, cli_rx_last;
  logic [31:0] cli_rx_data;
  logic [1:0]  cli_rx_keep;
  logic [10:0] cli_rx_len;
  logic        cli_tx_valid = 1'b0, cli_tx_ready, cli_tx_first = 1'b0, cli_tx_last = 1'b0;
  logic [31:0] cli_tx_data = '0;
  logic [1:0]  cli_tx_keep = '0;
  logic [47:0] mac_tally;

  mac_client_adapter #(.WATERMARK(WATERMARK)) dut (
    .rgmii_rxc    (gtx_clk),
    .rgmii_rx_ctl (1'b0),
    .rgmii_rxd    (4'h0),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .gtx_clk      (gtx_clk),
    .clk          (clk),
    .rx_arst_n    (arst_n),
    .tx_arst_n    (arst_n),
    .core_arst_n  (arst_n),
    .count_arst_n (arst_n),
    .cli_rst_n    (cli_rst_n),
    .cli_rx_valid (cli_rx_valid),
    .cli_rx_ready (1'b1),
    .cli_rx_data  (cli_rx_data),
    .cli_rx_first (cli_rx_first),
    .cli_rx_last  (cli_rx_last),
    .cli_rx_keep  (cli_rx_keep),
    .cli_rx_len   (cli_rx_len),
    .cli_tx_valid (cli_tx_valid),
    .cli_tx_ready (cli_tx_ready),
    .cli_tx_data  (cli_tx_data),
    .cli_tx_first (cli_tx_first),
    .cli_tx_last  (cli_tx_last),
    .cli_tx_keep  (cli_tx_keep),
    .mac_tally    (mac_tally)
  );

  // SOURCE
  // Frames are generated on the far client's clock, 100 ppm fast, into an
  // upstream buffer of UPSTREAM frames. A frame that finds it full is lost.
  localparam int    UPSTREAM = 3;
  localparam real   PPM      = 100.0;

  frame_t upstream[$];
  frame_t on_wire[$];
  int     lost = 0;

  task automatic core_send(input frame_t frame);
    int words;
    words = (frame.size() + 3) / 4;
    @(posedge clk);
    #1;
    for (int w = 0; w < words; w++) begin
      logic [31:0] word;
      word = '0;
      for (int i = 0; i < 4; i++)
        if (4*w + i < frame.size()) word[31-8*i -: 8] = frame[4*w + i];
      cli_tx_valid = 1'b1;
      cli_tx_data  = word;
      cli_tx_first = w == 0;
      cli_tx_last  = w == words - 1;
      cli_tx_keep  = 2'((frame.size() - 1) % 4);
      do @(negedge clk); while (!cli_tx_ready);
      @(posedge clk);
      #1;
    end
    cli_tx_valid = 1'b0;
  endtask

  int      committed = 0;
  realtime write_time = 0;

  initial forever begin
    frame_t frame;
    realtime start;
    wait (upstream.size() != 0);
    frame = upstream[0];
    start = $realtime;
    core_send(frame);
    write_time = $realtime - start;
    void'(upstream.pop_front());
    committed++;
  end

  // PIN MONITOR
  logic   txc_late = 1'b0;
  int     gap = 0, frames_seen = 0, short_gaps = 0, standard_gaps = 0, min_gap = 99;
  int     bad_frames = 0;
  int     backlog_max = 0;
  event   frame_end;
  frame_t line;
  bit     in_frame = 1'b0;
  logic [3:0] low_nibble;
  logic   en_rise;

  always @(rgmii_txc) txc_late <= #2 rgmii_txc;

  always @(posedge txc_late) begin
    en_rise    = rgmii_tx_ctl;
    low_nibble = rgmii_txd;
  end

  always @(negedge txc_late) begin
    if (en_rise) begin
      if (!in_frame) begin
        if (frames_seen > 0) begin
          if (gap < min_gap) min_gap = gap;
          if (gap == 11) short_gaps++;
          if (gap == 12) standard_gaps++;
        end
        in_frame = 1'b1;
        line.delete();
      end
      line.push_back({rgmii_txd, low_nibble});
    end else if (in_frame) begin
      frame_t body;
      in_frame = 1'b0;
      gap = 1;
      if (line.size() < 8 || on_wire.size() == 0) begin
        bad_frames++;
      end else begin
        for (int i = 0; i < 7; i++) if (line[i] != 8'h55) bad_frames++;
        if (line[7] != 8'hD5) bad_frames++;
        body = line[8:line.size()-1];
        if (body != on_wire[0]) bad_frames++;
        void'(on_wire.pop_front());
      end
      frames_seen++;
      if (committed - frames_seen > backlog_max) backlog_max = committed - frames_seen;
      -> frame_end;
    end else begin
      gap++;
    end
  end

  // RUN
  // A burst first queues one frame more than the backlog, the most whole
  // frames that fit under the watermark. The far client then sends at its
  // own steady rate, phased so that the word of each frame that takes
  // rd_level over the watermark is published DELTA after the gap decision
  // ahead of it. The FIFO publishes word n of a frame n core clocks after
  // its commit, so the backlog starts just under the watermark as the read
  // side sees it, and the fast clock pushes it over.
  localparam realtime DELTA = 50.0;

  task automatic run(input int length, input int frames, input int backlog, input string name);
    realtime period, due;
    int id, crossing_word;
    period        = real'(length + 20) * 8.0 * (1.0 - PPM * 1.0e-6);
    crossing_word = WATERMARK + 1 - backlog * ((length + 3) / 4);
    frames_seen = 0; short_gaps = 0; standard_gaps = 0; min_gap = 99; bad_frames = 0;
    lost = 0; committed = 0;

    // PREFILL
    id = 0;
    while (committed - frames_seen < backlog + 2) begin
      frame_t frame;
      frame = make_frame(length, id++);
      upstream.push_back(frame);
      on_wire.push_back(frame);
      wait (upstream.size() == 0);
    end
    @(frame_end);
    check(committed - frames_seen >= backlog + 1, $sformatf("%s backlog of %0d frames built", name, backlog));
    backlog_max = 0;
    due = $realtime + DELTA - crossing_word * CORE_PERIOD - write_time;

    // PACED SOURCE
    for (; id < frames; id++) begin
      frame_t frame;
      due += period;
      #(due - $realtime);
      frame = make_frame(length, id);
      if (upstream.size() >= UPSTREAM) begin
        lost++;
      end else begin
        upstream.push_back(frame);
        on_wire.push_back(frame);
      end
    end
    wait (on_wire.size() == 0);
    #2000;
    $display("%s: %0d frames, %0d short gaps, %0d standard gaps, min gap %0d, largest backlog %0d frames",
             name, frames_seen, short_gaps, standard_gaps, min_gap, backlog_max);
    check(lost == 0, $sformatf("%s no frame lost (%0d)", name, lost));
    check(bad_frames == 0, $sformatf("%s frames intact on the pins (%0d bad)", name, bad_frames));
    check(frames_seen == frames, $sformatf("%s every frame sent", name));
    check(min_gap >= 11, $sformatf("%s gap never below 11 bytes (%0d)", name, min_gap));
    check(short_gaps > 0, $sformatf("%s gap shrink used", name));
    check(standard_gaps > 0, $sformatf("%s standard gap used", name));
    check(backlog_max <= backlog + 2, $sformatf("%s keeps up, backlog at most %0d frames", name, backlog_max));
  endtask

  initial begin
    repeat (5) @(posedge clk);
    arst_n = 1'b1;
    wait (cli_rst_n);
    repeat (50) @(posedge clk);

    run(64, 3000, 32, "minimum frames");
    run(1518, 1000, 1, "maximum frames");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_ifg failed");
    $finish;
  end

  initial begin
    #400ms;
    $display("FAIL timeout, seen %0d on_wire %0d upstream %0d lost %0d bad %0d", frames_seen, on_wire.size(), upstream.size(), lost, bad_frames);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_ifg timeout");
  end

endmodule
