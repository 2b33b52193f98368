Interface of the prototype
==========================

Pins of proto_top
-----------------

Differential pairs are listed once, by their true pin. The complement pin is
placed by the tools next to it. Balls, banks and I/O standards are in the
pin and bank plan of the shell section.

========================  =====  ====  ===============================================
Port                      Dir    Pins  Meaning
========================  =====  ====  ===============================================
ref_clk_w                 in     1     25 MHz reference, west PLL input
ref_clk_e                 in     1     25 MHz reference, east PLL input
board_rst_n               in     1     board reset, active low
rgmii_rxc[7:0]            in     8     RGMII receive clocks, 125 MHz from the PHYs
rgmii_rx_ctl[7:0]         in     8     RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
rgmii_rxd[7:0][3:0]       in     32    receive data, DDR
rgmii_txc[7:0]            out    8     transmit clocks, 125 MHz
rgmii_tx_ctl[7:0]         out    8     TX_EN, then TX_EN xor TX_ER
rgmii_txd[7:0][3:0]       out    32    transmit data, DDR
phy_mdc                   out    1     management clock
phy_mdio                  inout  1     management data
phy_rst_n                 out    1     PHY reset
line_tx_clk[1:0]          out    4     forwarded 250 MHz clock, LVDS (0 west, 1 east)
line_tx_d[1:0][4:0]       out    20    line data lanes, LVDS, 500 Mb/s
line_rx_clk[1:0]          in     4     forwarded clock from the far end, LVDS
line_rx_d[1:0][4:0]       in     20    received lanes, LVDS
sdram_clk                 out    1     SDRAM clock, 125 MHz
sdram_cke                 out    1     clock enable
sdram_cs_n                out    1     chip select
sdram_ras_n               out    1     row address strobe
sdram_cas_n               out    1     column address strobe
sdram_we_n                out    1     write enable
sdram_ba[1:0]             out    2     bank address
sdram_a[12:0]             out    13    address
sdram_dqm[3:0]            out    4     byte masks
sdram_dq[31:0]            inout  32    data
usb_clk                   in     1     60 MHz from the FIFO chip
usb_d[7:0]                inout  8     FIFO data
usb_rxf_n                 in     1     data available to read
usb_txe_n                 in     1     space available to write
usb_rd_n                  out    1     read strobe
usb_wr_n                  out    1     write strobe
usb_oe_n                  out    1     FIFO drives usb_d
usb_siwu_n                out    1     send immediate
led[3:0]                  out    4     status: PLL lock, west lock, east lock, trace triggered
========================  =====  ====  ===============================================

That is 226 pins.
