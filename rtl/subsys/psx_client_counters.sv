// Bank of saturating 32-bit event counters kept in a small memory.
module psx_client_counters #(
  parameter int COUNT = 8,
  localparam int INDEX_BITS = $clog2(COUNT)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [COUNT-1:0]      event_pulse,
  input  logic                  read_req,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic                  read_valid,
  output logic [31:0]           read_data
);

  // Events wait in a count per counter until the round-robin update adds
  // them. Host reads steal at most every other cycle, so a round takes at
  // most 2 * COUNT cycles and 31 pending events never overflow.
  logic [COUNT-1:0][4:0]  pending;
  logic [INDEX_BITS-1:0]  turn;
  logic                   clearing;
  logic [31:0]            value;
  logic [32:0]            sum;
  logic                   update;
  logic [INDEX_BITS-1:0]  mem_addr;
  logic [31:0]            mem_wr_data;

  assign mem_addr    = read_req ? read_index : turn;
  assign update      = !read_req && (clearing || pending[turn] != 5'd0);
  assign sum         = {1'b0, value} + {28'd0, pending[mem_addr]};
  assign mem_wr_data = clearing ? 32'd0 : (sum[32] ? 32'hFFFF_FFFF : sum[31:0]);

  psx_regfile_1r1w #(.WIDTH(32), .DEPTH(COUNT)) bank (
    .clk     (clk),
    .wr_en   (update),
    .wr_addr (turn),
    .wr_data (mem_wr_data),
    .rd_addr (mem_addr),
    .rd_data (value)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending    <= '0;
      turn       <= '0;
      clearing   <= 1'b1;
      read_valid <= 1'b0;
      read_data  <= '0;
    end else begin
      read_valid <= read_req;
      // a read includes the events still pending, and the bank holds no
      // defined value until its first round has passed
      if (read_req) read_data <= clearing ? 32'd0 : mem_wr_data;

      if (!read_req) begin
        turn <= (turn == INDEX_BITS'(COUNT - 1)) ? '0 : turn + 1'b1;
        if (clearing && turn == INDEX_BITS'(COUNT - 1)) clearing <= 1'b0;
      end

      for (int i = 0; i < COUNT; i++)
        if (update && !clearing && turn == INDEX_BITS'(i)) pending[i] <= {4'd0, event_pulse[i]};
        else if (event_pulse[i])                           pending[i] <= pending[i] + 5'd1;
    end

endmodule
