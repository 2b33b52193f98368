// Per-domain resets of the shell clocks outside the line ports.
module rst_ctrl
  import rst_ctrl_pkg::*;
#(
  parameter int CLIENTS = 8
) (
  input  logic                 board_rst_n,
  input  logic                 lock_w,
  input  logic [SOFT_BITS-1:0] soft_rst,        // core domain

  input  logic                 clk_core,
  input  logic                 clk_gtx,
  input  logic [CLIENTS-1:0]   rgmii_rxc,
  input  logic                 usb_clk,

  output logic                 probe_rst_n,
  output logic                 rst_shell_n,     // core domain, not cleared by soft resets
  output logic                 rst_core_n,
  output logic                 rst_gtx_n,
  output logic [CLIENTS-1:0]   rst_rgmii_rx_n,
  output logic                 rst_usb_n,
  output logic [CLIENTS-1:0]   rgmii_clock_ok,  // core domain
  output logic                 usb_clock_ok     // core domain
);

  // SOURCES
  // The PLL lock gates every PLL clock, so the core reset also holds while
  // the core clock itself is not yet valid.
  logic base_n;
  assign base_n = board_rst_n & lock_w;

  rst_sync u_probe (
    .clk       (clk_core),
    .rst_in_n  (board_rst_n),
    .rst_out_n (probe_rst_n)
  );

  // CORE AND GTX
  // The core soft reset follows the shell reset, so the clock monitors and
  // the host bridge keep running through it.
  logic rst_core_pre_n;

  rst_sync u_core_pre (
    .clk       (clk_core),
    .rst_in_n  (base_n),
    .rst_out_n (rst_core_pre_n)
  );

  rst_sync u_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_pre_n & ~soft_rst[SOFT_CORE]),
    .rst_out_n (rst_core_n)
  );

  assign rst_shell_n = rst_core_pre_n;

  rst_sync u_gtx (
    .clk       (clk_gtx),
    .rst_in_n  (base_n & ~soft_rst[SOFT_GTX]),
    .rst_out_n (rst_gtx_n)
  );

  // RGMII RECEIVE
  for (genvar c = 0; c < CLIENTS; c++) begin : g_rgmii
    logic hold_n;

    clk_monitor #(.LOSS_CYCLES(1024), .GOOD_EDGES(1024)) u_monitor (
      .watched_clk (rgmii_rxc[c]),
      .probe_rst_n (probe_rst_n),
      .clk         (clk_core),
      .rst_n       (rst_core_pre_n),
      .clock_ok    (rgmii_clock_ok[c])
    );

    assign hold_n = rst_core_pre_n & rgmii_clock_ok[c] & ~soft_rst[SOFT_RGMII_RX + c];

    rst_sync u_rx (
      .clk       (rgmii_rxc[c]),
      .rst_in_n  (hold_n),
      .rst_out_n (rst_rgmii_rx_n[c])
    );

  end

  // USB
  clk_monitor #(.LOSS_CYCLES(64), .GOOD_EDGES(1024)) u_usb_monitor (
    .watched_clk (usb_clk),
    .probe_rst_n (probe_rst_n),
    .clk         (clk_core),
    .rst_n       (rst_core_pre_n),
    .clock_ok    (usb_clock_ok)
  );

  rst_sync u_usb (
    .clk       (usb_clk),
    .rst_in_n  (rst_core_pre_n & usb_clock_ok),
    .rst_out_n (rst_usb_n)
  );

endmodule
