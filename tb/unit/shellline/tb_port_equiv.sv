// Line port against the reference port, cycle by cycle, through loopback, errors, pulls and resets.
`timescale 1ps/1ps

module tb_port_equiv;

  import psx_pkg::*;

  // SETTINGS
  localparam int CORE_HALF_PS = 10001;        // 50 MHz less 100 ppm
  localparam int ECLK_HALF_PS = 2000;         // 250 MHz
  localparam int JITTER_PS    = 300;

  int lane_skew_ps [5] = '{3400, 0, 4000, 1300, 2600};

  bit plant_diverge;

  initial plant_diverge = $test$plusargs("plant_diverge");

  // CLOCKS AND RESET
  logic clk = 1'b0, eclk = 1'b0, rst_n = 1'b0;

  always #(CORE_HALF_PS) clk  = ~clk;
  always #(ECLK_HALF_PS) eclk = ~eclk;

  initial #100_000 rst_n = 1'b1;

  // PORTS
  // Both ports take the same inputs. The receive pins carry the reference
  // port's own transmit pins through the channel.
  logic        tx_valid, tx_soft_rst = 1'b0, rx_soft_rst = 1'b0;
  logic [79:0] tx_word;
  wire         pad_rx_clk;
  logic [4:0]  pad_rx_d, pad_rx_d_new;

  wire             new_pad_clk, ref_pad_clk;
  wire  [4:0]      new_pad_d, ref_pad_d;
  logic            new_tx_ready, new_rx_rst_n, new_rx_lock, new_rx_valid, new_rx_sob;
  logic            ref_tx_ready, ref_rx_rst_n, ref_rx_lock, ref_rx_valid, ref_rx_sob;
  logic            new_clock_ok, new_underrun, new_overflow, ref_clock_ok, ref_underrun, ref_overflow;
  logic [79:0]     new_rx_word, ref_rx_word;
  logic [4:0]      new_trained, ref_trained;
  logic [4:0][6:0] new_taps, ref_taps;

  line_port u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .shell_rst_n   (rst_n),
    .probe_rst_n   (rst_n),
    .tx_soft_rst   (tx_soft_rst),
    .rx_soft_rst   (rx_soft_rst),
    .tx_eclk_in    (eclk),
    .tx_pll_lock   (rst_n),
    .pad_tx_clk    (new_pad_clk),
    .pad_tx_d      (new_pad_d),
    .pad_rx_clk    (pad_rx_clk),
    .pad_rx_d      (pad_rx_d_new),
    .tx_valid      (tx_valid),
    .tx_ready      (new_tx_ready),
    .tx_word       (tx_word),
    .rx_rst_n      (new_rx_rst_n),
    .rx_lock       (new_rx_lock),
    .rx_valid      (new_rx_valid),
    .rx_sob        (new_rx_sob),
    .rx_word       (new_rx_word),
    .rx_clock_ok   (new_clock_ok),
    .lanes_trained (new_trained),
    .tx_underrun   (new_underrun),
    .rx_overflow   (new_overflow),
    .lane_taps     (new_taps)
  );

  line_port_ref u_ref (
    .clk           (clk),
    .rst_n         (rst_n),
    .shell_rst_n   (rst_n),
    .probe_rst_n   (rst_n),
    .tx_soft_rst   (tx_soft_rst),
    .rx_soft_rst   (rx_soft_rst),
    .tx_eclk_in    (eclk),
    .tx_pll_lock   (rst_n),
    .pad_tx_clk    (ref_pad_clk),
    .pad_tx_d      (ref_pad_d),
    .pad_rx_clk    (pad_rx_clk),
    .pad_rx_d      (pad_rx_d),
    .tx_valid      (tx_valid),
    .tx_ready      (ref_tx_ready),
    .tx_word       (tx_word),
    .rx_rst_n      (ref_rx_rst_n),
    .rx_lock       (ref_rx_lock),
    .rx_valid      (ref_rx_valid),
    .rx_sob        (ref_rx_sob),
    .rx_word       (ref_rx_word),
    .rx_clock_ok   (ref_clock_ok),
    .lanes_trained (ref_trained),
    .tx_underrun   (ref_underrun),
    .rx_overflow   (ref_overflow),
    .lane_taps     (ref_taps)
  );

  // CHANNEL
  logic       pulled = 1'b0, noisy = 1'b0, flip_now = 1'b0, plant_now = 1'b0;
  logic [4:0] lane_out;
  logic       clock_out;

  for (genvar l = 0; l < 5; l++) begin : g_channel
    channel_delay u_delay (
      .skew_ps   (lane_skew_ps[l]),
      .jitter_ps (JITTER_PS),
      .in        (ref_pad_d[l]),
      .out       (lane_out[l])
    );
  end

  channel_delay u_clock_delay (
    .skew_ps   (JITTER_PS),
    .jitter_ps (0),
    .in        (ref_pad_clk),
    .out       (clock_out)
  );

  // A noisy lane 3 takes a random level on every core edge
  logic noise = 1'b0;

  always @(posedge clk) noise <= $urandom_range(0, 1);

  always_comb begin
    pad_rx_d = pulled ? 5'h0 : lane_out;
    if (noisy)    pad_rx_d[3] = noise;
    if (flip_now) pad_rx_d[2] = ~pad_rx_d[2];
    pad_rx_d_new = pad_rx_d;
    if (plant_now) pad_rx_d_new[1] = ~pad_rx_d_new[1];
  end

  assign pad_rx_clk = pulled ? 1'b0 : clock_out;

  // WORD SOURCE
  // Blocks start with the FAW words and carry random payload. The source
  // stalls now and then, long enough to run the transmit bridge empty.
  function automatic logic [79:0] faw_word(input int unsigned index);
    logic [79:0] word;
    for (int m = 0; m < 80; m++) begin
      int i = 80 * index + m;
      logic [31:0] pattern = FAW_LANE0 + FAW_STEP * (i % 5);
      word[79 - m] = pattern[31 - i / 5];
    end
    return word;
  endfunction

  int unsigned tx_index = 0;
  logic stalled = 1'b0;

  assign tx_valid = !stalled;

  always @(posedge clk) begin
    if (rst_n && ref_tx_ready && tx_valid) begin
      tx_index <= (tx_index == WORDS_PER_BLOCK - 1) ? 0 : tx_index + 1;
      tx_word  <= (tx_index + 1 == WORDS_PER_BLOCK) ? faw_word(0) :
                  (tx_index + 1 < 2) ? faw_word(tx_index + 1) :
                  {$urandom, $urandom, 16'($urandom)};
    end
    if (!rst_n) tx_word <= faw_word(0);
    if ($urandom_range(0, 40_000) == 0)         stalled <= 1'b1;
    else if (stalled && $urandom_range(0, 200) == 0) stalled <= 1'b0;
  end

  // COMPARE
  int core_checks = 0, tap_checks = 0, pin_checks = 0, mismatches = 0;

  task automatic differ(input string what);
    if (mismatches < 5) $display("FAIL %s differs at %0d ns", what, $time / 1000);
    mismatches++;
  endtask

  always @(negedge clk) begin
    core_checks++;
    if ({new_tx_ready, new_rx_rst_n, new_rx_lock, new_rx_valid, new_clock_ok, new_trained,
         new_underrun, new_overflow} !==
        {ref_tx_ready, ref_rx_rst_n, ref_rx_lock, ref_rx_valid, ref_clock_ok, ref_trained,
         ref_underrun, ref_overflow})
      differ("core status");
    if (ref_rx_valid && {new_rx_sob, new_rx_word} !== {ref_rx_sob, ref_rx_word})
      differ("received word");
  end

  always @(negedge u_ref.rx_sclk) begin
    tap_checks++;
    if (new_taps !== ref_taps) differ("lane taps");
  end

  always @(eclk) begin
    #(ECLK_HALF_PS / 2);
    pin_checks++;
    if ({new_pad_clk, new_pad_d} !== {ref_pad_clk, ref_pad_d}) differ("transmit pins");
  end

  // EVENTS
  int locks = 0, words = 0;

  always @(posedge ref_rx_lock) locks++;
  always @(posedge clk) if (ref_rx_valid) words++;

  task automatic wait_lock(input string what);
    longint start;
    start = $time;
    while (!ref_rx_lock && ($time - start) < 64'd4_000_000_000) @(posedge clk);
    $display("%-40s lock after %0d us", what, ($time - start) / 1_000_000);
  endtask

  // SEQUENCE
  initial begin
    @(posedge rst_n);
    wait_lock("first training");
    #(64'd400_000_000);

    // Single error, then a lane that loses its FAW and retrains
    flip_now = 1'b1;
    #(ECLK_HALF_PS);
    flip_now = 1'b0;
    #(64'd100_000_000);
    noisy = 1'b1;
    #(64'd150_000_000);
    noisy = 1'b0;
    wait_lock("noisy lane");
    #(64'd200_000_000);

    // Clock pull, then one that ends before detection
    pulled = 1'b1;
    #(64'd200_000_000);
    pulled = 1'b0;
    wait_lock("clock pull");
    pulled = 1'b1;
    #(64'd1_000_000);
    pulled = 1'b0;
    #(64'd200_000_000);

    // Soft resets of each side
    @(posedge clk) rx_soft_rst <= 1'b1;
    #(64'd1_000_000);
    @(posedge clk) rx_soft_rst <= 1'b0;
    wait_lock("receive soft reset");
    @(posedge clk) tx_soft_rst <= 1'b1;
    #(64'd1_000_000);
    @(posedge clk) tx_soft_rst <= 1'b0;
    #(64'd100_000_000);
    wait_lock("transmit soft reset");

    // Pull in the middle of training
    @(posedge clk) rx_soft_rst <= 1'b1;
    @(posedge clk) rx_soft_rst <= 1'b0;
    #(64'd600_000_000);
    pulled = 1'b1;
    #(64'd50_000_000);
    pulled = 1'b0;
    wait_lock("pull during training");

    if (plant_diverge) begin
      plant_now = 1'b1;
      #(ECLK_HALF_PS);
      plant_now = 1'b0;
    end
    #(64'd300_000_000);

    $display("%0d core cycles, %0d receive cycles and %0d pin samples compared, %0d locks, %0d words",
             core_checks, tap_checks, pin_checks, locks, words);
    if (locks < 6)      $display("FAIL only %0d locks", locks);
    if (!ref_underrun)  $display("FAIL the transmit bridge never ran empty");
    if (mismatches != 0 || locks < 6 || !ref_underrun) $fatal(1, "port equivalence failed");
    $display("ok   line port equal to the reference");
    $finish;
  end

endmodule
