`timescale 1ns / 1ps
// Gray step check on a counter of its own, legal and with planted steps.
module tb_gray_step;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  bit plant_first, plant_jump, plant_back;

  initial begin
    plant_first = $test$plusargs("plant_first");
    plant_jump  = $test$plusargs("plant_jump");
    plant_back  = $test$plusargs("plant_back");
  end

  // SOURCE COUNTER
  logic       clk = 1'b0, rst_n = 1'b0;
  logic [6:0] value, next_value = '0, gray;
  int         wraps = 0;

  always #5 clk = ~clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) value <= '0;
    else        value <= next_value;

  assign gray = value ^ (value >> 1);

  always @(posedge clk)
    if (rst_n && value == 7'd127 && next_value == 7'd0) wraps++;

  gray_step_check #(.WIDTH(7), .CROSSING("counter")) u_step (
    .clk   (clk),
    .rst_n (rst_n),
    .gray  (gray)
  );

  // Inputs change at the falling edge
  task automatic count(input int clocks);
    repeat (clocks) begin
      @(negedge clk);
      next_value = value + 7'($urandom_range(3) != 0);
    end
  endtask

  task automatic count_to(input logic [6:0] target);
    forever begin
      @(negedge clk);
      if (value == target) break;
      next_value = value + 1'b1;
    end
  endtask

  // SEQUENCE
  initial begin
    #1;
    if (plant_first) next_value = 7'd2;
    #22 rst_n = 1'b1;

    // Random holds and steps through two wraps
    count(400);
    check(wraps >= 2, $sformatf("count wrapped %0d times", wraps));

    // Reset in mid-count clears the code between edges, which is no step
    count_to(7'd85);
    #2 rst_n = 1'b0;
    next_value = 7'd0;
    #1 check(gray == '0, "code cleared by the reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    count(100);

    count_to(7'd62);
    if (plant_jump) next_value = 7'd93;
    count_to(7'd40);
    if (plant_back) next_value = 7'd39;
    repeat (5) @(negedge clk);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_gray_step failed");
    $finish;
  end

endmodule
