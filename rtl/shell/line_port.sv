// One line port with its clocks, resets and clock-loss recovery.
module line_port (
  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,          // core side of the bridges
  input  logic        shell_rst_n,    // clock control and line clock domains
  input  logic        probe_rst_n,
  input  logic        tx_soft_rst,
  input  logic        rx_soft_rst,

  // TRANSMIT CLOCK
  input  logic        tx_eclk_in,     // 250 MHz PLL output
  input  logic        tx_pll_lock,    // any domain

  // PINS
  output wire         pad_tx_clk,
  output wire [4:0]   pad_tx_d,
  input  wire         pad_rx_clk,
  input  wire [4:0]   pad_rx_d,

  // CORE INTERFACE
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [79:0] tx_word,
  output logic        rx_rst_n,
  output logic        rx_lock,
  output logic        rx_valid,
  output logic        rx_sob,
  output logic [79:0] rx_word,

  // STATUS, CORE DOMAIN
  output logic        rx_clock_ok,
  output logic [4:0]  lanes_trained,
  output logic        tx_underrun,
  output logic        rx_overflow,
  output logic [4:0][6:0] lane_taps   // receive domain, static once trained
);

  // TRANSMIT CLOCK START-UP
  logic tx_lock_seen, tx_eclk, tx_sclk, tx_ddr_rst, tx_clock_ready;

  clk_sync_bit u_lock_sync (
    .clk       (clk),
    .rst_n     (shell_rst_n),
    .level_in  (tx_pll_lock),
    .level_out (tx_lock_seen)
  );

  line_clk_sync u_tx_clock (
    .clk     (clk),
    .rst_n   (shell_rst_n),
    .enable  (tx_lock_seen),
    .eclk_in (tx_eclk_in),
    .eclk    (tx_eclk),
    .sclk    (tx_sclk),
    .ddr_rst (tx_ddr_rst),
    .ready   (tx_clock_ready)
  );

  // TRANSMIT
  logic tx_sclk_rst_n, tx_underrun_sclk;

  rst_sync u_tx_reset (
    .clk       (tx_sclk),
    .rst_in_n  (shell_rst_n & tx_clock_ready & ~tx_soft_rst),
    .rst_out_n (tx_sclk_rst_n)
  );

  line_tx u_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_word    (tx_word),
    .sclk       (tx_sclk),
    .eclk       (tx_eclk),
    .sclk_rst_n (tx_sclk_rst_n),
    .ddr_rst    (tx_ddr_rst),
    .underrun   (tx_underrun_sclk),
    .pad_clk    (pad_tx_clk),
    .pad_d      (pad_tx_d)
  );

  clk_sync_bit u_underrun_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .level_in  (tx_underrun_sclk),
    .level_out (tx_underrun)
  );

  // RECEIVE CLOCK AND LOSS DETECTION
  // The detector watches the divided forwarded clock. On loss only this
  // port's receive domain, its bridge and line_rx_rst_n are held in reset.
  // On return the edge clock and divider are restarted before the receive
  // domain leaves reset and the lanes retrain.
  logic rx_eclk, rx_sclk, rx_ddr_rst, rx_clock_ready;

  line_clk_sync u_rx_clock (
    .clk     (clk),
    .rst_n   (shell_rst_n),
    .enable  (rx_clock_ok),
    .eclk_in (pad_rx_clk),
    .eclk    (rx_eclk),
    .sclk    (rx_sclk),
    .ddr_rst (rx_ddr_rst),
    .ready   (rx_clock_ready)
  );

  // The start-up order stops the divided clock for 24 core cycles, so the
  // loss threshold is set well above that.
  clk_monitor #(
    .LOSS_CYCLES (128),
    .GOOD_EDGES  (1024)
  ) u_rx_monitor (
    .watched_clk (rx_sclk),
    .probe_rst_n (probe_rst_n),
    .clk         (clk),
    .rst_n       (shell_rst_n),
    .clock_ok    (rx_clock_ok)
  );

  // RECEIVE
  logic rx_hold_n, rx_sclk_rst_n, rx_overflow_sclk;

  assign rx_hold_n = shell_rst_n & rx_clock_ready & ~rx_soft_rst;

  rst_sync u_rx_reset (
    .clk       (rx_sclk),
    .rst_in_n  (rx_hold_n),
    .rst_out_n (rx_sclk_rst_n)
  );

  rst_sync u_rx_core_reset (
    .clk       (clk),
    .rst_in_n  (rx_hold_n & rst_n),
    .rst_out_n (rx_rst_n)
  );

  line_rx u_rx (
    .sclk          (rx_sclk),
    .eclk          (rx_eclk),
    .sclk_rst_n    (rx_sclk_rst_n),
    .ddr_rst       (rx_ddr_rst),
    .pad_d         (pad_rx_d),
    .clk           (clk),
    .rst_n         (rx_rst_n),
    .rx_valid      (rx_valid),
    .rx_sob        (rx_sob),
    .rx_word       (rx_word),
    .rx_lock       (rx_lock),
    .lanes_trained (lanes_trained),
    .lane_taps     (lane_taps),
    .overflow      (rx_overflow_sclk)
  );

  clk_sync_bit u_overflow_sync (
    .clk       (clk),
    .rst_n     (rx_rst_n),
    .level_in  (rx_overflow_sclk),
    .level_out (rx_overflow)
  );

endmodule
