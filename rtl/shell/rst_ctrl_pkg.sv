// Soft reset bit positions shared by the reset controller and the shell registers.
package rst_ctrl_pkg;

  localparam int SOFT_CORE     = 0;
  localparam int SOFT_GTX      = 1;
  localparam int SOFT_RGMII_RX = 2;    // 2 to 9, one per client
  localparam int SOFT_LINE_TX  = 10;   // 10 west, 11 east
  localparam int SOFT_LINE_RX  = 12;   // 12 west, 13 east
  localparam int SOFT_BITS     = 14;

endpackage
