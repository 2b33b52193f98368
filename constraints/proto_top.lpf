BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# CLOCKS
FREQUENCY PORT "ref_clk_w" 25.0 MHZ;
FREQUENCY PORT "ref_clk_e" 25.0 MHZ;
FREQUENCY PORT "rgmii_rxc[0]" 125.0 MHZ;
FREQUENCY PORT "rgmii_rxc[1]" 125.0 MHZ;
FREQUENCY PORT "rgmii_rxc[2]" 125.0 MHZ;
FREQUENCY PORT "rgmii_rxc[3]" 125.0 MHZ;
FREQUENCY PORT "rgmii_rxc[4]" 125.0 MHZ;
FREQUENCY PORT "rgmii_rxc[5]" 125.0 MHZ;
FREQUENCY PORT "rgmii_rxc[6]" 125.0 MHZ;
FREQUENCY PORT "rgmii_rxc[7]" 125.0 MHZ;
FREQUENCY PORT "line_rx_clk[0]" 250.0 MHZ;
FREQUENCY PORT "line_rx_clk[1]" 250.0 MHZ;
FREQUENCY PORT "usb_clk" 60.0 MHZ;
FREQUENCY NET "clk_core" 50.0 MHZ;
FREQUENCY NET "clk_gtx" 125.0 MHZ;
FREQUENCY NET "u_plls.tx_eclk_w" 250.0 MHZ;
FREQUENCY NET "u_plls.tx_eclk_e" 250.0 MHZ;
FREQUENCY NET "g_line[0].u_port.tx_sclk" 125.0 MHZ;
FREQUENCY NET "g_line[1].u_port.tx_sclk" 125.0 MHZ;
FREQUENCY NET "g_line[0].u_port.rx_sclk" 125.0 MHZ;
FREQUENCY NET "g_line[1].u_port.rx_sclk" 125.0 MHZ;

# BANKS
BANK 0 VCCIO 2.5 V;
BANK 1 VCCIO 2.5 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 3.3 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 3.3 V;
BANK 7 VCCIO 2.5 V;

