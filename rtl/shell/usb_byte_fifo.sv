// Small single-clock byte FIFO with a registered fill count.
module usb_byte_fifo #(
  parameter int DEPTH = 16,                // power of two
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [7:0]         push_data,
  input  logic               pop,
  output logic [7:0]         head,
  output logic [7:0]         next,         // word behind the head
  output logic [ADDR_BITS:0] count
);

  logic [7:0]           mem [DEPTH];
  logic [ADDR_BITS-1:0] wr_ptr, rd_ptr;

  assign head = mem[rd_ptr];
  assign next = mem[rd_ptr + 1'b1];

  always_ff @(posedge clk)
    if (push) mem[wr_ptr] <= push_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      if (push) wr_ptr <= wr_ptr + 1'b1;
      if (pop)  rd_ptr <= rd_ptr + 1'b1;
      count <= count + (ADDR_BITS+1)'(push) - (ADDR_BITS+1)'(pop);
    end

endmodule
