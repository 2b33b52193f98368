`timescale 1ps / 1ps
// Behavioral simulation model of the ECP5 edge clock synchronizer.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP passes only while the clock is low, so the output never glitches
  reg stopped;
  initial stopped = 1'b0;

  always @(ECLKI or STOP)
    if (!ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
