// Merge of one trace stream's sources into a single record sequence.
module psx_trace_merge #(
  parameter int SOURCES = 6,
  parameter int WIDTH   = 44,
  localparam int SOURCE_BITS = $clog2(SOURCES)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // RECORDS IN
  input  logic [SOURCES-1:0]            load,
  input  logic [SOURCES-1:0][WIDTH-1:0] load_data,
  output logic [SOURCES-1:0][WIDTH-1:0] held,
  input  logic                          push,        // group of one record time
  input  logic [SOURCES-1:0]            push_mask,
  input  logic                          push_stamp,
  input  logic [16:0]                   push_time,   // low time and span parity

  // RECORDS OUT
  input  logic                          out_ready,
  output logic                          out_valid,
  output logic                          out_stamp,
  output logic [SOURCE_BITS-1:0]        out_source,
  output logic [WIDTH-1:0]              out_data,
  output logic [16:0]                   out_time,
  output logic                          empty,
  output logic                          overrun
);

  localparam int GROUP_BITS = SOURCES + 18;

  // HELD RECORDS
  // A source holds one record from its load until it leaves. Sources are
  // far enough apart that the merge empties a holding register in time.
  logic [SOURCES-1:0] busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) held <= '0;
    else
      for (int s = 0; s < SOURCES; s++)
        if (load[s]) held[s] <= load_data[s];

  // GROUP QUEUE
  logic [4:0]            wr_ptr, rd_ptr;
  logic                  queue_empty, queue_full, pop;
  logic [GROUP_BITS-1:0] head;

  assign queue_empty = wr_ptr == rd_ptr;
  assign queue_full  = wr_ptr == {!rd_ptr[4], rd_ptr[3:0]};

  psx_regfile_1r1w #(.WIDTH(GROUP_BITS), .DEPTH(16)) u_groups (
    .clk     (clk),
    .wr_en   (push),
    .wr_addr (wr_ptr[3:0]),
    .wr_data ({push_stamp, push_time, push_mask}),
    .rd_addr (rd_ptr[3:0]),
    .rd_data (head)
  );

  // SELECTION
  // The group in hand is finished first, then the queue head is taken over
  // without a gap cycle.
  logic                   current_busy, current_stamp;
  logic [SOURCES-1:0]     current_mask;
  logic [16:0]            current_time;
  logic                   pick_valid, pick_stamp, advance;
  logic [SOURCES-1:0]     pick_mask, lowest, left_mask;
  logic [16:0]            pick_time;
  logic [SOURCE_BITS-1:0] pick_source;

  always_comb begin
    if (current_busy) begin
      pick_stamp = current_stamp;
      pick_mask  = current_mask;
      pick_time  = current_time;
    end else begin
      pick_stamp = head[GROUP_BITS-1];
      pick_mask  = head[SOURCES-1:0];
      pick_time  = head[SOURCES +: 17];
    end
    pick_valid = current_busy || !queue_empty;

    lowest      = pick_mask & (~pick_mask + 1'b1);
    pick_source = '0;
    for (int s = SOURCES - 1; s >= 0; s--)
      if (lowest[s]) pick_source = SOURCE_BITS'(s);
    left_mask = pick_stamp ? pick_mask : pick_mask & ~lowest;
  end

  assign advance = pick_valid && (out_ready || !out_valid);
  assign pop     = advance && !current_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_ptr        <= '0;
      rd_ptr        <= '0;
      current_busy  <= 1'b0;
      current_stamp <= 1'b0;
      current_mask  <= '0;
      current_time  <= '0;
      out_valid     <= 1'b0;
      out_stamp     <= 1'b0;
      out_source    <= '0;
      out_data      <= '0;
      out_time      <= '0;
      busy          <= '0;
      overrun       <= 1'b0;
    end else begin
      if (push) wr_ptr <= wr_ptr + 5'd1;
      if (pop)  rd_ptr <= rd_ptr + 5'd1;

      if (advance) begin
        out_valid     <= 1'b1;
        out_stamp     <= pick_stamp;
        out_source    <= pick_source;
        out_data      <= held[pick_source];
        out_time      <= pick_time;
        current_busy  <= left_mask != '0;
        current_stamp <= 1'b0;
        current_mask  <= left_mask;
        current_time  <= pick_time;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end

      // bookkeeping for the overrun flag and the drain state
      busy <= (busy | (push ? push_mask : '0)) & ~(advance && !pick_stamp ? lowest : '0);
      if ((load & busy) != '0 || (push && queue_full)) overrun <= 1'b1;
    end

  assign empty = queue_empty && !current_busy && !out_valid;

endmodule
