// Reset controller test: each source reaches its own domain and no other.
`timescale 1ps/1ps

module tb_rst_ctrl;

  import rst_ctrl_pkg::*;

  // CLOCKS
  logic clk_core = 1'b0, clk_gtx = 1'b0, usb_clk = 1'b0;
  logic [7:0] rxc = '0;
  logic [7:0] rxc_stopped = '0;
  logic usb_stopped = 1'b0;

  always #10000 clk_core = ~clk_core;
  always #4000  clk_gtx  = ~clk_gtx;
  always #8333  if (!usb_stopped) usb_clk = ~usb_clk;

  for (genvar c = 0; c < 8; c++) begin : g_rxc
    always #(3990 + 3 * c) if (!rxc_stopped[c]) rxc[c] = ~rxc[c];
  end

  // DUT
  logic board_rst_n = 1'b0, lock_w = 1'b0;
  logic [SOFT_BITS-1:0] soft_rst = '0;
  logic probe_rst_n, rst_shell_n, rst_core_n, rst_gtx_n, rst_usb_n, usb_clock_ok;
  logic [7:0] rst_rgmii_rx_n, rgmii_clock_ok;

  rst_ctrl #(.CLIENTS(8)) dut (
    .board_rst_n    (board_rst_n),
    .lock_w         (lock_w),
    .soft_rst       (soft_rst),
    .clk_core       (clk_core),
    .clk_gtx        (clk_gtx),
    .rgmii_rxc      (rxc),
    .usb_clk        (usb_clk),
    .probe_rst_n    (probe_rst_n),
    .rst_shell_n    (rst_shell_n),
    .rst_core_n     (rst_core_n),
    .rst_gtx_n      (rst_gtx_n),
    .rst_rgmii_rx_n (rst_rgmii_rx_n),
    .rst_usb_n      (rst_usb_n),
    .rgmii_clock_ok (rgmii_clock_ok),
    .usb_clock_ok   (usb_clock_ok)
  );

  // CHECKS
  bit plant_wrong_bit, plant_no_stop;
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

  // Every reset as one vector: shell, core, gtx, usb, rgmii 7..0
  function automatic logic [11:0] resets();
    return {rst_shell_n, rst_core_n, rst_gtx_n, rst_usb_n, rst_rgmii_rx_n};
  endfunction

  // Watch a window and record every reset that went low in it
  logic [11:0] seen_low;

  task automatic watch(input longint window_ps);
    longint start;
    seen_low = '0;
    start = $time;
    while ($time - start < window_ps) begin
      #1000;
      seen_low |= ~resets();
    end
  endtask

  initial begin
    plant_wrong_bit = $test$plusargs("plant_wrong_bit");
    plant_no_stop   = $test$plusargs("plant_no_stop");

    // POWER-UP
    #100_000;
    board_rst_n = 1'b1;
    #200_000;
    check(!rst_core_n && !rst_gtx_n, "PLL unlocked holds core and gtx");
    lock_w = 1'b1;
    #(64'd200_000_000);
    check(&resets(), "every domain out of reset 200 us after lock");

    // SOFT RESET OF EACH DOMAIN ALONE
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      logic [11:0] expect_low;
      case (bit_index)
        SOFT_CORE: expect_low = 12'b0100_0000_0000;
        SOFT_GTX:  expect_low = 12'b0010_0000_0000;
        default:   expect_low = 12'(1) << (bit_index - SOFT_RGMII_RX);
      endcase
      soft_rst[plant_wrong_bit && bit_index == 3 ? 4 : bit_index] = 1'b1;
      fork
        watch(64'd2_000_000);
        begin #(64'd1_000_000); soft_rst = '0; end
      join
      check(seen_low == expect_low,
            $sformatf("soft bit %0d resets only its domain (saw %b)", bit_index, seen_low));
      #(64'd1_000_000);
    end

    // CLOCK LOSS OF ONE RGMII PORT ALONE
    rxc_stopped[5] = !plant_no_stop;
    watch(64'd60_000_000);
    check(seen_low == 12'b0000_0010_0000 && !rgmii_clock_ok[5],
          $sformatf("lost RXC 5 resets only its receive domain (saw %b)", seen_low));
    rxc_stopped[5] = 1'b0;
    #(64'd100_000_000);
    check(&resets() && rgmii_clock_ok[5], "RXC 5 domain released after the clock returns");

    // USB CLOCK LOSS
    usb_stopped = 1'b1;
    watch(64'd10_000_000);
    check(seen_low == 12'b0001_0000_0000, $sformatf("lost USB clock resets only USB (saw %b)", seen_low));
    usb_stopped = 1'b0;
    #(64'd200_000_000);
    check(&resets(), "USB domain released after the clock returns");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset controller test failed");
    $finish;
  end

endmodule
