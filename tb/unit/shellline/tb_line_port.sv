// Line port loopback test: gearing, eye training, deskew, 100 ppm offset and clock pull.
`timescale 1ps/1ps

module tb_line_port;

  import psx_pkg::*;

  // SETTINGS
  localparam int CORE_HALF_PS   = 10001;        // 50 MHz less 100 ppm
  localparam int ECLK_HALF_PS   = 2000;         // 250 MHz
  localparam int JITTER_PS      = 300;          // each edge moves by up to this much
  localparam int CHECK_BLOCKS   = 12;
  localparam longint LOCK_LIMIT_PS     = 64'd2_500_000_000;   // first lock after reset
  localparam longint RECOVER_LIMIT_PS  = 64'd10_000_000_000;  // the specification's 10 ms
  localparam longint PULL_PS           = 64'd200_000_000;     // clock held off for 200 us

  int lane_skew_ps [5] = '{0, 1300, 2600, 3400, 4000};   // up to two bit times

  // PLANTED FAULTS
  bit plant_flip, plant_swap, plant_no_return, plant_tx_reset, plant_keep_clock, plant_stall;
  bit plant_leak, plant_offcentre;

  initial begin
    plant_flip       = $test$plusargs("plant_flip");
    plant_swap       = $test$plusargs("plant_swap");
    plant_no_return  = $test$plusargs("plant_no_return");
    plant_tx_reset   = $test$plusargs("plant_tx_reset");
    plant_keep_clock = $test$plusargs("plant_keep_clock");
    plant_stall      = $test$plusargs("plant_stall");
    plant_leak       = $test$plusargs("plant_leak");
    plant_offcentre  = $test$plusargs("plant_offcentre");
  end

  // CLOCKS AND RESET
  logic clk = 1'b0, eclk = 1'b0, rst_n = 1'b0, probe_rst_n = 1'b0;

  always #(CORE_HALF_PS) clk  = ~clk;
  always #(ECLK_HALF_PS) eclk = ~eclk;

  initial begin
    #100_000;
    probe_rst_n = 1'b1;
    rst_n       = 1'b1;
  end

  // DUT
  logic        tx_valid, tx_ready, tx_soft_rst;
  logic [79:0] tx_word;
  logic        rx_rst_n, rx_lock, rx_valid, rx_sob, rx_clock_ok, tx_underrun, rx_overflow;
  logic [79:0] rx_word;
  logic [4:0]  lanes_trained;
  wire         pad_tx_clk, pad_rx_clk;
  wire  [4:0]  pad_tx_d;
  logic [4:0]  pad_rx_d;

  line_port dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .shell_rst_n   (rst_n),
    .probe_rst_n   (probe_rst_n),
    .tx_soft_rst   (tx_soft_rst),
    .rx_soft_rst   (1'b0),
    .tx_eclk_in    (eclk),
    .tx_pll_lock   (rst_n),
    .pad_tx_clk    (pad_tx_clk),
    .pad_tx_d      (pad_tx_d),
    .pad_rx_clk    (pad_rx_clk),
    .pad_rx_d      (pad_rx_d),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_word       (tx_word),
    .rx_rst_n      (rx_rst_n),
    .rx_lock       (rx_lock),
    .rx_valid      (rx_valid),
    .rx_sob        (rx_sob),
    .rx_word       (rx_word),
    .rx_clock_ok   (rx_clock_ok),
    .lanes_trained (lanes_trained),
    .tx_underrun   (tx_underrun),
    .rx_overflow   (rx_overflow),
    .lane_taps     ()
  );

  // CHANNEL
  // Per-lane skew with random edge jitter, a clock pull that stops the
  // forwarded clock and the lanes, and the planted faults.
  logic pulled = 1'b0;
  logic [4:0] lane_out;

  for (genvar l = 0; l < 5; l++) begin : g_channel
    channel_delay u_delay (
      .skew_ps   (lane_skew_ps[l]),
      .jitter_ps (JITTER_PS),
      .in        (pad_tx_d[l]),
      .out       (lane_out[l])
    );
  end

  logic flip_now = 1'b0;

  always_comb begin
    pad_rx_d = pulled ? 5'h0 : lane_out;
    if (plant_swap) pad_rx_d = {pad_rx_d[4:2], pad_rx_d[0], pad_rx_d[1]};
    if (flip_now)   pad_rx_d[2] = ~pad_rx_d[2];
  end

  logic clock_out;

  channel_delay u_clock_delay (
    .skew_ps   (JITTER_PS),
    .jitter_ps (0),
    .in        (pad_tx_clk),
    .out       (clock_out)
  );
  assign pad_rx_clk = (pulled && !plant_keep_clock) ? 1'b0 : clock_out;

  // WORD SOURCE
  // Every block starts with the 160-bit FAW. Word 2 carries the block count,
  // and every other word is a hash of block count and index.
  function automatic logic [79:0] payload(input int unsigned block, input int unsigned index);
    logic [31:0] a, b, c;
    a = block * 32'h9E37_79B1 ^ index * 32'h85EB_CA77;
    b = (a ^ (a >> 15)) * 32'h2C1B_3C6D;
    c = (b ^ (b >> 12)) * 32'h297A_2D39;
    return {a[15:0], b, c};
  endfunction

  function automatic logic [79:0] faw_word(input int unsigned index);
    logic [79:0] word;
    for (int m = 0; m < 80; m++) begin
      int i = 80 * index + m;
      logic [31:0] pattern = FAW_LANE0 + FAW_STEP * (i % 5);
      word[79 - m] = pattern[31 - i / 5];
    end
    return word;
  endfunction

  function automatic logic [79:0] expected(input int unsigned block, input int unsigned index);
    logic [79:0] word;
    word = payload(block, index);
    if (index < 2)  return faw_word(index);
    if (index == 2) return {block, word[47:0]};
    return word;
  endfunction

  int unsigned tx_block = 0, tx_index = 0;

  logic stalled = 1'b0;

  assign tx_valid = !stalled;
  assign tx_word  = expected(tx_block, tx_index);

  always @(posedge clk)
    if (rst_n && tx_ready && tx_valid) begin
      if (tx_index == WORDS_PER_BLOCK - 1) begin
        tx_index <= 0;
        tx_block <= tx_block + 1;
      end else begin
        tx_index <= tx_index + 1;
      end
    end

  // RECEIVE CHECKER
  int unsigned rx_index = 0, rx_block = 0, good_blocks = 0, word_errors = 0, sob_errors = 0;
  int unsigned valid_in_reset = 0;
  bit rx_started = 1'b0, have_block = 1'b0;

  always @(posedge clk) begin
    if (!rx_rst_n && rx_valid) valid_in_reset++;
    if (!rx_lock || !rx_rst_n) begin
      rx_started <= 1'b0;
      have_block <= 1'b0;
    end else if (rx_valid) begin
      if (rx_sob) begin
        if (rx_started && rx_index != WORDS_PER_BLOCK) sob_errors++;
        rx_started <= 1'b1;
        rx_index   <= 1;
        if (rx_word != expected(0, 0)) word_errors++;
      end else if (rx_started) begin
        int unsigned block;
        block = (rx_index == 2) ? rx_word[79:48] : rx_block;
        if (rx_index == 2) begin
          if (have_block && block != rx_block + 1) word_errors++;
          rx_block   <= block;
          have_block <= 1'b1;
        end
        if (rx_index >= WORDS_PER_BLOCK) sob_errors++;
        else if (rx_word != expected(block, rx_index)) word_errors++;
        if (rx_index == WORDS_PER_BLOCK - 1 && have_block) good_blocks++;
        rx_index <= rx_index + 1;
      end
    end
  end

  // TRANSMIT ISOLATION
  int unsigned tx_resets_during_pull = 0;

  always @(negedge dut.tx_sclk_rst_n)
    if (pulled) tx_resets_during_pull++;

  logic tx_soft_pulse = 1'b0;

  always @(posedge clk)
    tx_soft_rst <= (plant_tx_reset && pulled) || tx_soft_pulse;

  // FIRST CYCLE AFTER RESET
  // Neither bridge may take or offer a word in the first cycle after its reset ends
  int unsigned early_transfers = 0, releases_seen = 0;
  logic rst_n_last = 1'b0, rx_rst_n_last = 1'b0, tx_ready_gate_last = 1'b0;

  always @(posedge clk) begin
    rst_n_last         <= rst_n;
    rx_rst_n_last      <= rx_rst_n;
    tx_ready_gate_last <= dut.u_tx.u_fifo.u_fifo.wr_reset_n;
    if (rx_rst_n && !rx_rst_n_last) begin
      releases_seen++;
      if (rx_valid) early_transfers++;
    end
    if (dut.u_tx.u_fifo.u_fifo.wr_reset_n && !tx_ready_gate_last) begin
      releases_seen++;
      if (tx_ready) early_transfers++;
    end
  end

  // SEQUENCE
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("ok   %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic wait_lock(input longint limit_ps, output longint took_ps);
    longint start;
    start = $time;
    while (!rx_lock && ($time - start) < limit_ps) @(posedge clk);
    took_ps = $time - start;
  endtask

  task automatic run_blocks(input int count);
    int unsigned start_good;
    start_good = good_blocks;
    while (good_blocks < start_good + count && rx_lock) @(posedge clk);
  endtask

  // The forwarded clock edges sit on the data edges, so a lane skewed by s
  // is sampled mid-bit with a delay of (1000 - s) mod 2000 ps, or one bit more
  function automatic bit eye_centred();
    int tap [5];
    tap = '{dut.u_rx.g_lane[0].u_lane.tap, dut.u_rx.g_lane[1].u_lane.tap,
            dut.u_rx.g_lane[2].u_lane.tap, dut.u_rx.g_lane[3].u_lane.tap,
            dut.u_rx.g_lane[4].u_lane.tap};
    for (int l = 0; l < 5; l++) begin
      int centre, error;
      centre = (((1000 - lane_skew_ps[l] - (plant_offcentre ? 700 : 0)) % 2000) + 2000) % 2000;
      error  = tap[l] * 25 - centre;
      if (error > 1000) error -= 2000;
      if (!(error >= -200 && error <= 200)) return 1'b0;
    end
    return 1'b1;
  endfunction

  longint lock_ps, recover_ps, detect_ps, pull_start;
  int unsigned errors_before, pull_tx_block;

  initial begin
    @(posedge rst_n);

    // TRAINING
    wait_lock(LOCK_LIMIT_PS, lock_ps);
    $display("first lock after %0d ns, lane taps %0d %0d %0d %0d %0d", lock_ps / 1000,
             dut.u_rx.g_lane[0].u_lane.tap, dut.u_rx.g_lane[1].u_lane.tap,
             dut.u_rx.g_lane[2].u_lane.tap, dut.u_rx.g_lane[3].u_lane.tap,
             dut.u_rx.g_lane[4].u_lane.tap);
    check(rx_lock, "eye training, bit alignment and deskew reach lock");
    check(lanes_trained == 5'h1F, "every lane trained");
    check(eye_centred(), "every lane samples within 200 ps of its eye centre");

    // LOOPBACK DATA
    if (plant_flip) begin
      run_blocks(2);
      #(64'd12_345_000);
      flip_now = 1'b1;
      #(ECLK_HALF_PS);
      flip_now = 1'b0;
    end
    if (plant_stall) begin
      stalled = 1'b1;
      #(64'd5_000_000);
      stalled = 1'b0;
    end
    run_blocks(CHECK_BLOCKS);
    check(good_blocks >= CHECK_BLOCKS && word_errors == 0 && sob_errors == 0,
          $sformatf("%0d blocks looped back, %0d word errors, %0d block-start errors",
                    good_blocks, word_errors, sob_errors));
    check(!tx_underrun, "transmit bridge never ran empty");

    // CLOCK PULL
    errors_before = word_errors;
    pull_start = $time;
    pulled = 1'b1;
    while (rx_rst_n && ($time - pull_start) < 64'd100_000_000) @(posedge clk);
    detect_ps = $time - pull_start;
    check(!rx_rst_n && !rx_lock, $sformatf("loss detected after %0d ns", detect_ps / 1000));
    pull_tx_block = tx_block;
    if (plant_leak) force dut.rx_valid = 1'b1;
    #(PULL_PS);
    if (plant_leak) release dut.rx_valid;
    check(tx_resets_during_pull == 0 && tx_block >= pull_tx_block + 9,
          $sformatf("transmit side untouched by the pull, %0d blocks sent", tx_block - pull_tx_block));
    if (!plant_no_return) pulled = 1'b0;
    wait_lock(RECOVER_LIMIT_PS, recover_ps);
    check(rx_lock && recover_ps < RECOVER_LIMIT_PS,
          $sformatf("relock %0d us after the clock returned", recover_ps / 1_000_000));
    run_blocks(CHECK_BLOCKS);
    check(word_errors == errors_before && sob_errors == 0,
          $sformatf("%0d more blocks after recovery without error", CHECK_BLOCKS));
    check(valid_in_reset == 0, "no word offered while the receive side was in reset");

    // TRANSMIT RESET ALONE IN MID-TRAFFIC
    // The far end loses its blocks, so the receiver must find them again
    tx_soft_pulse = 1'b1;
    #(64'd1_000_000);
    tx_soft_pulse = 1'b0;
    while (rx_lock && ($time - pull_start) < 64'd20_000_000_000) @(posedge clk);
    wait_lock(RECOVER_LIMIT_PS, recover_ps);
    errors_before = word_errors;
    run_blocks(CHECK_BLOCKS);
    check(rx_lock && word_errors == errors_before,
          $sformatf("transmit reset alone, relock after %0d us and clean blocks", recover_ps / 1_000_000));
    check(early_transfers == 0 && releases_seen >= 4,
          $sformatf("no transfer in the first cycle after %0d reset releases", releases_seen));
    check(!rx_overflow, "receive bridge never overflowed");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "line port test failed");
    $finish;
  end

  // Lane state trace on request
  initial
    if ($test$plusargs("trace"))
      forever begin
        #(64'd50_000_000);
        $display("%0d us: states %0d %0d %0d %0d %0d taps %0d %0d %0d %0d %0d deskew %0d lock %b",
                 $time / 1_000_000,
                 dut.u_rx.g_lane[0].u_lane.state, dut.u_rx.g_lane[1].u_lane.state,
                 dut.u_rx.g_lane[2].u_lane.state, dut.u_rx.g_lane[3].u_lane.state,
                 dut.u_rx.g_lane[4].u_lane.state,
                 dut.u_rx.g_lane[0].u_lane.tap, dut.u_rx.g_lane[1].u_lane.tap,
                 dut.u_rx.g_lane[2].u_lane.tap, dut.u_rx.g_lane[3].u_lane.tap,
                 dut.u_rx.g_lane[4].u_lane.tap, dut.u_rx.deskew, rx_lock);
      end

  // Watchdog so that a hung test fails
  initial begin
    #(64'd30_000_000_000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "line port test hung");
  end

endmodule

// Transport delay with random jitter per edge. Edges wait in a queue, because
// a delayed assignment in an always block would drop edges closer than the delay.
module channel_delay (
  input  int   skew_ps,
  input  int   jitter_ps,
  input  logic in,
  output logic out
);

  localparam int PENDING = 64;

  longint due [PENDING];
  logic   level [PENDING];
  int     head = 0, tail = 0;
  longint last_due = 0;
  event   pushed;

  initial out = 1'b0;

  always @(in) begin
    due[tail] = $time + skew_ps + $urandom_range(0, 2 * jitter_ps);
    if (due[tail] < last_due) due[tail] = last_due;
    last_due = due[tail];
    level[tail] = in;
    tail = (tail + 1) % PENDING;
    -> pushed;
  end

  initial forever begin
    if (head == tail) @(pushed);
    else if (due[head] > $time) #(due[head] - $time);
    else begin
      out <= level[head];
      head = (head + 1) % PENDING;
    end
  end

endmodule
