// Asynchronous word FIFO with Gray pointers and a joint reset of both sides.
module bridge_async_fifo #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 16,                // power of two
  parameter bit WRITE_REG = 1'b0,          // register the memory write port
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  // WRITE SIDE
  input  logic               wr_clk,
  input  logic               wr_rst_n,     // write domain reset, any domain
  output logic               wr_active,    // may write, read side seen out of reset
  input  logic               wr_valid,
  output logic               wr_ready,
  input  logic [WIDTH-1:0]   wr_data,
  output logic [ADDR_BITS:0] wr_level,

  // READ SIDE
  input  logic               rd_clk,
  input  logic               rd_rst_n,     // read domain reset, any domain
  output logic               rd_active,    // may read, write side seen out of reset
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [WIDTH-1:0]   rd_data,
  output logic [ADDR_BITS:0] rd_level
);

  bridge_frame_fifo #(
    .WIDTH     (WIDTH),
    .DEPTH     (DEPTH),
    .WRITE_REG (WRITE_REG)
  ) u_fifo (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_active     (wr_active),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_commit     (1'b1),
    .wr_discard    (1'b0),
    .wr_patch      (1'b0),
    .wr_patch_data ('0),
    .wr_level      (wr_level),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_active     (rd_active),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_level      (rd_level)
  );

endmodule
