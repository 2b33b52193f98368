`timescale 1ps / 1ps
// Behavioral simulation model of the ECP5 x2 gearing output DDR register.
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      SCLK,
  input      ECLK,
  input      RST,
  input      D3,
  input      D2,
  input      D1,
  input      D0,
  output reg Q
);

  // D0 leaves first. The word taken at the SCLK rising edge starts at the
  // next ECLK falling edge, where SCLK is steady.
  reg [3:0] word;
  reg [3:0] shifting;
  reg       first_half;

  initial begin
    Q = 1'b0;
    word = 4'd0;
    shifting = 4'd0;
    first_half = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) word <= 4'd0;
    else     word <= {D3, D2, D1, D0};

  // SCLK changes at every ECLK rising edge, so the phase comes from the falling edge
  always @(ECLK or posedge RST)
    if (RST) begin
      Q <= 1'b0;
      shifting <= 4'd0;
      first_half <= 1'b0;
    end else if (!ECLK) begin
      if (SCLK) begin
        Q <= word[0];
        shifting <= word;
        first_half <= 1'b1;
      end else begin
        Q <= shifting[2];
        first_half <= 1'b0;
      end
    end else
      Q <= first_half ? shifting[1] : shifting[3];

endmodule
