`timescale 1ps / 1ps
// Behavioral simulation model of the ECP5 dynamic input delay.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output     CFLAG
);

  // The delay is a transport delay of 25 ps a step over 128 steps. Delaying
  // the data shifts the sample point of the register behind it, so an eye
  // search sees the eye move by one step per MOVE.
  localparam integer STEP_PS  = 25;
  localparam integer MAX_STEP = 127;
  localparam integer PENDING  = 256;

  integer setting;
  initial begin
    setting = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
    Z = 1'b0;
  end

  always @(negedge LOADN)
    setting = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  // DIRECTION low adds delay, high removes it
  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && setting < MAX_STEP) setting = setting + 1;
      else if (DIRECTION && setting > 0)    setting = setting - 1;
    end

  assign CFLAG = DIRECTION ? (setting == 0) : (setting == MAX_STEP);

  // TRANSPORT DELAY
  // Edges wait in a queue because an intra-assignment delay in an always
  // block would hold the block and lose edges closer than the delay.
  time    due [0:PENDING-1];
  reg     level [0:PENDING-1];
  integer head;
  integer tail;
  time    last_due;
  event   pushed;

  initial begin
    head = 0;
    tail = 0;
    last_due = 0;
  end

  always @(A) begin
    due[tail] = $time + setting * STEP_PS;
    if (due[tail] < last_due) due[tail] = last_due;
    last_due = due[tail];
    level[tail] = A;
    tail = (tail + 1) % PENDING;
    -> pushed;
  end

  initial forever begin
    if (head == tail) @(pushed);
    else if (due[head] > $time) #(due[head] - $time);
    else begin
      // Nonblocking, so a register clocked at this instant still sees the old level
      Z <= level[head];
      head = (head + 1) % PENDING;
    end
  end

endmodule
