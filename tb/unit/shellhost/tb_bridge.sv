`timescale 1ns / 1ps
// Asynchronous FIFO traffic and one-sided resets of either side.
module tb_bridge #(
  parameter bit WRITE_REG = 1'b0
);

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
  // Either clock can be stopped, as a lost receive clock would be
  realtime wr_half = 4.0, rd_half = 10.0;
  bit      wr_run = 1'b1, rd_run = 1'b1;
  logic    wr_clk = 1'b0, rd_clk = 1'b0;

  always begin
    #(wr_half);
    if (wr_run) wr_clk = ~wr_clk;
  end

  always begin
    #(rd_half);
    if (rd_run) rd_clk = ~rd_clk;
  end

  // DUT
  logic        wr_rst_n = 1'b0, rd_rst_n = 1'b0;
  logic        wr_active, wr_valid = 1'b0, wr_ready;
  logic [31:0] wr_data = '0;
  logic        rd_active, rd_valid, rd_ready = 1'b0;
  logic [31:0] rd_data;
  logic [4:0]  wr_level, rd_level;

  bridge_async_fifo #(
    .WIDTH     (32),
    .DEPTH     (16),
    .WRITE_REG (WRITE_REG)
  ) dut (
    .wr_clk    (wr_clk),
    .wr_rst_n  (wr_rst_n),
    .wr_active (wr_active),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_data   (wr_data),
    .wr_level  (wr_level),
    .rd_clk    (rd_clk),
    .rd_rst_n  (rd_rst_n),
    .rd_active (rd_active),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data),
    .rd_level  (rd_level)
  );

  // WRITER
  // Words carry a running sequence number. Inputs change 1 ns after the
  // clock edge and handshakes are sampled at the falling edge.
  int  next_seq = 1;
  int  write_percent = 100;
  bit  writing = 1'b0;
  int  restart_seq = 0;
  bit  was_active = 1'b0;
  int  write_budget = -1;             // words still to write, -1 for no limit

  always @(posedge wr_clk) begin
    #1;
    wr_valid = writing && write_budget != 0 && ($urandom_range(99) < write_percent);
    wr_data  = next_seq;
  end

  always @(negedge wr_clk) begin
    if (wr_active && !was_active) restart_seq = next_seq;
    was_active = wr_active;
    if (wr_valid && wr_ready) begin
      next_seq++;
      if (write_budget > 0) write_budget--;
    end
  end

  // READER
  int  read_percent = 100;
  bit  reading = 1'b0;
  int  last_read = 0;
  int  words_read = 0;
  int  first_after_reset = -1;
  bit  watch_restart = 1'b0;
  int  gaps = 0, replays = 0;

  always @(posedge rd_clk) #1 rd_ready = reading && ($urandom_range(99) < read_percent);

  always @(negedge rd_clk)
    if (rd_valid && rd_ready) begin
      int word;
      word = int'(rd_data);
      if (watch_restart) begin
        first_after_reset = word;
        watch_restart = 1'b0;
      end else if (word != last_read + 1) begin
        gaps++;
      end
      if (word <= last_read) replays++;
      last_read = word;
      words_read++;
    end

  // HELPERS
  task automatic settle(input int cycles);
    repeat (cycles) @(posedge rd_clk);
  endtask

  task automatic expect_clean_restart(input string what);
    wait (!watch_restart);
    settle(40);
    check(replays == 0, $sformatf("%s, no word read twice", what));
    check(first_after_reset == restart_seq,
          $sformatf("%s, first word %0d is the first written after recovery (%0d)", what, first_after_reset, restart_seq));
    check(gaps == 0, $sformatf("%s, no word lost after recovery", what));
  endtask

  // SEQUENCE
  initial begin
    // Both sides leave reset, and both offer a transfer in their first cycle
    writing = 1'b1;
    reading = 1'b1;
    #50;
    @(posedge wr_clk) #1 wr_rst_n = 1'b1;
    @(posedge rd_clk) #1 rd_rst_n = 1'b1;
    @(negedge wr_clk) check(!wr_ready, "no write taken in the first cycle after reset");
    @(negedge rd_clk) check(!rd_valid, "nothing to read in the first cycle after reset");

    // STEADY TRAFFIC, FAST TO SLOW AND BACK
    write_percent = 70;
    read_percent  = 60;
    settle(2000);
    check(gaps == 0 && replays == 0 && words_read > 1000, $sformatf("steady traffic, %0d words in order", words_read));
    wr_half = 10.0;
    rd_half = 8.333;
    settle(2000);
    check(gaps == 0 && replays == 0, "slow to fast traffic in order");

    // A write clock much slower than three read clocks shows a commit that
    // is published before its word reaches the memory
    wr_half = 30.0;
    rd_half = 4.0;
    settle(6000);
    check(gaps == 0 && replays == 0, "very slow writer, no word read before it is written");
    wr_half = 10.0;
    rd_half = 8.333;

    // DESIGN REVIEW CASE
    // Both pointers at 21 of a 16-word FIFO, then the write clock stops and
    // its side is reset alone. Nothing may be read until new words arrive.
    writing = 1'b0;
    settle(50);
    wr_rst_n = 1'b0;
    watch_restart = 1'b1;
    settle(10);
    write_budget = 21;
    writing = 1'b1;
    @(posedge wr_clk) #1 wr_rst_n = 1'b1;
    expect_clean_restart("joint restart");
    wait (write_budget == 0);
    settle(50);
    check(rd_level == 0 && !rd_valid, "FIFO empty before the case");
    check(dut.u_fifo.wr_ptr == 6'd21 && dut.u_fifo.rd_ptr == 6'd21 && dut.u_fifo.rd_ptr_seen == 6'd21,
          $sformatf("both pointers at 21 (write %0d, read %0d)", dut.u_fifo.wr_ptr, dut.u_fifo.rd_ptr));
    write_budget = -1;
    writing = 1'b0;
    wr_run = 1'b0;
    #100 wr_rst_n = 1'b0;
    watch_restart = 1'b1;
    settle(100);
    check(!rd_valid && !rd_active, "read side idle while the write side is in reset");
    wr_run = 1'b1;
    #100;
    @(posedge wr_clk) #1 wr_rst_n = 1'b1;
    writing = 1'b1;
    @(negedge wr_clk) check(!wr_ready, "write refused in the first cycle after its reset");
    expect_clean_restart("write side reset with both pointers at 21");

    // READ SIDE RESET IN MID TRAFFIC
    settle(300);
    @(posedge rd_clk) #1 rd_rst_n = 1'b0;
    watch_restart = 1'b1;
    settle(5);
    @(posedge rd_clk) #1 rd_rst_n = 1'b1;
    @(negedge rd_clk) check(!rd_valid, "no read in the first cycle after the read reset");
    expect_clean_restart("read side reset in mid traffic");

    // WRITE SIDE RESET IN MID TRAFFIC, CLOCK RUNNING
    settle(300);
    @(posedge wr_clk) #1 wr_rst_n = 1'b0;
    watch_restart = 1'b1;
    repeat (7) @(posedge wr_clk);
    #1 wr_rst_n = 1'b1;
    @(negedge wr_clk) check(!wr_ready, "no write in the first cycle after the write reset");
    expect_clean_restart("write side reset in mid traffic");

    // READ CLOCK LOST WITH A FULL FIFO
    read_percent = 0;
    settle(100);
    check(wr_level >= 5'd15 && !wr_ready, "FIFO full, writer held off");
    rd_run = 1'b0;
    #100 rd_rst_n = 1'b0;
    watch_restart = 1'b1;
    #500;
    check(!wr_active && !wr_ready, "write side not ready while the read side is in reset");
    // The read reset ends while its clock is still stopped, so the read
    // side cannot leave reset yet and the write side must keep waiting
    rd_rst_n = 1'b1;
    #500;
    check(!wr_active && !wr_ready, "write side waits for the read side to leave reset");
    rd_run = 1'b1;
    read_percent = 60;
    expect_clean_restart("read side reset with a full FIFO");

    settle(500);
    check(gaps == 0 && replays == 0, "traffic in order at the end");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_bridge failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_bridge timeout");
  end

endmodule
