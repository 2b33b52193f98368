// Clean subsystem stand-in: wrapper memory, gated clock, plain flops.
module boundary_clean (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  logic       gated_clk;
  logic [7:0] held;
  logic [3:0] address;

  psx_clkgate gate (.clk(clk), .enable(enable), .test_enable(1'b0), .gated_clk(gated_clk));

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) held <= '0;
    else        held <= data_in;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) address <= '0;
    else        address <= address + 4'd1;

  psx_sram_1r1w #(.WIDTH(8), .DEPTH(16)) table_ram (
    .clk(clk), .wr_en(1'b1), .wr_addr(address), .wr_data(held),
    .rd_en(1'b1), .rd_addr(address + 4'd1), .rd_data(data_out)
  );

endmodule
