// SDR SDRAM pin cells, with one register stage before every output cell.
module sdram_io (
  input  logic        clk,          // gtx 125 MHz
  input  logic        rst_n,

  // CONTROLLER SIDE
  input  logic        cmd_cke,
  input  logic        cmd_cs_n,
  input  logic        cmd_ras_n,
  input  logic        cmd_cas_n,
  input  logic        cmd_we_n,
  input  logic [1:0]  cmd_ba,
  input  logic [12:0] cmd_a,
  input  logic [3:0]  cmd_dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  // PINS
  output wire         pad_clk,
  output wire         pad_cke,
  output wire         pad_cs_n,
  output wire         pad_ras_n,
  output wire         pad_cas_n,
  output wire         pad_we_n,
  output wire [1:0]   pad_ba,
  output wire [12:0]  pad_a,
  output wire [3:0]   pad_dqm,
  inout  wire [31:0]  pad_dq
);

  localparam int CMD_BITS = 1 + 4 + 2 + 13 + 4;

  // CLOCK
  // The memory clock leaves inverted, so every command and write word
  // launched on a rising edge is sampled half a cycle later.
  ODDRX1F u_clk (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (pad_clk)
  );

  // RESET COPIES
  // rst_n is already released on clk. The command side and the data side
  // each take a registered copy next to their pins, released in the same
  // cycle, so the reset of a pin group does not reach across the device.
  logic rst_cmd_n, rst_dq_n;

  // Kept, because synthesis would otherwise merge the two copies
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rst_cmd_n <= 1'b0;
    else        rst_cmd_n <= 1'b1;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rst_dq_n <= 1'b0;
    else        rst_dq_n <= 1'b1;

  // PIN STAGE
  // The command and address pins sit on the bottom edge and the data pins
  // on the left edge, about 120 tiles apart, more than one 8 ns cycle of
  // routing. Every output therefore passes one more register here before
  // its pin cell, so the controller reaches each pin group in two cycles
  // wherever it is placed, and commands and write data stay aligned. The
  // command stage is reset to CKE low, NOP, address 0 and masks high, as
  // the controller's registers are, and the data bus starts released. The
  // write word needs no reset, since it reaches the pins only with the
  // enable.
  localparam logic [CMD_BITS-1:0] CMD_IDLE = {1'b0, 4'hF, 2'b00, 13'h0, 4'hF};

  logic [CMD_BITS-1:0] cmd_bits, cmd_pads;
  logic [31:0]         dq_staged;
  logic                oe_staged;

  always_ff @(posedge clk or negedge rst_cmd_n)
    if (!rst_cmd_n) cmd_bits <= CMD_IDLE;
    else            cmd_bits <= {cmd_cke, cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n, cmd_ba, cmd_a, cmd_dqm};

  always_ff @(posedge clk or negedge rst_dq_n)
    if (!rst_dq_n) oe_staged <= 1'b0;
    else           oe_staged <= dq_oe;

  always_ff @(posedge clk)
    dq_staged <= dq_out;

  // COMMAND AND ADDRESS
  for (genvar i = 0; i < CMD_BITS; i++) begin : g_cmd
    ODDRX1F u_reg (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (cmd_bits[i]),
      .D1   (cmd_bits[i]),
      .Q    (cmd_pads[i])
    );
  end

  assign {pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n, pad_ba, pad_a, pad_dqm} = cmd_pads;

  // DATA
  // Read data is sampled in the I/O cell on a rising edge of clk and
  // presented one cycle later (Q0). Which edge holds the word of a READ is
  // set by the controller's read delay.
  logic [31:0] dq_drive;
  logic        dq_release;

  always_ff @(posedge clk or negedge rst_dq_n)
    if (!rst_dq_n) dq_release <= 1'b1;
    else           dq_release <= ~oe_staged;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    ODDRX1F u_out (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (dq_staged[i]),
      .D1   (dq_staged[i]),
      .Q    (dq_drive[i])
    );

    assign pad_dq[i] = dq_release ? 1'bz : dq_drive[i];

    IDDRX1F u_in (
      .D    (pad_dq[i]),
      .SCLK (clk),
      .RST  (1'b0),
      .Q0   (dq_in[i]),
      .Q1   ()
    );
  end

endmodule
