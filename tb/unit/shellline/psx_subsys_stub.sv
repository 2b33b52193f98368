// Boundary stand-in of the subsystem for shell lint and tests.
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
  assign cli_rx_ready  = '1;
  assign cli_tx_valid  = '0;
  assign cli_tx_data   = '0;
  assign cli_tx_first  = '0;
  assign cli_tx_last   = '0;
  assign cli_tx_keep   = '0;
  assign line_tx_valid = '1;
  assign line_tx_word  = '0;
  assign reg_ack       = 1'b0;
  assign reg_rdata     = '0;
  assign {trace_hdr_valid, trace_hdr_data, trace_dec_valid, trace_dec_data} = '0;
  assign {trace_pay_valid, trace_pay_data, trace_triggered, trace_stopped} = '0;
  logic unused;
  assign unused = ^{clk, rst_n, cli_rst_n, cli_rx_valid, cli_rx_data, cli_rx_first, cli_rx_last,
                    cli_rx_keep, cli_rx_len, cli_tx_ready, line_tx_ready, line_rx_rst_n,
                    line_rx_lock, line_rx_valid, line_rx_sob, line_rx_word, reg_req, reg_we,
                    reg_addr, reg_wdata};
endmodule
