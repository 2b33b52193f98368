`timescale 1ps / 1ps
// FT232H in synchronous 245 FIFO mode, with the host side kept in the harness.
module ft232h_fifo (
  output logic       usb_clk,
  inout  wire  [7:0] usb_d,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n
);

  import "DPI-C" function int  tb_usb_to_device(input longint now_ps);  // next byte or -1
  import "DPI-C" function void tb_usb_to_device_pop();
  import "DPI-C" function int  tb_usb_from_device_space(input longint now_ps);
  import "DPI-C" function void tb_usb_from_device(input int value);
  import "DPI-C" function void tb_usb_send_immediate();
  import "DPI-C" function int  tb_usb_clock_on(input longint now_ps);

  // CLOCK
  // 60 MHz from the chip, 16.667 ns
  logic clock_on = 1'b1;
  tb_clock #(.NOMINAL_PS(16666.667), .START_PS(500.0)) clock (.enable(clock_on), .clk(usb_clk));

  // The clock can be stopped from the harness, checked once a microsecond
  always #1_000_000 clock_on = tb_usb_clock_on(longint'($time)) != 0;

  // DATA BUS
  // The chip drives the bus only while OE# is low.
  logic [7:0] drive_value = 8'h00;
  logic       drive_on;
  assign drive_on = !usb_oe_n;
  assign usb_d = drive_on ? drive_value : 8'hzz;

  int head;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  // Outputs follow the rising edge by 3 ns, inside the chip's 1 to 7 ns
  always @(posedge usb_clk) begin
    bit took_read;
    took_read = !usb_rd_n && !usb_oe_n && !usb_rxf_n;
    if (took_read) tb_usb_to_device_pop();
    if (!usb_wr_n && !usb_txe_n) tb_usb_from_device(int'(usb_d));
    if (!usb_siwu_n) tb_usb_send_immediate();
    #3000;
    head = tb_usb_to_device(longint'($time));
    usb_rxf_n = head < 0;
    drive_value = (head < 0) ? 8'h00 : 8'(head);
    usb_txe_n = tb_usb_from_device_space(longint'($time)) == 0;
  end

endmodule
