`timescale 1ps / 1ps
// Behavioral simulation model of the ECP5 edge clock divider.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);

  // Both input edges are counted so that DIV "3.5" needs no second clock
  localparam integer EDGES = (DIV == "3.5") ? 7 : 4;
  localparam integer HIGH  = (DIV == "3.5") ? 4 : 2;

  integer count;
  integer slip;
  reg     align_seen;
  reg     started;

  initial begin
    CDIVX      = 1'b0;
    count      = 0;
    slip       = 0;
    align_seen = 1'b0;
    started    = 1'b0;
  end

  // ALIGNWD slips the output by one input cycle on each rising edge
  always @(posedge CLKI)
    if (!RST) begin
      if (ALIGNWD && !align_seen) slip = slip + 2;
      align_seen <= ALIGNWD;
    end

  always @(CLKI or posedge RST) begin
    if (RST) begin
      count = 0;
      slip  = 0;
      started = 1'b0;
      CDIVX <= 1'b0;
    end else if (CLKI || started) begin
      started = 1'b1;
      if (slip > 0) slip = slip - 1;
      else begin
        CDIVX <= (count < HIGH);
        count = (count + 1) % EDGES;
      end
    end
  end

endmodule