# REF
LOCATE COMP "ref_clk_w" SITE "B3";
IOBUF PORT "ref_clk_w" IO_TYPE=LVCMOS25;
LOCATE COMP "ref_clk_e" SITE "AD32";
IOBUF PORT "ref_clk_e" IO_TYPE=LVCMOS33;
# RGMII
LOCATE COMP "rgmii_rxc[0]" SITE "C17";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxc[1]" SITE "A17";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxc[2]" SITE "A16";
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxc[3]" SITE "B16";
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxc[4]" SITE "A18";
IOBUF PORT "rgmii_rxc[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxc[5]" SITE "E17";
IOBUF PORT "rgmii_rxc[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxc[6]" SITE "D18";
IOBUF PORT "rgmii_rxc[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxc[7]" SITE "F18";
IOBUF PORT "rgmii_rxc[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[0]" SITE "D17";
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "B17";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "D16";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "C16";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "F16";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[0]" SITE "E16";
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_tx_ctl[0]" SITE "C15";
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[0]" SITE "A15";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[1]" SITE "F15";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[2]" SITE "D15";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[3]" SITE "B14";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[1]" SITE "A14";
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[4]" SITE "D14";
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[5]" SITE "C14";
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[6]" SITE "F14";
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[7]" SITE "E14";
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[1]" SITE "C13";
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_tx_ctl[1]" SITE "A13";
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[4]" SITE "F13";
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[5]" SITE "D13";
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[6]" SITE "B11";
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[7]" SITE "A11";
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[2]" SITE "D11";
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[8]" SITE "C11";
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[9]" SITE "F11";
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[10]" SITE "E11";
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[11]" SITE "B10";
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[2]" SITE "A10";
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_tx_ctl[2]" SITE "D10";
IOBUF PORT "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[8]" SITE "C10";
IOBUF PORT "rgmii_txd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[9]" SITE "F10";
IOBUF PORT "rgmii_txd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[10]" SITE "E10";
IOBUF PORT "rgmii_txd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[11]" SITE "C9";
IOBUF PORT "rgmii_txd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[3]" SITE "A9";
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[12]" SITE "F9";
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[13]" SITE "D9";
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[14]" SITE "B8";
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[15]" SITE "A8";
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[3]" SITE "D8";
IOBUF PORT "rgmii_txc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_tx_ctl[3]" SITE "C8";
IOBUF PORT "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[12]" SITE "F8";
IOBUF PORT "rgmii_txd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[13]" SITE "E8";
IOBUF PORT "rgmii_txd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[14]" SITE "B7";
IOBUF PORT "rgmii_txd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[15]" SITE "A7";
IOBUF PORT "rgmii_txd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[4]" SITE "C18";
IOBUF PORT "rgmii_rx_ctl[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[16]" SITE "F17";
IOBUF PORT "rgmii_rxd[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[17]" SITE "A19";
IOBUF PORT "rgmii_rxd[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[18]" SITE "B19";
IOBUF PORT "rgmii_rxd[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[19]" SITE "C19";
IOBUF PORT "rgmii_rxd[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[4]" SITE "D19";
IOBUF PORT "rgmii_txc[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_tx_ctl[4]" SITE "E19";
IOBUF PORT "rgmii_tx_ctl[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[16]" SITE "F19";
IOBUF PORT "rgmii_txd[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[17]" SITE "A20";
IOBUF PORT "rgmii_txd[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[18]" SITE "C20";
IOBUF PORT "rgmii_txd[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[19]" SITE "D20";
IOBUF PORT "rgmii_txd[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[5]" SITE "F20";
IOBUF PORT "rgmii_rx_ctl[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[20]" SITE "A22";
IOBUF PORT "rgmii_rxd[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[21]" SITE "B22";
IOBUF PORT "rgmii_rxd[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[22]" SITE "C22";
IOBUF PORT "rgmii_rxd[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[23]" SITE "D22";
IOBUF PORT "rgmii_rxd[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[5]" SITE "E22";
IOBUF PORT "rgmii_txc[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_tx_ctl[5]" SITE "F22";
IOBUF PORT "rgmii_tx_ctl[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[20]" SITE "A23";
IOBUF PORT "rgmii_txd[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[21]" SITE "B23";
IOBUF PORT "rgmii_txd[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[22]" SITE "C23";
IOBUF PORT "rgmii_txd[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[23]" SITE "D23";
IOBUF PORT "rgmii_txd[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[6]" SITE "E23";
IOBUF PORT "rgmii_rx_ctl[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[24]" SITE "F23";
IOBUF PORT "rgmii_rxd[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[25]" SITE "A24";
IOBUF PORT "rgmii_rxd[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[26]" SITE "C24";
IOBUF PORT "rgmii_rxd[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[27]" SITE "D24";
IOBUF PORT "rgmii_rxd[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[6]" SITE "F24";
IOBUF PORT "rgmii_txc[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_tx_ctl[6]" SITE "A25";
IOBUF PORT "rgmii_tx_ctl[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[24]" SITE "B25";
IOBUF PORT "rgmii_txd[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[25]" SITE "C25";
IOBUF PORT "rgmii_txd[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[26]" SITE "D25";
IOBUF PORT "rgmii_txd[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[27]" SITE "E25";
IOBUF PORT "rgmii_txd[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[7]" SITE "F25";
IOBUF PORT "rgmii_rx_ctl[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[28]" SITE "A26";
IOBUF PORT "rgmii_rxd[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[29]" SITE "B26";
IOBUF PORT "rgmii_rxd[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[30]" SITE "C26";
IOBUF PORT "rgmii_rxd[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[31]" SITE "D26";
IOBUF PORT "rgmii_rxd[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[7]" SITE "A28";
IOBUF PORT "rgmii_txc[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_tx_ctl[7]" SITE "A29";
IOBUF PORT "rgmii_tx_ctl[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[28]" SITE "A30";
IOBUF PORT "rgmii_txd[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[29]" SITE "A31";
IOBUF PORT "rgmii_txd[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[30]" SITE "B29";
IOBUF PORT "rgmii_txd[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[31]" SITE "B30";
IOBUF PORT "rgmii_txd[31]" IO_TYPE=LVCMOS25;
# PHY
LOCATE COMP "phy_mdc" SITE "B4";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdio" SITE "A2";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rst_n" SITE "A3";
IOBUF PORT "phy_rst_n" IO_TYPE=LVCMOS25;
# LINE
LOCATE COMP "line_rx_clk[0]" SITE "N6";
IOBUF PORT "line_rx_clk[0]" IO_TYPE=LVDS;
LOCATE COMP "line_rx_d[0]" SITE "N3";
IOBUF PORT "line_rx_d[0]" IO_TYPE=LVDS;
LOCATE COMP "line_rx_d[1]" SITE "K6";
IOBUF PORT "line_rx_d[1]" IO_TYPE=LVDS;
LOCATE COMP "line_rx_d[2]" SITE "H6";
IOBUF PORT "line_rx_d[2]" IO_TYPE=LVDS;
LOCATE COMP "line_rx_d[3]" SITE "L2";
IOBUF PORT "line_rx_d[3]" IO_TYPE=LVDS;
LOCATE COMP "line_rx_d[4]" SITE "K2";
IOBUF PORT "line_rx_d[4]" IO_TYPE=LVDS;
LOCATE COMP "line_tx_clk[0]" SITE "C5";
IOBUF PORT "line_tx_clk[0]" IO_TYPE=LVDS;
LOCATE COMP "line_tx_d[0]" SITE "D4";
IOBUF PORT "line_tx_d[0]" IO_TYPE=LVDS;
LOCATE COMP "line_tx_d[1]" SITE "B1";
IOBUF PORT "line_tx_d[1]" IO_TYPE=LVDS;
LOCATE COMP "line_tx_d[2]" SITE "F3";
IOBUF PORT "line_tx_d[2]" IO_TYPE=LVDS;
LOCATE COMP "line_tx_d[3]" SITE "F2";
IOBUF PORT "line_tx_d[3]" IO_TYPE=LVDS;
LOCATE COMP "line_tx_d[4]" SITE "H2";
IOBUF PORT "line_tx_d[4]" IO_TYPE=LVDS;
LOCATE COMP "line_rx_clk[1]" SITE "N27";
IOBUF PORT "line_rx_clk[1]" IO_TYPE=LVDS;
LOCATE COMP "line_rx_d[5]" SITE "N30";
IOBUF PORT "line_rx_d[5]" IO_TYPE=LVDS;
LOCATE COMP "line_rx_d[6]" SITE "K27";
IOBUF PORT "line_rx_d[6]" IO_TYPE=LVDS;
LOCATE COMP "line_rx_d[7]" SITE "H27";
IOBUF PORT "line_rx_d[7]" IO_TYPE=LVDS;
LOCATE COMP "line_rx_d[8]" SITE "L31";
IOBUF PORT "line_rx_d[8]" IO_TYPE=LVDS;
LOCATE COMP "line_rx_d[9]" SITE "K31";
IOBUF PORT "line_rx_d[9]" IO_TYPE=LVDS;
LOCATE COMP "line_tx_clk[1]" SITE "C28";
IOBUF PORT "line_tx_clk[1]" IO_TYPE=LVDS;
LOCATE COMP "line_tx_d[5]" SITE "D29";
IOBUF PORT "line_tx_d[5]" IO_TYPE=LVDS;
LOCATE COMP "line_tx_d[6]" SITE "B32";
IOBUF PORT "line_tx_d[6]" IO_TYPE=LVDS;
LOCATE COMP "line_tx_d[7]" SITE "F30";
IOBUF PORT "line_tx_d[7]" IO_TYPE=LVDS;
LOCATE COMP "line_tx_d[8]" SITE "F31";
IOBUF PORT "line_tx_d[8]" IO_TYPE=LVDS;
LOCATE COMP "line_tx_d[9]" SITE "H31";
IOBUF PORT "line_tx_d[9]" IO_TYPE=LVDS;
# SDRAM
LOCATE COMP "sdram_clk" SITE "AM28";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cke" SITE "AM29";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cs_n" SITE "AK28";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ras_n" SITE "AL28";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cas_n" SITE "AJ32";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_we_n" SITE "AK32";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[0]" SITE "AL30";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[1]" SITE "AM30";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[0]" SITE "AJ31";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[1]" SITE "AK31";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[2]" SITE "AL32";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[3]" SITE "AM31";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[4]" SITE "AG28";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[5]" SITE "AG29";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[6]" SITE "AH28";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[7]" SITE "AJ28";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[8]" SITE "AG30";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[9]" SITE "AH30";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[10]" SITE "AK29";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[11]" SITE "AK30";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[12]" SITE "AG32";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[0]" SITE "AB1";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[1]" SITE "AC1";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[2]" SITE "AB2";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[3]" SITE "AC2";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[4]" SITE "AC3";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[5]" SITE "AE2";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[6]" SITE "AD3";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[7]" SITE "AE3";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[8]" SITE "W2";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[9]" SITE "Y1";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[10]" SITE "AB3";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[11]" SITE "AB4";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[12]" SITE "AC5";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[13]" SITE "AD4";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[14]" SITE "AD6";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[15]" SITE "AE4";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[16]" SITE "AE5";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[17]" SITE "AE6";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[18]" SITE "AB5";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[19]" SITE "AB6";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[20]" SITE "AC7";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[21]" SITE "AD7";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[22]" SITE "AB7";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[23]" SITE "AC6";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[24]" SITE "W4";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[25]" SITE "Y4";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[26]" SITE "W5";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[27]" SITE "Y5";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[28]" SITE "Y6";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[29]" SITE "Y7";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[30]" SITE "T1";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[31]" SITE "U1";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[0]" SITE "V1";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[1]" SITE "W1";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[2]" SITE "R1";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[3]" SITE "T2";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33;
# USB
LOCATE COMP "usb_clk" SITE "P28";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_d[0]" SITE "T27";
IOBUF PORT "usb_d[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_d[1]" SITE "U26";
IOBUF PORT "usb_d[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_d[2]" SITE "R29";
IOBUF PORT "usb_d[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_d[3]" SITE "T28";
IOBUF PORT "usb_d[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_d[4]" SITE "T29";
IOBUF PORT "usb_d[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_d[5]" SITE "U28";
IOBUF PORT "usb_d[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_d[6]" SITE "U29";
IOBUF PORT "usb_d[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_d[7]" SITE "V27";
IOBUF PORT "usb_d[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rxf_n" SITE "V26";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "P31";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n" SITE "P30";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "R30";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_oe_n" SITE "T30";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_siwu_n" SITE "N32";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33;
# BOARD
LOCATE COMP "board_rst_n" SITE "AB32";
IOBUF PORT "board_rst_n" IO_TYPE=LVCMOS33;
# LED
LOCATE COMP "led[0]" SITE "AC32";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "AC30";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "AB31";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "AC31";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
