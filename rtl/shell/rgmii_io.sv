// DDR I/O cells of one RGMII port.
module rgmii_io (
  // PINS
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  // RECEIVE, ON RXC
  output logic       rx_clk,
  output logic       rx_dv,
  output logic       rx_err,
  output logic [7:0] rx_data,

  // TRANSMIT, ON GTX
  input  logic       gtx_clk,
  input  logic       tx_en,
  input  logic       tx_err,
  input  logic [7:0] tx_data
);

  // RECEIVE CELLS
  // The PHY delays RXC by itself (RGMII-ID), so the pin clock samples the
  // data directly. Q0 is the rising-edge nibble, Q1 the falling one.
  logic [3:0] rise_nibble, fall_nibble;
  logic       ctl_rise, ctl_fall;

  assign rx_clk = rgmii_rxc;

  IDDRX1F u_rx_ctl (
    .D    (rgmii_rx_ctl),
    .SCLK (rx_clk),
    .RST  (1'b0),
    .Q0   (ctl_rise),
    .Q1   (ctl_fall)
  );

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_rxd (
      .D    (rgmii_rxd[i]),
      .SCLK (rx_clk),
      .RST  (1'b0),
      .Q0   (rise_nibble[i]),
      .Q1   (fall_nibble[i])
    );
  end

  always_ff @(posedge rx_clk) begin
    rx_dv   <= ctl_rise;
    rx_err  <= ctl_rise ^ ctl_fall;
    rx_data <= {fall_nibble, rise_nibble};
  end

  // TRANSMIT CELLS
  // TXC leaves edge-aligned with the data because the PHY adds its own delay
  ODDRX1F u_txc (
    .D0   (1'b1),
    .D1   (1'b0),
    .SCLK (gtx_clk),
    .RST  (1'b0),
    .Q    (rgmii_txc)
  );

  ODDRX1F u_tx_ctl (
    .D0   (tx_en),
    .D1   (tx_en ^ tx_err),
    .SCLK (gtx_clk),
    .RST  (1'b0),
    .Q    (rgmii_tx_ctl)
  );

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (
      .D0   (tx_data[i]),
      .D1   (tx_data[i+4]),
      .SCLK (gtx_clk),
      .RST  (1'b0),
      .Q    (rgmii_txd[i])
    );
  end

endmodule
