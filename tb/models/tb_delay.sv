`timescale 1ps / 1ps
// Transport delay with a settable delay and random edge jitter.
module tb_delay (
  input  logic in,
  output logic out
);

  int delay_ps  = 0;
  int jitter_ps = 0;           // peak, uniform
  int unsigned seed = 1;

  localparam int PENDING = 64;

  longint due [PENDING];
  logic   level [PENDING];
  int     head = 0;
  int     tail = 0;
  longint last_due = 0;
  event   pushed;

  function automatic void set_delay(int value_ps, int jitter_peak_ps, int unsigned seed_value);
    delay_ps  = value_ps;
    jitter_ps = jitter_peak_ps;
    seed      = seed_value;
  endfunction

  initial out = 1'b0;

  always @(in) begin
    longint when;
    when = longint'($time) + delay_ps;
    if (jitter_ps > 0) begin
      seed = seed * 1103515245 + 12345;
      when = when + int'(seed >> 8) % (2 * jitter_ps + 1) - jitter_ps;
    end
    if (when < last_due) when = last_due;
    last_due = when;
    due[tail] = when;
    level[tail] = in;
    tail = (tail + 1) % PENDING;
    -> pushed;
  end

  initial forever begin
    if (head == tail) @(pushed);
    else if (due[head] > longint'($time)) #(due[head] - longint'($time));
    else begin
      out <= level[head];
      head = (head + 1) % PENDING;
    end
  end

endmodule
