// Bidirectional pad cells of the USB FIFO data bus.
module usb_io (
  inout  wire  [7:0] usb_d,
  input  logic [7:0] d_out,
  input  logic       d_oe,        // drive usb_d
  output logic [7:0] d_in
);

  for (genvar i = 0; i < 8; i++) begin : g_pad
    BB u_pad (
      .I (d_out[i]),
      .T (!d_oe),
      .O (d_in[i]),
      .B (usb_d[i])
    );
  end

endmodule
