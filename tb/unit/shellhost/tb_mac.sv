`timescale 1ns / 1fs
// Loopback, drop rules and resets of one RGMII MAC and client adapter.
module tb_mac;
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
  logic gtx_clk = 1'b0, clk = 1'b0, phy_clk = 1'b0;

  always #4      gtx_clk = ~gtx_clk;
  always #10     clk     = ~clk;
  always #3.9996 phy_clk = ~phy_clk;       // far PHY 100 ppm fast

  // PINS
  logic       loopback = 1'b1;
  logic       phy_ctl = 1'b0;
  logic [3:0] phy_d = '0;
  logic       txc_late = 1'b0, phy_rxc = 1'b0;
  wire        rgmii_txc, rgmii_tx_ctl;
  wire  [3:0] rgmii_txd;
  wire        rgmii_rxc, rgmii_rx_ctl;
  wire  [3:0] rgmii_rxd;

  // Both receive clocks come 2 ns after their data, as from an RGMII-ID PHY
  always @(rgmii_txc) txc_late <= #2 rgmii_txc;
  always @(phy_clk)   phy_rxc  <= #2 phy_clk;

  assign rgmii_rxc    = loopback ? txc_late     : phy_rxc;
  assign rgmii_rx_ctl = loopback ? rgmii_tx_ctl : phy_ctl;
  assign rgmii_rxd    = loopback ? rgmii_txd    : phy_d;

  // DUT
  logic        rx_arst_n = 1'b0, tx_arst_n = 1'b0, core_arst_n = 1'b0, count_arst_n = 1'b0;
  logic        cli_rst_n, cli_rx_valid, cli_rx_ready, cli_rx_first, cli_rx_last;
  logic [31:0] cli_rx_data;
  logic [1:0]  cli_rx_keep;
  logic [10:0] cli_rx_len;
  logic        cli_tx_valid = 1'b0, cli_tx_ready, cli_tx_first = 1'b0, cli_tx_last = 1'b0;
  logic [31:0] cli_tx_data = '0;
  logic [1:0]  cli_tx_keep = '0;
  logic [47:0] mac_tally;

  mac_client_adapter dut (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .gtx_clk      (gtx_clk),
    .clk          (clk),
    .rx_arst_n    (rx_arst_n),
    .tx_arst_n    (tx_arst_n),
    .core_arst_n  (core_arst_n),
    .count_arst_n (count_arst_n),
    .cli_rst_n    (cli_rst_n),
    .cli_rx_valid (cli_rx_valid),
    .cli_rx_ready (cli_rx_ready),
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

  // Event counts built from the wrapping tallies, as the shell registers do
  int         counts [8];
  logic [5:0] tally_last [8];

  always @(negedge clk)
    for (int e = 0; e < 8; e++) begin
      logic [5:0] delta;
      delta = mac_tally[6*e +: 6] - tally_last[e];
      counts[e] += int'(delta);
      tally_last[e] = mac_tally[6*e +: 6];
    end

  function automatic int counter(input int index);
    return counts[index];
  endfunction

  localparam int RX_GOOD = 0, RX_FCS = 1, RX_RUNT = 2, RX_LONG = 3, RX_OVERFLOW = 4;
  localparam int TX_SENT = 5, TX_SHORT_GAP = 6, TX_ABORT = 7;

  // RECEIVE MONITOR
  frame_t received[$];
  frame_t partial;
  int     expect_words, word_count, frame_len;
  int     last_id = -1;
  int     format_errors = 0;
  int     rx_stall_percent = 30;
  bit     rx_hold = 1'b0;
  bit     rst_seen = 1'b0;

  // Inputs change 1 ns after the edge and outputs are sampled at the falling
  // edge, to keep the testbench free of races with the DUT
  always @(posedge clk) #1 cli_rx_ready = !rx_hold && ($urandom_range(99) >= rx_stall_percent);

  always @(negedge clk) begin
    if (!cli_rst_n) begin
      rst_seen = 1'b1;
      partial.delete();
      word_count = 0;
    end else if (cli_rx_valid && cli_rx_ready) begin
      if (word_count == 0) begin
        if (!cli_rx_first) format_errors++;
        frame_len    = int'(cli_rx_len);
        expect_words = (frame_len + 3) / 4;
      end else if (cli_rx_first) begin
        format_errors++;
      end
      word_count++;
      for (int i = 0; i < 4; i++)
        if (partial.size() < frame_len) partial.push_back(cli_rx_data[31-8*i -: 8]);
      if (cli_rx_last != (word_count == expect_words)) format_errors++;
      if (cli_rx_last) begin
        if (int'(cli_rx_keep) != (frame_len - 1) % 4) format_errors++;
        received.push_back(partial);
        partial.delete();
        word_count = 0;
      end
    end
  end

  // TRANSMIT DRIVER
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
    cli_tx_first = 1'b0;
    cli_tx_last  = 1'b0;
  endtask

  // PHY DRIVER
  task automatic phy_send(input frame_t frame, input int error_at = -1, input int preamble = 7);
    frame_t line;
    repeat (preamble) line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (frame[i]) line.push_back(frame[i]);
    foreach (line[i]) begin
      @(posedge phy_clk);
      phy_ctl <= 1'b1;
      phy_d   <= line[i][3:0];
      @(negedge phy_clk);
      phy_ctl <= 1'b1 ^ (error_at >= 0 && i == error_at + preamble + 1);
      phy_d   <= line[i][7:4];
    end
    @(posedge phy_clk);
    phy_ctl <= 1'b0;
    phy_d   <= '0;
    repeat (12) @(posedge phy_clk);
  endtask

  // RESULT CHECKS
  // Every delivered frame is intact and newer than the one before it, so a
  // replayed or reordered frame fails at once.
  task automatic drain_and_check(input int wanted[$], input string phase);
    int ids[$];
    repeat (4000) @(posedge clk);
    foreach (received[i]) begin
      int id;
      id = frame_id(received[i]);
      check(frame_intact(received[i]), $sformatf("%s frame %0d intact", phase, id));
      check(id > last_id, $sformatf("%s frame %0d after %0d, no replay", phase, id, last_id));
      last_id = id;
      ids.push_back(id);
    end
    received.delete();
    foreach (wanted[i]) begin
      int found[$];
      found = ids.find_first_index(x) with (x == wanted[i]);
      check(found.size() == 1, $sformatf("%s frame %0d delivered", phase, wanted[i]));
    end
    check(format_errors == 0, $sformatf("%s first, last, keep and len consistent", phase));
  endtask

  int next_id = 1;
  int wanted[$];

  task automatic loopback_burst(input int count, input int lengths[$]);
    for (int i = 0; i < count; i++) begin
      int len;
      len = (i < lengths.size()) ? lengths[i] : int'($urandom_range(1522, 64));
      wanted.push_back(next_id);
      core_send(make_frame(len, next_id++));
    end
  endtask

  // SEQUENCE
  initial begin
    int base[8];

    // Reset release with a transfer offered in the first cycle
    cli_tx_valid = 1'b1;
    cli_tx_first = 1'b1;
    repeat (5) @(posedge clk);
    rx_arst_n = 1'b1;
    tx_arst_n = 1'b1;
    count_arst_n = 1'b1;
    @(posedge clk);
    #1 core_arst_n = 1'b1;
    @(negedge clk);
    check(!cli_tx_ready, "no word taken in the first cycle after reset");
    cli_tx_valid = 1'b0;
    cli_tx_first = 1'b0;
    wait (cli_rst_n);
    repeat (20) @(posedge clk);

    // LOOPBACK
    loopback_burst(40, '{64, 65, 66, 67, 1522, 1521, 1520, 1519});
    drain_and_check(wanted, "loopback");
    check(counter(RX_GOOD) == 40, $sformatf("loopback good count %0d", counter(RX_GOOD)));
    check(counter(TX_SENT) == 40, $sformatf("loopback sent count %0d", counter(TX_SENT)));
    check(counter(RX_FCS) == 0 && counter(RX_RUNT) == 0 && counter(RX_LONG) == 0, "loopback no error counts");
    wanted.delete();

    // DROP RULES FROM A FAST PHY
    rx_arst_n = 1'b0;
    loopback  = 1'b0;
    #100 rx_arst_n = 1'b1;
    repeat (50) @(posedge clk);
    for (int i = 0; i < 8; i++) base[i] = counter(i);

    wanted.push_back(next_id); phy_send(make_frame(100, next_id++));
    phy_send(make_frame(200, next_id++, 1'b1));                      // bad FCS
    phy_send(make_frame(63, next_id++));                             // runt
    wanted.push_back(next_id); phy_send(make_frame(64, next_id++));
    phy_send(make_frame(1523, next_id++));                           // oversize
    wanted.push_back(next_id); phy_send(make_frame(1522, next_id++));
    phy_send(make_frame(300, next_id++), 50);                        // RX_ER
    wanted.push_back(next_id); phy_send(make_frame(90, next_id++), -1, 1);
    phy_send(make_frame(1600, next_id++));                           // oversize
    wanted.push_back(next_id); phy_send(make_frame(65, next_id++));
    drain_and_check(wanted, "drop");
    check(counter(RX_GOOD) - base[RX_GOOD] == 5, "drop good count");
    check(counter(RX_FCS)  - base[RX_FCS]  == 2, "drop FCS and RX_ER count");
    check(counter(RX_RUNT) - base[RX_RUNT] == 1, "drop runt count");
    check(counter(RX_LONG) - base[RX_LONG] == 2, "drop oversize count");
    wanted.delete();

    // RECEIVE RESET UNDER A FRAME READ BY THE CORE
    // Frames wait in the receive FIFO while the core holds ready low in the
    // middle of one, then the receive domain is reset.
    rx_hold = 1'b1;
    for (int i = 0; i < 3; i++) phy_send(make_frame(400, next_id++));
    rx_hold = 1'b0;
    wait (cli_rx_valid && cli_rx_ready);
    @(posedge clk);
    #1 rx_hold = 1'b1;
    repeat (3) @(posedge clk);
    rst_seen = 1'b0;
    rx_arst_n = 1'b0;
    #200;
    // Access in the first cycle after the reset ends
    fork
      begin
        @(posedge phy_clk);
        rx_arst_n = 1'b1;
      end
      phy_send(make_frame(200, next_id++));
    join
    rx_hold = 1'b0;
    check(rst_seen, "cli_rst_n low during the receive reset");
    for (int i = 0; i < 3; i++) begin
      wanted.push_back(next_id);
      phy_send(make_frame(int'($urandom_range(1522, 64)), next_id++));
    end
    drain_and_check(wanted, "receive reset");
    wanted.delete();

    // RECEIVE RESET IN THE MIDDLE OF A FRAME ON THE WIRE
    fork
      phy_send(make_frame(1500, next_id++));
      begin
        #3000 rx_arst_n = 1'b0;
        #300  rx_arst_n = 1'b1;
      end
    join
    for (int i = 0; i < 3; i++) begin
      wanted.push_back(next_id);
      phy_send(make_frame(int'($urandom_range(1522, 64)), next_id++));
    end
    drain_and_check(wanted, "receive reset on the wire");
    wanted.delete();

    // CORE RESET UNDER TRAFFIC
    // Only a frame cut by the reset may arrive damaged, and the MAC marks
    // it with TX_ER. It is dropped as an error, or as an overflow while the
    // receive bridge is still in the same reset.
    rx_arst_n = 1'b0;
    loopback  = 1'b1;
    #100 rx_arst_n = 1'b1;
    repeat (50) @(posedge clk);
    for (int i = 0; i < 8; i++) base[i] = counter(i);
    fork
      for (int i = 0; i < 12; i++) core_send(make_frame(int'($urandom_range(1522, 64)), next_id++));
      begin
        #20000;
        @(posedge clk);
        #1 core_arst_n = 1'b0;
        repeat (5) @(posedge clk);
        #1 core_arst_n = 1'b1;
        // The driver offers its next word in the first cycle after the reset
        @(negedge clk);
        check(!cli_tx_ready, "core reset, no word taken in the first cycle after");
      end
    join
    loopback_burst(6, '{});
    drain_and_check(wanted, "core reset");
    check(counter(RX_FCS) + counter(RX_OVERFLOW) - base[RX_FCS] - base[RX_OVERFLOW]
          == counter(TX_ABORT) - base[TX_ABORT]
          && counter(RX_RUNT) == base[RX_RUNT] && counter(RX_LONG) == base[RX_LONG],
          $sformatf("core reset, receive drops %0d only from aborts %0d",
                    counter(RX_FCS) + counter(RX_OVERFLOW) - base[RX_FCS] - base[RX_OVERFLOW],
                    counter(TX_ABORT) - base[TX_ABORT]));
    wanted.delete();

    // TRANSMIT RESET UNDER TRAFFIC
    fork
      for (int i = 0; i < 12; i++) core_send(make_frame(int'($urandom_range(1522, 64)), next_id++));
      begin
        #25000;
        @(posedge gtx_clk);
        #1 tx_arst_n = 1'b0;
        repeat (5) @(posedge gtx_clk);
        #1 tx_arst_n = 1'b1;
      end
    join
    loopback_burst(6, '{});
    drain_and_check(wanted, "transmit reset");
    wanted.delete();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_mac failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_mac timeout");
  end

endmodule
