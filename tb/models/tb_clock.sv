`timescale 1ps / 1ps
// Free-running clock with a frequency offset in ppm, able to stop and restart.
module tb_clock #(
  parameter real NOMINAL_PS = 8000.0,
  parameter real START_PS   = 0.0
) (
  input  logic enable,
  output logic clk
);

  real ppm = 0.0;              // positive runs fast
  real next_edge;
  real half_period;
  longint wait_ps;

  function automatic void set_ppm(real value);
    ppm = value;
  endfunction

  // Edges are kept as absolute real times, so an offset of a fraction of a
  // picosecond per period still adds up over a run.
  initial begin
    clk = 1'b0;
    next_edge = START_PS;
    forever begin
      half_period = NOMINAL_PS / (2.0 * (1.0 + ppm * 1.0e-6));
      wait_ps = longint'(next_edge - $realtime + 0.5);
      if (wait_ps > 0) #(wait_ps);
      if (enable) clk = ~clk;
      else        clk = 1'b0;
      next_edge = next_edge + half_period;
    end
  end

endmodule
