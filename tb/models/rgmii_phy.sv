`timescale 1ps / 1ps
// RGMII PHY in RGMII-ID mode with its own 125 MHz clock and a frame source and sink.
module rgmii_phy #(
  parameter int PORT = 0
) (
  // a rising edge starts a frame on the next byte
  input  logic       kick,
  // toward the FPGA
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  // from the FPGA
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  import "DPI-C" function int  tb_phy_tx_start(input int port, input int forced);
  import "DPI-C" function int  tb_phy_tx_byte(input int port, input int index);
  import "DPI-C" function int  tb_phy_tx_gap(input int port);
  import "DPI-C" function int  tb_phy_tx_error_at(input int port);
  import "DPI-C" function void tb_phy_rx_byte(input int port, input int value);
  import "DPI-C" function void tb_phy_rx_end(input int port, input int error, input int preamble,
                                             input int gap);
  import "DPI-C" function int  tb_phy_clock_on(input int port, input longint now_ps);
  import "DPI-C" function real tb_phy_ppm(input int port);

  real ppm = 0.0;              // positive runs fast
  bit  kick_pending = 1'b0;

  always @(posedge kick) kick_pending = 1'b1;
  bit  clock_on = 1'b1;        // cleared to pull the receive clock

  // RECEIVE TOWARD THE FPGA
  // RGMII-ID puts the clock edge a quarter period after the data changes.
  real now_edge;
  real quarter;

  task automatic advance();
    longint wait_ps;
    quarter = 8000.0 / (4.0 * (1.0 + ppm * 1.0e-6));
    now_edge = now_edge + quarter;
    wait_ps = longint'(now_edge - $realtime + 0.5);
    if (wait_ps > 0) #(wait_ps);
  endtask

  task automatic send_byte(input logic [7:0] value, input logic valid, input logic error);
    clock_on = tb_phy_clock_on(PORT, longint'($time)) != 0;
    if (!clock_on) begin
      value = 8'h00;
      valid = 1'b0;
      error = 1'b0;
    end
    rxd    = value[3:0];
    rx_ctl = valid;
    advance();
    rxc = clock_on;
    advance();
    rxd    = value[7:4];
    rx_ctl = valid ^ error;
    advance();
    rxc = 1'b0;
    advance();
  endtask

  // A pulled clock cuts the frame in progress, and the first frame after
  // the clock returns starts on its very first edge.
  bit cut;

  task automatic send_frame_byte(input logic [7:0] value, input logic error);
    if (!cut) begin
      send_byte(value, 1'b1, error);
      cut = !clock_on;
    end
  endtask

  initial begin
    int length;
    int gap;
    int error_at;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'd0;
    now_edge = 1000.0 * (PORT + 1);
    ppm = tb_phy_ppm(PORT);
    forever begin
      if (tb_phy_clock_on(PORT, longint'($time)) == 0) begin
        send_byte(8'h00, 1'b0, 1'b0);
        continue;
      end
      length = tb_phy_tx_start(PORT, int'(kick_pending));
      kick_pending = 1'b0;
      if (length == 0) begin
        gap = tb_phy_tx_gap(PORT);
        repeat (gap) if (!kick_pending) send_byte(8'h00, 1'b0, 1'b0);
      end else begin
        error_at = tb_phy_tx_error_at(PORT);
        cut = 1'b0;
        repeat (7) send_frame_byte(8'h55, 1'b0);
        send_frame_byte(8'hD5, 1'b0);
        for (int i = 0; i < length; i++)
          send_frame_byte(8'(tb_phy_tx_byte(PORT, i)), i == error_at);
        gap = tb_phy_tx_gap(PORT);
        repeat (gap < 12 ? 12 : gap) send_byte(8'h00, 1'b0, 1'b0);
      end
    end
  end

  // TRANSMIT FROM THE FPGA
  // The PHY delays TXC by 2 ns inside, so data is taken 2 ns after each edge.
  logic txc_late;
  tb_delay txc_delay (.in(txc), .out(txc_late));
  initial txc_delay.set_delay(2000, 0, 1);

  logic [3:0] low_nibble;
  logic       enable_rise;
  int         state = 0;       // 0 idle, 1 preamble, 2 frame
  int         preamble = 0;
  int         idle_bytes = 1000;
  int         gap_before = 0;
  bit         frame_error = 1'b0;

  always @(posedge txc_late) begin
    low_nibble  <= txd;
    enable_rise <= tx_ctl;
  end

  always @(negedge txc_late) begin
    logic [7:0] value;
    logic       error;
    value = {txd, low_nibble};
    error = enable_rise ^ tx_ctl;
    if (!enable_rise) begin
      if (state == 2 || state == 1) begin
        tb_phy_rx_end(PORT, int'(frame_error), preamble, gap_before);
        idle_bytes = 0;
      end
      state = 0;
      idle_bytes++;
    end else begin
      if (error) frame_error = 1'b1;
      case (state)
        0: begin
          gap_before = idle_bytes;
          frame_error = error;
          preamble = 0;
          state = 1;
          if (value == 8'h55) preamble = 1;
          else if (value == 8'hD5) state = 2;
          else frame_error = 1'b1;
        end
        1: begin
          if (value == 8'h55) preamble++;
          else if (value == 8'hD5) state = 2;
          else frame_error = 1'b1;
        end
        default: tb_phy_rx_byte(PORT, int'(value));
      endcase
    end
  end

endmodule
