// Loopback stand-in for psx_subsys that returns each line's received words on the same line.
module psx_subsys (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            cli_rst_n,
  input  logic [7:0]            cli_rx_valid,
  output logic [7:0]            cli_rx_ready,
  input  logic [7:0][31:0]      cli_rx_data,
  input  logic [7:0]            cli_rx_first,
  input  logic [7:0]            cli_rx_last,
  input  logic [7:0][1:0]       cli_rx_keep,
  input  logic [7:0][10:0]      cli_rx_len,
  output logic [7:0]            cli_tx_valid,
  input  logic [7:0]            cli_tx_ready,
  output logic [7:0][31:0]      cli_tx_data,
  output logic [7:0]            cli_tx_first,
  output logic [7:0]            cli_tx_last,
  output logic [7:0][1:0]       cli_tx_keep,
  output logic [1:0]            line_tx_valid,
  input  logic [1:0]            line_tx_ready,
  output logic [1:0][79:0]      line_tx_word,
  input  logic [1:0]            line_rx_rst_n,
  input  logic [1:0]            line_rx_lock,
  input  logic [1:0]            line_rx_valid,
  input  logic [1:0]            line_rx_sob,
  input  logic [1:0][79:0]      line_rx_word,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  trace_hdr_valid,
  output logic [63:0]           trace_hdr_data,
  output logic                  trace_dec_valid,
  output logic [31:0]           trace_dec_data,
  output logic                  trace_pay_valid,
  output logic [31:0]           trace_pay_data,
  output logic                  trace_triggered,
  output logic                  trace_stopped
);

  // TRACE
  assign trace_hdr_valid = 1'b0;
  assign trace_hdr_data  = '0;
  assign trace_dec_valid = 1'b0;
  assign trace_dec_data  = '0;
  assign trace_pay_valid = 1'b0;
  assign trace_pay_data  = '0;
  assign trace_triggered = 1'b0;
  assign trace_stopped   = 1'b0;

  // CLIENTS
  // Each client's received frames go straight back to the same client
  assign cli_rx_ready = cli_tx_ready & cli_rst_n;
  assign cli_tx_valid = cli_rx_valid & cli_rst_n;
  assign cli_tx_data  = cli_rx_data;
  assign cli_tx_first = cli_rx_first;
  assign cli_tx_last  = cli_rx_last;
  assign cli_tx_keep  = cli_rx_keep;

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reg_ack <= 1'b0;
    else        reg_ack <= reg_req;
  assign reg_rdata = 32'h0;

  // LINE LOOP
  // A 64-word FIFO per port, started half full, absorbs the 100 ppm between
  // the far end and the core clock for runs of a few milliseconds.
  for (genvar p = 0; p < 2; p++) begin : g_line
    logic [79:0] fifo [64];
    logic [6:0]  write_count, read_count;
    logic        started;
    logic [6:0]  level;

    assign level = write_count - read_count;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        write_count <= '0;
        read_count  <= '0;
        started     <= 1'b0;
      end else begin
        if (line_rx_valid[p] && line_rx_lock[p] && line_rx_rst_n[p] && level < 7'd64) begin
          fifo[write_count[5:0]] <= line_rx_word[p];
          write_count <= write_count + 7'd1;
        end
        if (level >= 7'd32) started <= 1'b1;
        if (line_tx_ready[p] && started && level != 7'd0)
          read_count <= read_count + 7'd1;
      end

    assign line_tx_valid[p] = 1'b1;
    assign line_tx_word[p]  = (started && level != 7'd0) ? fifo[read_count[5:0]] : 80'h0;
  end

endmodule
