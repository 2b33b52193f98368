// Loopback stand-in of the subsystem, which keeps every shell data path for timing.
module psx_subsys (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        cli_rst_n,
  input  logic [7:0]        cli_rx_valid,
  output logic [7:0]        cli_rx_ready,
  input  logic [7:0][31:0]  cli_rx_data,
  input  logic [7:0]        cli_rx_first,
  input  logic [7:0]        cli_rx_last,
  input  logic [7:0][1:0]   cli_rx_keep,
  input  logic [7:0][10:0]  cli_rx_len,
  output logic [7:0]        cli_tx_valid,
  input  logic [7:0]        cli_tx_ready,
  output logic [7:0][31:0]  cli_tx_data,
  output logic [7:0]        cli_tx_first,
  output logic [7:0]        cli_tx_last,
  output logic [7:0][1:0]   cli_tx_keep,
  output logic [1:0]        line_tx_valid,
  input  logic [1:0]        line_tx_ready,
  output logic [1:0][79:0]  line_tx_word,
  input  logic [1:0]        line_rx_rst_n,
  input  logic [1:0]        line_rx_lock,
  input  logic [1:0]        line_rx_valid,
  input  logic [1:0]        line_rx_sob,
  input  logic [1:0][79:0]  line_rx_word,
  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              trace_hdr_valid,
  output logic [63:0]       trace_hdr_data,
  output logic              trace_dec_valid,
  output logic [31:0]       trace_dec_data,
  output logic              trace_pay_valid,
  output logic [31:0]       trace_pay_data,
  output logic              trace_triggered,
  output logic              trace_stopped
);
  // Client frames go back out of the same port, line words out of the
  // same line port, so that no FIFO of the shell is optimized away
  assign cli_rx_ready = cli_tx_ready;

  always_ff @(posedge clk) begin
    cli_tx_valid  <= cli_rx_valid & cli_rst_n;
    cli_tx_data   <= cli_rx_data;
    cli_tx_first  <= cli_rx_first;
    cli_tx_last   <= cli_rx_last;
    cli_tx_keep   <= cli_rx_keep ^ {8{cli_rx_len[0][1:0]}};
    for (int p = 0; p < 2; p++) begin
      line_tx_valid[p] <= line_rx_valid[p] & line_rx_rst_n[p] & line_rx_lock[p];
      line_tx_word[p]  <= line_rx_word[p] ^ {79'h0, line_rx_sob[p]} ^ {80{line_tx_ready[p]}};
    end
    reg_ack   <= reg_req;
    reg_rdata <= reg_wdata ^ {reg_addr, 15'h0, reg_we} ^ 32'(cli_rx_len[7]);
  end

  assign {trace_hdr_valid, trace_hdr_data, trace_dec_valid, trace_dec_data} = '0;
  assign {trace_pay_valid, trace_pay_data, trace_triggered, trace_stopped} = '0;

  logic unused;
  assign unused = ^{rst_n, cli_rx_len};
endmodule
