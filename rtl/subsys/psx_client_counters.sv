// Bank of saturating 32-bit event counters kept in a small memory.
module psx_client_counters #(
  parameter int COUNT = 8,
  localparam int INDEX_BITS = $clog2(COUNT),
  localparam int PEND_BITS = $clog2(2 * COUNT + 1)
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
  // most 2 * COUNT cycles and a count of PEND_BITS never overflows. Each
  // cycle without a read writes one counter back, adding nothing when none
  // is pending.
  // a ripple increment in plain logic, since a carry chain costs more here
  function automatic logic [PEND_BITS-1:0] step(input logic [PEND_BITS-1:0] count);
    logic carry;
    carry = 1'b1;
    for (int position = 0; position < PEND_BITS; position++) begin
      step[position] = count[position] ^ carry;
      carry          = carry && count[position];
    end
  endfunction

  logic [COUNT-1:0][PEND_BITS-1:0] pending;
  logic [INDEX_BITS-1:0]  turn;
  logic                   clearing;
  logic [31:0]            value;
  logic [32:0]            sum;
  logic                   update;
  logic [INDEX_BITS-1:0]  mem_addr;
  logic [31:0]            mem_wr_data;

  assign mem_addr    = read_req ? read_index : turn;
  assign update      = !read_req;
  assign sum         = {1'b0, value} + 33'(pending[mem_addr]);
  assign mem_wr_data = clearing ? 32'd0 : (sum[32] ? 32'hFFFF_FFFF : sum[31:0]);

  psx_regfile_1r1w #(.WIDTH(32), .DEPTH(COUNT)) bank (
    .clk     (clk),
    .wr_en   (update),
    .wr_addr (turn),
    .wr_data (mem_wr_data),
    .rd_addr (mem_addr),
    .rd_data (value)
  );

  // Read data is zero outside a read, so the unit can OR it onto its bus.
  // A read includes the events still pending. The bank holds no defined
  // value until its first round has passed, and the write data is zero
  // until then.
  always_ff @(posedge clk)
    read_data <= read_req ? mem_wr_data : 32'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending    <= '0;
      turn       <= '0;
      clearing   <= 1'b1;
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_req;

      if (!read_req) begin
        turn <= (turn == INDEX_BITS'(COUNT - 1)) ? '0 : turn + 1'b1;
        if (clearing && turn == INDEX_BITS'(COUNT - 1)) clearing <= 1'b0;
      end

      for (int i = 0; i < COUNT; i++)
        if (update && !clearing && turn == INDEX_BITS'(i)) pending[i] <= PEND_BITS'(event_pulse[i]);
        else if (event_pulse[i])                           pending[i] <= step(pending[i]);
    end

endmodule
