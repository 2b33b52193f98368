`timescale 1ps / 1ps
// Behavioral simulation model of the ECP5 x2 gearing input DDR register.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  // CAPTURE
  // Bits are taken on both ECLK edges. The word handed to SCLK is frozen at
  // the ECLK falling edge, half an ECLK period before the SCLK rising edge,
  // so the result does not depend on the order of coincident clock events.
  reg [7:0] history;
  reg [7:0] frozen;

  always @(posedge ECLK or negedge ECLK)
    history <= {history[6:0], D};

  always @(negedge ECLK)
    frozen <= {history[6:0], D};

  // WORD ALIGNMENT
  // Each ALIGNWD pulse moves the word boundary one bit later
  integer slip;
  reg align_seen;

  initial begin
    history = 8'd0;
    frozen  = 8'd0;
    slip    = 0;
    align_seen = 1'b0;
    {Q3, Q2, Q1, Q0} = 4'd0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      {Q3, Q2, Q1, Q0} <= 4'd0;
      slip = 0;
      align_seen <= 1'b0;
    end else begin
      if (ALIGNWD && !align_seen) slip = (slip + 1) % 4;
      align_seen <= ALIGNWD;
      Q0 <= frozen[slip + 3];
      Q1 <= frozen[slip + 2];
      Q2 <= frozen[slip + 1];
      Q3 <= frozen[slip];
    end

endmodule
