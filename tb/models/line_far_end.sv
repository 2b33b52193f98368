`timescale 1ps / 1ps
// Far end of one line port with five 500 Mb/s lanes and a forwarded 250 MHz clock each way.
module line_far_end #(
  parameter int PORT = 0
) (
  // toward the FPGA
  output logic       rx_clk,
  output logic [4:0] rx_d,
  // from the FPGA
  input  logic       tx_clk,
  input  logic [4:0] tx_d
);

  import "DPI-C" function int  tb_far_tx_word(input int port, output bit [79:0] word);
  import "DPI-C" function int  tb_far_clock_on(input int port, input longint now_ps);
  import "DPI-C" function real tb_far_ppm(input int port);
  import "DPI-C" function int  tb_far_skew_ps(input int port, input int lane);
  import "DPI-C" function int  tb_far_jitter_ps(input int port);
  import "DPI-C" function void tb_far_rx_bit(input int port, input int lane, input int value,
                                             input longint now_ps);
  import "DPI-C" function void tb_far_rx_column(input int port, input int lanes, input longint now_ps);
  import "DPI-C" function void tb_far_rx_restart(input int port);

  localparam int LANES = 5;

  // TRANSMIT TOWARD THE FPGA
  // Data changes at the bit boundary and the clock at the bit centre, so
  // the forwarded clock is centre-aligned before any lane skew.
  logic [LANES-1:0] lane_raw;
  logic             clock_raw;
  real              next_change;
  real              unit_interval;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tx_lane
    tb_delay skew (.in(lane_raw[lane]), .out(rx_d[lane]));
    initial begin
      #1;
      skew.set_delay(tb_far_skew_ps(PORT, lane), tb_far_jitter_ps(PORT), 32'(PORT * 8 + lane + 11));
    end
  end
  tb_delay clock_path (.in(clock_raw), .out(rx_clk));

  task automatic wait_until(input real when);
    longint wait_ps;
    wait_ps = longint'(when - $realtime + 0.5);
    if (wait_ps > 0) #(wait_ps);
  endtask

  initial begin
    bit [79:0] word;
    bit        clock_on;
    lane_raw  = '0;
    clock_raw = 1'b0;
    #1;
    clock_path.set_delay(0, 0, 1);
    next_change = 3000.0 + 700.0 * PORT;
    forever begin
      void'(tb_far_tx_word(PORT, word));
      clock_on = tb_far_clock_on(PORT, longint'($time)) != 0;
      unit_interval = 2000.0 / (1.0 + tb_far_ppm(PORT) * 1.0e-6);
      for (int column = 0; column < 16; column++) begin
        wait_until(next_change);
        for (int lane = 0; lane < LANES; lane++)
          lane_raw[lane] = clock_on ? word[79 - (5 * column + lane)] : 1'b0;
        wait_until(next_change + unit_interval / 2.0);
        clock_raw = clock_on ? ~clock_raw : 1'b0;
        next_change = next_change + unit_interval;
      end
    end
  end

  // RECEIVE FROM THE FPGA
  // Each lane finds where its own transitions fall against the forwarded
  // clock and takes its bits half a bit later, which tolerates any lane
  // skew and either clock alignment.
  localparam int BINS = 8;
  localparam int TRAIN_EDGES = 256;

  real    last_clock_edge = 0.0;
  real    clock_ui = 2000.0;
  bit     clock_seen = 1'b0;
  event   restart_rx;

  // Lanes whose sample points agree are all taken at lane 0's point, which
  // saves four sample clocks and four calls per bit.
  int     lane_delay [LANES];
  bit [LANES-1:0] lane_trained = '0;
  bit     common = 1'b0;

  always @(lane_trained) begin
    int low;
    int high;
    low = lane_delay[0];
    high = lane_delay[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_delay[lane] < low) low = lane_delay[lane];
      if (lane_delay[lane] > high) high = lane_delay[lane];
    end
    common = &lane_trained && high - low <= 300;
  end

  always @(tx_clk) begin
    if ($realtime - last_clock_edge > 10000.0 && clock_seen) begin
      tb_far_rx_restart(PORT);
      -> restart_rx;
    end
    if (clock_seen && $realtime - last_clock_edge < 3000.0)
      clock_ui = $realtime - last_clock_edge;
    last_clock_edge = $realtime;
    clock_seen = 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_lane
    int  phase_count [BINS];
    int  transitions = 0;
    bit  trained = 1'b0;
    logic sample_clk;

    tb_delay sample_delay (.in(tx_clk), .out(sample_clk));

    always @(restart_rx) begin
      trained = 1'b0;
      lane_trained[lane] = 1'b0;
      transitions = 0;
      for (int b = 0; b < BINS; b++) phase_count[b] = 0;
    end

    always @(tx_d[lane]) if (!trained && clock_seen) begin
      real phase;
      int  bin;
      phase = $realtime - last_clock_edge;
      bin = int'($floor(phase * BINS / clock_ui)) % BINS;
      if (bin < 0) bin = 0;
      phase_count[bin]++;
      transitions++;
      if (transitions >= TRAIN_EDGES) begin
        int best;
        int best_score;
        int score;
        best = 0;
        best_score = -1;
        for (int b = 0; b < BINS; b++) begin
          score = phase_count[(b + BINS - 1) % BINS] + 2 * phase_count[b] + phase_count[(b + 1) % BINS];
          if (score > best_score) begin
            best_score = score;
            best = b;
          end
        end
        lane_delay[lane] = int'(((best + 0.5) / BINS + 0.5) * clock_ui) % int'(clock_ui);
        sample_delay.set_delay(lane_delay[lane], 0, 1);
        trained = 1'b1;
        lane_trained[lane] = 1'b1;
      end
    end

    always @(sample_clk)
      if (common) begin
        if (lane == 0) tb_far_rx_column(PORT, int'(tx_d), longint'($time));
      end else if (trained)
        tb_far_rx_bit(PORT, lane, int'(tx_d[lane]), longint'($time));
  end

endmodule
