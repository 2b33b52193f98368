// Loopback stand-in for proto_top that exercises the testbench models alone.
module proto_top (
  input  wire             ref_clk_w,
  input  wire             ref_clk_e,
  input  wire             board_rst_n,
  input  wire [7:0]       rgmii_rxc,
  input  wire [7:0]       rgmii_rx_ctl,
  input  wire [7:0][3:0]  rgmii_rxd,
  output wire [7:0]       rgmii_txc,
  output wire [7:0]       rgmii_tx_ctl,
  output wire [7:0][3:0]  rgmii_txd,
  output wire             phy_mdc,
  inout  wire             phy_mdio,
  output wire             phy_rst_n,
  output wire [1:0]       line_tx_clk,
  output wire [1:0][4:0]  line_tx_d,
  input  wire [1:0]       line_rx_clk,
  input  wire [1:0][4:0]  line_rx_d,
  output wire             sdram_clk,
  output wire             sdram_cke,
  output wire             sdram_cs_n,
  output wire             sdram_ras_n,
  output wire             sdram_cas_n,
  output wire             sdram_we_n,
  output wire [1:0]       sdram_ba,
  output wire [12:0]      sdram_a,
  output wire [3:0]       sdram_dqm,
  inout  wire [31:0]      sdram_dq,
  input  wire             usb_clk,
  inout  wire [7:0]       usb_d,
  input  wire             usb_rxf_n,
  input  wire             usb_txe_n,
  output wire             usb_rd_n,
  output wire             usb_wr_n,
  output wire             usb_oe_n,
  output wire             usb_siwu_n,
  output wire [3:0]       led
);

  // CLOCKS
  wire gtx_clk, lock;
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(10), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(2), .CLKOS_DIV(4), .CLKOS_ENABLE("ENABLED")
  ) pll (
    .CLKI(ref_clk_w), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(!board_rst_n),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(), .CLKOS(gtx_clk), .CLKOS2(), .CLKOS3(), .LOCK(lock), .INTLOCK(), .REFCLK(),
    .CLKINTFB()
  );

  // RGMII LOOP
  // Received through the input DDR registers and sent again on the receive clock
  for (genvar c = 0; c < 8; c++) begin : g_rgmii
    wire [4:0] rise, fall;
    for (genvar b = 0; b < 5; b++) begin : g_bit
      wire pin_in  = (b == 4) ? rgmii_rx_ctl[c] : rgmii_rxd[c][b];
      wire pin_out;
      IDDRX1F capture (.D(pin_in), .SCLK(rgmii_rxc[c]), .RST(1'b0), .Q0(rise[b]), .Q1(fall[b]));
      ODDRX1F launch (.SCLK(rgmii_rxc[c]), .RST(1'b0), .D0(rise[b]), .D1(fall[b]), .Q(pin_out));
      if (b == 4) begin : g_ctl
        assign rgmii_tx_ctl[c] = pin_out;
      end else begin : g_data
        assign rgmii_txd[c][b] = pin_out;
      end
    end
    ODDRX1F clock_out (.SCLK(rgmii_rxc[c]), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc[c]));
  end

  assign phy_mdc   = 1'b0;
  assign phy_rst_n = board_rst_n;

  // LINE LOOP
  assign line_tx_clk = line_rx_clk;
  assign line_tx_d   = line_rx_d;

  // SDRAM IDLE
  ODDRX1F sdram_clock (.SCLK(gtx_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));
  assign sdram_cke   = 1'b1;
  assign sdram_cs_n  = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n  = 1'b1;
  assign sdram_ba    = 2'b00;
  assign sdram_a     = 13'd0;
  assign sdram_dqm   = 4'hF;

  // USB ECHO
  // Every byte read from the host is written back
  logic       have_byte = 1'b0;
  logic [7:0] held;
  logic       oe_n = 1'b1, rd_n = 1'b1, wr_n = 1'b1;

  always @(posedge usb_clk) begin
    wr_n <= 1'b1;
    if (!rd_n && !usb_rxf_n) begin
      held <= usb_d;
      have_byte <= 1'b1;
      rd_n <= 1'b1;
      oe_n <= 1'b1;
    end else if (have_byte) begin
      if (!usb_txe_n && wr_n) begin
        wr_n <= 1'b0;
        have_byte <= 1'b0;
      end
    end else if (!usb_rxf_n && oe_n) begin
      oe_n <= 1'b0;
    end else if (!oe_n) begin
      rd_n <= 1'b0;
    end
  end

  assign usb_oe_n   = oe_n;
  assign usb_rd_n   = rd_n;
  assign usb_wr_n   = wr_n;
  assign usb_siwu_n = 1'b1;
  assign usb_d      = !wr_n ? held : 8'hzz;

  assign led = {1'b0, lock, lock, lock};

endmodule
