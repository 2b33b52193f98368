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

Ports of psx_subsys
-------------------

All ports are synchronous to ``clk`` (50 MHz). ``rst_n`` resets the whole
subsystem. The per-port resets come from the shell already synchronized to
``clk``. Port widths of the eight clients and two lines are packed arrays
indexed by port number (``[7:0]`` and ``[1:0]``). Line port 0 is west and
line port 1 is east.

=====================  =====  ====================================================
Port                   Dir    Meaning
=====================  =====  ====================================================
clk                    in     core clock, 50 MHz
rst_n                  in     subsystem reset, asynchronous assert
cli_rst_n[c]           in     client ``c`` receive side in reset (shell bridge reset)
cli_rx_valid[c]        in     client receive word valid
cli_rx_ready[c]        out    classifier takes the word
cli_rx_data[c][31:0]   in     frame bytes, earliest byte in bits 31:24
cli_rx_first[c]        in     first word of a frame
cli_rx_last[c]         in     last word of a frame
cli_rx_keep[c][1:0]    in     bytes used in the last word, minus one
cli_rx_len[c][10:0]    in     frame length in bytes with FCS, valid with first
cli_tx_valid[c]        out    client transmit word valid
cli_tx_ready[c]        in     shell bridge takes the word
cli_tx_data[c][31:0]   out    frame bytes, earliest byte in bits 31:24
cli_tx_first[c]        out    first word of a frame
cli_tx_last[c]         out    last word of a frame
cli_tx_keep[c][1:0]    out    bytes used in the last word, minus one
line_tx_valid[p]       out    80-bit line word valid, held high once started
line_tx_ready[p]       in     shell bridge takes the word
line_tx_word[p][79:0]  out    next 80 bits of the line stream
line_rx_rst_n[p]       in     line ``p`` receive side in reset (clock loss)
line_rx_lock[p]        in     shell lanes deskewed and word-aligned
line_rx_valid[p]       in     80-bit word valid, no back-pressure
line_rx_sob[p]         in     word is the first of a block (shell FAW search)
line_rx_word[p][79:0]  in     received 80 bits
reg_req                in     register access, one-cycle pulse
reg_we                 in     write
reg_addr[15:0]         in     word address
reg_wdata[31:0]        in     write data
reg_ack                out    access done, one-cycle pulse
reg_rdata[31:0]        out    read data, valid with ack
trace_*                out    trace taps, listed in the trace section
=====================  =====  ====================================================

A client word has four bytes. In the last word of a frame only the top
``keep + 1`` bytes are used. The shell offers a frame to ``cli_rx`` only when
it is complete in its receive FIFO with a good FCS, so ``cli_rx_len`` is known
at the first word and a frame never stalls on the client clock.

Registers
---------

The host reaches every register through the command protocol of the host
bridge section. Addresses are 16-bit word addresses. The register block of
the subsystem decodes ``reg_addr[15:12]``:

=======  ==============================================  =====================
Block    Unit                                            Register map
=======  ==============================================  =====================
0x0      global                                          below
0x1      queue manager and cross-connect table           queue manager section
0x2      scheduler, line 0 (west)                        scheduler section
0x3      scheduler, line 1 (east)                        scheduler section
0x4      framer and deframer, line 0                     line section
0x5      framer and deframer, line 1                     line section
0x6      clients, ``reg_addr[10:8]`` is the port and     client section
         ``reg_addr[7]`` selects egress
0x8      trace taps and triggers                         trace section
0xF      shell registers, answered in the host bridge    host bridge section
=======  ==============================================  =====================

A unit acks within 16 cycles. An access to an unmapped block is acked at once
with read data 0. An access with no ack after 64 cycles ends with read data
0xBAD0BAD0 and sets the sticky time-out bit. Tables larger than a few
registers are reached indirectly through a select register and a data
register.

Global block:

=======  ==========  =====  ===============================================
Address  Name        Type   Meaning
=======  ==========  =====  ===============================================
0x0000   IDENT       r      0x50535831
0x0001   VERSION     r      0x00010000
0x0002   SCRATCH     rw     free for the host
0x0003   ERROR       r/w1c  15:0 address of the last timed-out access,
                            16 time-out (write 1 to clear)
=======  ==========  =====  ===============================================

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. The rule itself is stated once, in the section named.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Requests
     - Outcome
     - Section
   * - Host load of a service written while the slot-0 sweep passes it
     - Applied in this sweep if written before its group is swept, else at
       the next slot 0. The last value written before the sweep reads it wins.
     - scheduler
   * - Host load and rate swap of one service in the same slot-0 request
     - Both apply, load first, so the service ends with the swap's rate and
       accumulator and the load's line-to-line flag.
     - scheduler
   * - Two commits on one line port
     - The second is refused while a change is pending or a relay is armed,
       counted in ``CHG_REFUSED`` with its reason, and the message is kept.
       While the relay decides a match, the relay's time-out and host
       operations wait, so a disarm that meets a match finds it decided and
       does nothing.
     - line
   * - Enqueue and dequeue on one queue
     - The list engine runs one operation at a time, dequeues before
       enqueues, and a decision for an empty queue is answered idle.
     - queue manager
   * - Line-to-line and segmenter containers for the write port
     - Line-to-line sources go first and alternate, segmenters follow in
       round robin, and a line-to-line container waits at most 8 cycles.
     - queue manager
   * - Enqueue notification and the sweep of the same service
     - Counted by the sweep of a group only when it arrived at least one
       cycle before that group is swept.
     - scheduler
   * - Register access in the first cycle after a reset ends
     - Accepted and answered normally. A subsystem access that arrives while
       ``psx_subsys`` is in reset is held by the host bridge and asserted on
       ``reg_req`` in the second cycle with ``rst_n`` high. If the reset lasts
       128 cycles beyond its arrival, it ends with a bus error and the in-reset
       flag. An access that arrives while a unit inside the subsystem is in
       reset is answered by the time-out.
     - resets
   * - PHY management command while a frame is on the wire
     - Refused. The frame goes on, the write is answered as usual and
       ``MDIO_STATUS`` bits 15:8 count it.
     - client shell
   * - Trace readout during capture
     - The order is free. READ_DATA answers from the prefetch, which reads
       up to 30 words beyond READ_ADDRESS ahead of the host, so a word that
       its stream writes after the prefetch has read it is returned with its
       old contents, and one written before with the new. A word below a
       pointer value that the host has read is returned as written. The
       writes go on, and their buffers allow for two readout bursts in every
       round of the controller.
     - trace
   * - READ_ADDRESS written while readout bursts for the previous address
       are planned or in flight
     - The new address wins. Words of bursts offered before the write are
       dropped, and READ_DATA returns the words from the new address on.
     - trace
   * - Host write to ``TX_TABLE`` within 512 cycles of ``rst_n``
     - The clear of the active table after reset wins for a tag it has not
       yet written, and the host write wins for a tag it has passed.
     - line
