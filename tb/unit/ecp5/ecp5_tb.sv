`timescale 1ps / 1ps
// Check of the ECP5 primitive models in a PLL, gearing and pad loop.
module ecp5_tb;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // REFERENCE
  reg ref_clk = 1'b0;
  reg pll_rst = 1'b1;
  always #20000 ref_clk = ~ref_clk;

  // PLL
  wire eclk_raw, gtx_clk, core_clk, usb_like, lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(10),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .CLKOS2_DIV(10), .CLKOS2_CPHASE(9), .CLKOS2_FPHASE(0),
    .CLKOS3_DIV(4), .CLKOS3_CPHASE(4), .CLKOS3_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(ref_clk), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_rst),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(eclk_raw), .CLKOS(gtx_clk), .CLKOS2(core_clk), .CLKOS3(usb_like),
    .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // EDGE CLOCK AND DIVIDER
  reg  eclk_stop = 1'b0;
  reg  div_rst = 1'b1;
  reg  div_align = 1'b0;
  wire eclk, sclk, sclk_global;

  ECLKSYNCB sync (.ECLKI(eclk_raw), .STOP(eclk_stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_rst), .ALIGNWD(div_align), .CDIVX(sclk));
  DCCA global_buffer (.CLKI(sclk), .CE(1'b1), .CLKO(sclk_global));

  // PERIOD MEASUREMENT
  realtime last_rise [0:4];
  realtime period [0:4];
  always @(posedge eclk_raw)    begin period[0] = $realtime - last_rise[0]; last_rise[0] = $realtime; end
  always @(posedge gtx_clk)     begin period[1] = $realtime - last_rise[1]; last_rise[1] = $realtime; end
  always @(posedge core_clk)    begin period[2] = $realtime - last_rise[2]; last_rise[2] = $realtime; end
  always @(posedge usb_like)    begin period[3] = $realtime - last_rise[3]; last_rise[3] = $realtime; end
  always @(posedge sclk_global) begin period[4] = $realtime - last_rise[4]; last_rise[4] = $realtime; end

  realtime ref_rise;
  always @(posedge ref_clk) ref_rise = $realtime;

  // X2 GEARING LOOP
  reg  [3:0] tx_word = 4'd0;
  wire       serial, delayed;
  reg        delay_loadn = 1'b1;
  reg        delay_move = 1'b0;
  reg        delay_dir = 1'b0;
  reg        rx_align = 1'b0;
  wire       delay_limit;
  wire [3:0] rx_word;
  reg  [15:0] prbs = 16'hACE1;

  ODDRX2F oddr2 (.SCLK(sclk_global), .ECLK(eclk), .RST(div_rst),
                 .D3(tx_word[3]), .D2(tx_word[2]), .D1(tx_word[1]), .D0(tx_word[0]), .Q(serial));
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(serial), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_dir),
    .Z(delayed), .CFLAG(delay_limit));
  IDDRX2F iddr2 (.D(delayed), .SCLK(sclk_global), .ECLK(eclk), .RST(div_rst), .ALIGNWD(rx_align),
                 .Q3(rx_word[3]), .Q2(rx_word[2]), .Q1(rx_word[1]), .Q0(rx_word[0]));

  // Serial stream in time order, D0 first
  reg [63:0] sent_bits = 64'd0;
  reg [63:0] got_bits = 64'd0;
  always @(posedge sclk_global) begin
    prbs <= {prbs[14:0], prbs[15] ^ prbs[13] ^ prbs[12] ^ prbs[10]};
    tx_word <= prbs[3:0];
    sent_bits <= {sent_bits[59:0], tx_word[0], tx_word[1], tx_word[2], tx_word[3]};
    got_bits <= {got_bits[59:0], rx_word[0], rx_word[1], rx_word[2], rx_word[3]};
  end

  // Bit lag of the received stream against the sent one, -1 if none fits
  function automatic integer stream_lag();
    for (int lag = 0; lag <= 24; lag++)
      if (got_bits[31:0] == sent_bits[31 + lag -: 32]) return lag;
    return -1;
  endfunction

  // X1 LOOP
  reg  d0 = 1'b0, d1 = 1'b0;
  wire x1_serial, q0, q1;
  ODDRX1F oddr1 (.SCLK(gtx_clk), .RST(1'b0), .D0(d0), .D1(d1), .Q(x1_serial));
  wire x1_clock;
  DELAYG #(.DEL_VALUE(80)) quarter (.A(gtx_clk), .Z(x1_clock));
  IDDRX1F iddr1 (.D(x1_serial), .SCLK(x1_clock), .RST(1'b0), .Q0(q0), .Q1(q1));
  reg [1:0] x1_sent [0:3];
  integer x1_errors = 0;
  integer x1_words = 0;
  always @(posedge gtx_clk) begin
    d0 <= $random;
    d1 <= $random;
    x1_sent[0] <= {d0, d1};
    x1_sent[1] <= x1_sent[0];
    x1_sent[2] <= x1_sent[1];
    x1_sent[3] <= x1_sent[2];
    if (lock && x1_words > 8 && {q0, q1} !== x1_sent[1]) x1_errors = x1_errors + 1;
    if (lock) x1_words = x1_words + 1;
  end

  // BIDIRECTIONAL PAD
  reg  pad_drive = 1'b0, pad_tristate = 1'b1;
  wire pad, pad_in;
  BB pad_buffer (.I(pad_drive), .T(pad_tristate), .O(pad_in), .B(pad));
  reg  far_drive = 1'b0, far_enable = 1'b0;
  assign pad = far_enable ? far_drive : 1'bz;

  // SEQUENCE
  integer lag_before, lag_after, steps, eye_start, eye_end;
  initial begin
    #100000 pll_rst = 1'b0;
    check(!lock, "lock low before the lock time");
    wait (lock);
    $display("lock at %0t ps", $time);
    check($time > 5_000_000 && $time < 6_000_000, "lock about 5 us after start");
    #200000;
    check(period[0] == 4000, $sformatf("CLKOP period %0t", period[0]));
    check(period[1] == 8000, $sformatf("CLKOS period %0t", period[1]));
    check(period[2] == 20000, $sformatf("CLKOS2 period %0t", period[2]));
    check(period[3] == 8000, $sformatf("CLKOS3 period %0t", period[3]));
    @(posedge ref_clk);
    #1;
    check(last_rise[0] == ref_rise, "CLKOP rises with CLKI");
    check(last_rise[2] == ref_rise, "CLKOS2 rises with CLKI");
    check(last_rise[1] == ref_rise, "CLKOS rises with CLKI");
    check(last_rise[3] == ref_rise - 6000,
          $sformatf("CLKOS3 one VCO period late (%0t against %0t)", last_rise[3], ref_rise));

    // Divider from the edge clock
    div_rst = 1'b0;
    #100000;
    check(period[4] == 8000, $sformatf("CLKDIVF period %0t", period[4]));
    @(posedge sclk_global);
    check(last_rise[0] == $realtime, "SCLK rises with ECLK");

    // Gearing loop
    #200000;
    lag_before = stream_lag();
    check(lag_before >= 0, $sformatf("x2 loop data returns (lag %0d)", lag_before));
    @(posedge sclk_global) rx_align = 1'b1;
    @(posedge sclk_global) rx_align = 1'b0;
    #100000;
    lag_after = stream_lag();
    check(lag_after == lag_before + 1 || lag_after == lag_before - 3,
          $sformatf("ALIGNWD slips one bit (%0d to %0d)", lag_before, lag_after));

    // Delay sweep over the 2000 ps eye, closed at the edge of the data
    steps = 0;
    eye_start = -1;
    eye_end = -1;
    for (int tap = 0; tap < 128; tap++) begin
      #120000;
      if (stream_lag() == lag_after && eye_start < 0) eye_start = tap;
      if (stream_lag() == lag_after + 1 && eye_start >= 0 && eye_end < 0) eye_end = tap;
      delay_move = 1'b1;
      #1000 delay_move = 1'b0;
    end
    check(delay_limit, "CFLAG at the last step");
    // At exactly 80 steps the edge meets the sample point and either bit is right
    check(eye_start == 0 && (eye_end == 80 || eye_end == 81),
          $sformatf("bit moves after 80 steps of 25 ps (%0d to %0d)", eye_start, eye_end));
    delay_loadn = 1'b0;
    #1000 delay_loadn = 1'b1;
    #120000;
    check(stream_lag() == lag_after, "LOADN restores DEL_VALUE");

    // Stopped edge clock
    eclk_stop = 1'b1;
    #50000;
    check(last_rise[4] < $realtime - 40000, "STOP halts the edge clock");
    eclk_stop = 1'b0;
    #50000;
    check(last_rise[4] > $realtime - 10000, "edge clock resumes");

    // X1 loop and pad
    check(x1_errors == 0 && x1_words > 100, $sformatf("x1 loop %0d errors in %0d words", x1_errors, x1_words));
    pad_drive = 1'b1;
    pad_tristate = 1'b0;
    #10;
    check(pad === 1'b1 && pad_in === 1'b1, "BB drives the pad");
    pad_tristate = 1'b1;
    far_enable = 1'b1;
    far_drive = 1'b0;
    #10;
    check(pad_in === 1'b0, "BB reads the pad");

    // PLL reset
    pll_rst = 1'b1;
    #100000;
    check(!lock && last_rise[2] < $realtime - 60000, "RST stops the PLL");
    pll_rst = 1'b0;
    wait (lock);
    check(1'b1, "relock after RST");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ecp5 primitive check failed");
    $finish;
  end

  initial begin
    #100_000_000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
