// Asynchronous frame FIFO that shows a frame to the read side only once committed.
module bridge_frame_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 1024,              // power of two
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
  input  logic               wr_commit,    // commit every word written so far, this one too
  input  logic               wr_discard,   // drop the words written since the last commit
  input  logic               wr_patch,     // overwrite the first uncommitted word
  input  logic [WIDTH-1:0]   wr_patch_data,
  output logic [ADDR_BITS:0] wr_level,     // words held, committed or not, one clock late

  // READ SIDE
  input  logic               rd_clk,
  input  logic               rd_rst_n,     // read domain reset, any domain
  output logic               rd_active,
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [WIDTH-1:0]   rd_data,
  output logic [ADDR_BITS:0] rd_level      // published words not yet taken, one clock late
);

  localparam int PTR_BITS = ADDR_BITS + 1;

  // RESET PROTOCOL
  logic wr_reset_n, rd_reset_n;
  logic wr_side_active, rd_side_active;

  bridge_reset_pair u_reset (
    .a_clk     (wr_clk),
    .a_rst_n   (wr_rst_n),
    .a_reset_n (wr_reset_n),
    .a_active  (wr_side_active),
    .b_clk     (rd_clk),
    .b_rst_n   (rd_rst_n),
    .b_reset_n (rd_reset_n),
    .b_active  (rd_side_active)
  );

  assign wr_active = wr_side_active;
  assign rd_active = rd_side_active;

  // MEMORY
  logic [WIDTH-1:0] mem [DEPTH];
  logic                 mem_we, mem_re;
  logic [ADDR_BITS-1:0] mem_waddr, mem_raddr;
  logic [WIDTH-1:0]     mem_wdata;
  logic                 store_we;
  logic [ADDR_BITS-1:0] store_addr;
  logic [WIDTH-1:0]     store_data;

  // With WRITE_REG the write reaches the memory one clock late, so that the
  // path into a far block RAM starts at a flop
  if (WRITE_REG) begin : g_write_reg
    always_ff @(posedge wr_clk or negedge wr_reset_n)
      if (!wr_reset_n) store_we <= 1'b0;
      else             store_we <= mem_we;

    always_ff @(posedge wr_clk) begin
      store_addr <= mem_waddr;
      store_data <= mem_wdata;
    end
  end else begin : g_write_direct
    assign store_we   = mem_we;
    assign store_addr = mem_waddr;
    assign store_data = mem_wdata;
  end

  always_ff @(posedge wr_clk)
    if (store_we) mem[store_addr] <= store_data;

  always_ff @(posedge rd_clk)
    if (mem_re) rd_data <= mem[mem_raddr];

  // WRITE POINTERS
  logic [PTR_BITS-1:0] wr_ptr, start_ptr, rd_ptr_seen;
  logic [PTR_BITS-1:0] rd_ptr, rd_gray, wr_ptr_seen;
  logic [PTR_BITS-1:0] wr_ptr_next, start_next;
  logic                wr_take;

  bridge_gray_sync #(.WIDTH(PTR_BITS)) u_rd_ptr_sync (
    .clk        (wr_clk),
    .rst_n      (wr_reset_n),
    .gray_in    (rd_gray),
    .binary_out (rd_ptr_seen)
  );

  // Level and room are registered, so they lag by one write. Room is kept
  // for that write by stopping one word short of full.
  logic room;

  always_ff @(posedge wr_clk or negedge wr_reset_n)
    if (!wr_reset_n) begin
      wr_level <= '0;
      room     <= 1'b0;
    end else begin
      wr_level <= wr_ptr - rd_ptr_seen;
      room     <= (wr_ptr - rd_ptr_seen) < PTR_BITS'(DEPTH - 1);
    end

  assign wr_ready = wr_side_active && room;
  assign wr_take  = wr_valid && wr_ready && !wr_patch;

  assign mem_we    = wr_take || wr_patch;
  assign mem_waddr = wr_patch ? start_ptr[ADDR_BITS-1:0] : wr_ptr[ADDR_BITS-1:0];
  assign mem_wdata = wr_patch ? wr_patch_data : wr_data;

  always_comb begin
    wr_ptr_next = wr_take ? wr_ptr + 1'b1 : wr_ptr;
    start_next  = start_ptr;
    if (wr_discard)     wr_ptr_next = start_ptr;
    else if (wr_commit) start_next  = wr_ptr_next;
  end

  always_ff @(posedge wr_clk or negedge wr_reset_n)
    if (!wr_reset_n) begin
      wr_ptr    <= '0;
      start_ptr <= '0;
    end else begin
      wr_ptr    <= wr_ptr_next;
      start_ptr <= start_next;
    end

  // PUBLISHED POINTER
  // A commit moves start_ptr by a whole frame, whose Gray code could be
  // sampled as a value it never held, so the read side is shown a pointer
  // that follows start_ptr one word per clock. Stepping from the registered
  // start_ptr shows no word before its memory write, also with WRITE_REG.
  logic [PTR_BITS-1:0] publish_ptr, publish_gray;

  always_ff @(posedge wr_clk or negedge wr_reset_n)
    if (!wr_reset_n) begin
      publish_ptr  <= '0;
      publish_gray <= '0;
    end else if (publish_ptr != start_ptr) begin
      publish_ptr  <= publish_ptr + 1'b1;
      publish_gray <= (publish_ptr + 1'b1) ^ ((publish_ptr + 1'b1) >> 1);
    end

  // READ POINTERS
  logic fetch;

  bridge_gray_sync #(.WIDTH(PTR_BITS)) u_wr_ptr_sync (
    .clk        (rd_clk),
    .rst_n      (rd_reset_n),
    .gray_in    (publish_gray),
    .binary_out (wr_ptr_seen)
  );

  // First-word fall-through on the registered memory output
  assign fetch     = rd_side_active && (wr_ptr_seen != rd_ptr) && (!rd_valid || rd_ready);
  assign mem_re    = fetch;
  assign mem_raddr = rd_ptr[ADDR_BITS-1:0];

  always_ff @(posedge rd_clk or negedge rd_reset_n)
    if (!rd_reset_n) begin
      rd_ptr   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
      rd_level <= '0;
    end else begin
      rd_level <= (wr_ptr_seen - rd_ptr) + PTR_BITS'(rd_valid);
      if (fetch) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= (rd_ptr + 1'b1) ^ ((rd_ptr + 1'b1) >> 1);
      end
      if (fetch)         rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end

endmodule
