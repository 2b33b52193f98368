// Trace store between the subsystem's record streams and the SDRAM pin cells, with host readout.
module trace_store #(
  parameter int INIT_CYCLES = 12800
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rst_shell_n,       // registers and readout
  input  logic         rst_core_n,        // stream inputs, with the subsystem
  input  logic         clk_gtx,
  input  logic         rst_gtx_n,

  // TRACE RECORDS FROM THE SUBSYSTEM
  input  logic         trace_hdr_valid,
  input  logic [63:0]  trace_hdr_data,
  input  logic         trace_dec_valid,
  input  logic [31:0]  trace_dec_data,
  input  logic         trace_pay_valid,
  input  logic [31:0]  trace_pay_data,

  // REGISTER PORT, 0xF200 TO 0xF2FF
  input  logic         ext_req,
  input  logic         ext_we,
  input  logic [7:0]   ext_index,
  input  logic [31:0]  ext_wdata,
  output logic         ext_ack,
  output logic [31:0]  ext_rdata,

  // SDRAM COMMANDS, TO THE PIN CELLS OF SDRAM_IO
  output logic         cmd_cke,
  output logic         cmd_cs_n,
  output logic         cmd_ras_n,
  output logic         cmd_cas_n,
  output logic         cmd_we_n,
  output logic [1:0]   cmd_ba,
  output logic [12:0]  cmd_a,
  output logic [3:0]   cmd_dqm,
  output logic [31:0]  dq_out,
  output logic         dq_oe,
  input  logic [31:0]  dq_in
);

  localparam int PREFETCH_DEPTH = 32;
  localparam int LEVEL_BITS     = $clog2(PREFETCH_DEPTH) + 1;
  localparam int PREFETCH_ROOM  = 512;
  localparam int PREFETCH_BITS  = $clog2(PREFETCH_ROOM);

  // GTX RESET COPIES
  // rst_gtx_n is already released on the gtx clock. Each part of the store
  // on that clock takes its own registered copy, and all copies release in
  // the same cycle, one clock after rst_gtx_n. So the reset of each part,
  // and every synchronous use of it, starts at a flop next to that part and
  // not at one flop that reaches across the device.
  localparam int RST_STREAM0 = 0, RST_STREAM1 = 1, RST_STREAM2 = 2, RST_PREFETCH = 3,
                 RST_REGS = 4, RST_CTRL = 5, RST_COPIES = 6;

  logic [RST_COPIES-1:0] rst_copy_n;

  for (genvar i = 0; i < RST_COPIES; i++) begin : g_rst_copy
    // Kept, because synthesis would otherwise merge the copies into one flop
    (* keep *)
    always_ff @(posedge clk_gtx or negedge rst_gtx_n)
      if (!rst_gtx_n) rst_copy_n[i] <= 1'b0;
      else            rst_copy_n[i] <= 1'b1;
  end

  // STREAM BUFFERS
  logic [2:0]       stream_empty;
  logic [2:0][5:0]  dropped;
  logic [2:0]       stream_active, stream_valid, stream_low, stream_pop;
  logic [2:0][11:0] stream_committed;
  logic [2:0][63:0] stream_entry;
  logic             stream_enable;

  trace_stream #(.WIDTH(64), .DEPTH(512), .KIND(0)) u_header (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .enable     (stream_enable),
    .in_valid   (trace_hdr_valid),
    .in_data    (trace_hdr_data),
    .dropped    (dropped[0]),
    .empty      (stream_empty[0]),
    .gtx_clk    (clk_gtx),
    .gtx_rst_n  (rst_copy_n[RST_STREAM0]),
    .active     (stream_active[0]),
    .committed  (stream_committed[0]),
    .head_valid (stream_valid[0]),
    .head_entry (stream_entry[0]),
    .head_low   (stream_low[0]),
    .pop        (stream_pop[0])
  );

  trace_stream #(.WIDTH(32), .DEPTH(512), .KIND(1)) u_decision (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .enable     (stream_enable),
    .in_valid   (trace_dec_valid),
    .in_data    (trace_dec_data),
    .dropped    (dropped[1]),
    .empty      (stream_empty[1]),
    .gtx_clk    (clk_gtx),
    .gtx_rst_n  (rst_copy_n[RST_STREAM1]),
    .active     (stream_active[1]),
    .committed  (stream_committed[1]),
    .head_valid (stream_valid[1]),
    .head_entry (stream_entry[1]),
    .head_low   (stream_low[1]),
    .pop        (stream_pop[1])
  );

  trace_stream #(.WIDTH(32), .DEPTH(512), .KIND(2)) u_payload (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .enable     (stream_enable),
    .in_valid   (trace_pay_valid),
    .in_data    (trace_pay_data),
    .dropped    (dropped[2]),
    .empty      (stream_empty[2]),
    .gtx_clk    (clk_gtx),
    .gtx_rst_n  (rst_copy_n[RST_STREAM2]),
    .active     (stream_active[2]),
    .committed  (stream_committed[2]),
    .head_valid (stream_valid[2]),
    .head_entry (stream_entry[2]),
    .head_low   (stream_low[2]),
    .pop        (stream_pop[2])
  );

  // READOUT PREFETCH
  // A new read address restarts the prefetch by resetting its buffer, which
  // clears both sides together
  logic                  prefetch_restart, prefetch_active, prefetch_valid, prefetch_pop;
  logic [31:0]           prefetch_word, read_word;
  logic                  read_active, read_push, prefetch_push;
  logic [LEVEL_BITS-1:0] read_level;
  logic [PREFETCH_BITS:0] prefetch_level;
  logic [23:0]           read_start;

  // The buffer is made 512 deep so that it takes one block RAM and no LUT
  // RAM. A push is refused at 31 words, as the 32-word buffer refused it, so
  // the level never passes 31 and its low bits are the whole level.
  assign prefetch_push = read_push && prefetch_level < (PREFETCH_BITS + 1)'(PREFETCH_DEPTH - 1);
  assign read_level    = prefetch_level[LEVEL_BITS-1:0];

  logic unused;
  assign unused = ^prefetch_level[PREFETCH_BITS:LEVEL_BITS];

  bridge_async_fifo #(
    .WIDTH     (32),
    .DEPTH     (PREFETCH_ROOM),
    .WRITE_REG (1'b1)
  ) u_prefetch (
    .wr_clk    (clk_gtx),
    .wr_rst_n  (rst_copy_n[RST_PREFETCH]),
    .wr_active (read_active),
    .wr_valid  (prefetch_push),
    .wr_ready  (),
    .wr_data   (read_word),
    .wr_level  (prefetch_level),
    .rd_clk    (clk_core),
    .rd_rst_n  (rst_shell_n && !prefetch_restart),
    .rd_active (prefetch_active),
    .rd_valid  (prefetch_valid),
    .rd_ready  (prefetch_pop),
    .rd_data   (prefetch_word),
    .rd_level  ()
  );

  // REGISTERS
  logic             arm, disarm, init_done, enabled, idle;
  logic [2:0][24:0] pointer;
  logic [31:0]      write_words, busy_cycles, armed_cycles;

  trace_regs u_regs (
    .clk              (clk_core),
    .rst_n            (rst_shell_n),
    .ext_req          (ext_req),
    .ext_we           (ext_we),
    .ext_index        (ext_index),
    .ext_wdata        (ext_wdata),
    .ext_ack          (ext_ack),
    .ext_rdata        (ext_rdata),
    .dropped          (dropped),
    .stream_empty     (stream_empty),
    .stream_enable    (stream_enable),
    .prefetch_active  (prefetch_active),
    .prefetch_valid   (prefetch_valid),
    .prefetch_word    (prefetch_word),
    .prefetch_pop     (prefetch_pop),
    .prefetch_restart (prefetch_restart),
    .read_start       (read_start),
    .gtx_clk          (clk_gtx),
    .gtx_rst_n        (rst_copy_n[RST_REGS]),
    .gtx_arm          (arm),
    .gtx_disarm       (disarm),
    .gtx_init_done    (init_done),
    .gtx_enabled      (enabled),
    .gtx_idle         (idle),
    .gtx_pointer      (pointer),
    .gtx_write_words  (write_words),
    .gtx_busy_cycles  (busy_cycles),
    .gtx_armed_cycles (armed_cycles)
  );

  // CONTROLLER
  sdram_ctrl #(
    .INIT_CYCLES    (INIT_CYCLES),
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_ctrl (
    .clk              (clk_gtx),
    .rst_n            (rst_copy_n[RST_CTRL]),
    .stream_active    (stream_active),
    .stream_committed (stream_committed),
    .stream_valid     (stream_valid),
    .stream_entry     (stream_entry),
    .stream_low       (stream_low),
    .stream_pop       (stream_pop),
    .read_active      (read_active),
    .read_start       (read_start),
    .read_level       (read_level),
    .read_push        (read_push),
    .read_word        (read_word),
    .arm              (arm),
    .disarm           (disarm),
    .init_done        (init_done),
    .enabled          (enabled),
    .idle             (idle),
    .pointer          (pointer),
    .write_words      (write_words),
    .busy_cycles      (busy_cycles),
    .armed_cycles     (armed_cycles),
    .cmd_cke          (cmd_cke),
    .cmd_cs_n         (cmd_cs_n),
    .cmd_ras_n        (cmd_ras_n),
    .cmd_cas_n        (cmd_cas_n),
    .cmd_we_n         (cmd_we_n),
    .cmd_ba           (cmd_ba),
    .cmd_a            (cmd_a),
    .cmd_dqm          (cmd_dqm),
    .dq_out           (dq_out),
    .dq_oe            (dq_oe),
    .dq_in            (dq_in)
  );

endmodule
