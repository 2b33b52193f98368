// Free list of container indices for one queue SRAM.
module psx_qm_free #(
  parameter int DEPTH = 512,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [INDEX_BITS-1:0] head,
  input  logic                  push,
  input  logic [INDEX_BITS-1:0] push_index,
  output logic [INDEX_BITS:0]   free_count
);

  // Indices are handed out from a counter after reset, so no fill sequence is needed
  logic [INDEX_BITS:0]   fresh;
  logic                  fresh_left;
  logic [INDEX_BITS-1:0] wr_ptr, rd_ptr;
  logic [INDEX_BITS:0]   stored;        // in memory, not yet read
  logic                  ahead_valid;   // prefetched from memory
  logic [INDEX_BITS-1:0] mem_rd_data;
  logic                  read_pending;
  logic                  fetch;
  logic                  pop_ahead;

  assign fresh_left = !fresh[INDEX_BITS];
  assign head_valid = fresh_left || ahead_valid;
  assign head       = fresh_left ? fresh[INDEX_BITS-1:0] : mem_rd_data;
  assign pop_ahead  = pop && !fresh_left;
  assign fetch      = stored != 0 && !read_pending && (!ahead_valid || pop_ahead);

  psx_sram_1r1w #(.WIDTH(INDEX_BITS), .DEPTH(DEPTH)) u_mem (
    .clk     (clk),
    .wr_en   (push),
    .wr_addr (wr_ptr),
    .wr_data (push_index),
    .rd_en   (fetch),
    .rd_addr (rd_ptr),
    .rd_data (mem_rd_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh        <= '0;
      wr_ptr       <= '0;
      rd_ptr       <= '0;
      stored       <= '0;
      ahead_valid  <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (pop && fresh_left) fresh <= fresh + 1'b1;
      if (push) wr_ptr <= wr_ptr + 1'b1;
      if (fetch) rd_ptr <= rd_ptr + 1'b1;
      stored <= stored + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(fetch);

      // read data lands one cycle after fetch
      read_pending <= 1'b0;
      if (fetch) begin
        read_pending <= 1'b1;
        ahead_valid  <= 1'b0;
      end else if (read_pending) begin
        ahead_valid <= 1'b1;
      end else if (pop_ahead) begin
        ahead_valid <= 1'b0;
      end
    end
  end

  assign free_count = (fresh_left ? (DEPTH[INDEX_BITS:0] - fresh) : '0) + stored
                      + {{INDEX_BITS{1'b0}}, ahead_valid || read_pending};

endmodule
