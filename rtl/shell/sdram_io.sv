// SDR SDRAM pin cells with registered outputs.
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

  // COMMAND AND ADDRESS
  // The controller's command registers are reset to CKE low, NOP, address 0
  // and masks high by the same reset, so the pin cells take them as they
  // are. A gate on the reset here would make the reset a data input of every
  // command pin.
  logic [CMD_BITS-1:0] cmd_bits, cmd_pads;

  assign cmd_bits = {cmd_cke, cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n, cmd_ba, cmd_a, cmd_dqm};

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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) dq_release <= 1'b1;
    else        dq_release <= ~dq_oe;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    ODDRX1F u_out (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (dq_out[i]),
      .D1   (dq_out[i]),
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
