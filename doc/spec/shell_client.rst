Client shell
------------

Each of the eight client ports has one ``mac_client_adapter``. It holds the
RGMII I/O cells (``rgmii_io``), a receive MAC on the port's own RXC, a
transmit MAC on the shared 125 MHz gtx clock, and two frame FIFOs that are
also the speed bridges to the 50 MHz core clock. Every frame crosses whole.
The receive FIFO shows a frame to the core only once its FCS and length are
known to be good, and the transmit FIFO shows a frame to the MAC only once
its last word has arrived, so the wire side can never underrun.

The PHYs run RGMII-ID, so the receive cells sample with RXC straight from the
pin and the transmit clock leaves edge-aligned with the data through an
ODDRX1F. The 2 ns delays inside the PHY are assumed figures of the I/O
budget. Device primitives appear only in ``rgmii_io``.

Ports
~~~~~

=====================  =====  ===========  ============================================
Port                   Dir    Domain       Meaning
=====================  =====  ===========  ============================================
rgmii_rxc              in     pin          receive clock from the PHY
rgmii_rx_ctl           in     pin          RX_DV, then RX_DV xor RX_ER
rgmii_rxd[3:0]         in     pin          receive data, DDR
rgmii_txc              out    pin          forwarded transmit clock
rgmii_tx_ctl           out    pin          TX_EN, then TX_EN xor TX_ER
rgmii_txd[3:0]         out    pin          transmit data, DDR
gtx_clk                in     gtx          125 MHz from the west PLL
clk                    in     core         50 MHz core clock
rx_arst_n              in     any          receive domain reset (PLL lock, board
                                           reset, RXC loss, soft reset)
tx_arst_n              in     any          gtx side of this port
core_arst_n            in     any          core side of this port (subsystem reset)
count_arst_n           in     any          event tallies, host reset only
cli_rst_n              out    core         to ``psx_subsys``
cli_rx_*               out    core         receive words, see the subsystem boundary
cli_tx_*               in     core         transmit words, see the subsystem boundary
mac_tally[47:0]        out    core         eight 6-bit event tallies, to the host bridge
=====================  =====  ===========  ============================================

Parameters are ``FIFO_WORDS`` (1024) and ``WATERMARK`` (512 words). Each
``*_arst_n`` is asserted asynchronously and released inside the adapter
through a reset synchronizer on its own clock.

Receive
~~~~~~~

The MAC registers RX_DV, RX_ER and the byte from the I/O cells. A frame starts
at an SFD (0xD5) only if every byte since RX_DV rose was 0x55, so a frame that
was already on the wire when the port left reset is ignored. Bytes from the
destination address through the FCS are stored, four to a word with the
earliest byte in bits 31:24. The first word of each frame is a header slot,
which is patched with the length in bytes once the frame has ended. The CRC
runs over all stored bytes, and a good frame leaves the residue 0xDEBB20E3.

When RX_DV falls the frame is committed or discarded:

======================================  ===========  ===============
Condition, in priority order            Result       Counter
======================================  ===========  ===============
FIFO full at any word of the frame      discarded    rx_overflow
more than 1522 bytes                    discarded    rx_oversize
fewer than 64 bytes                     discarded    rx_runt
bad FCS, or RX_ER during the frame      discarded    rx_fcs_error
otherwise                               committed    rx_frames
======================================  ===========  ===============

A frame that arrives while the receive bridge is in reset counts as an
overflow. On the core side the adapter reads the header word, presents
``cli_rx_len`` with the first data word, and derives ``cli_rx_last`` and
``cli_rx_keep`` from the length. One header cycle per frame leaves 1.6 Gb/s
of read bandwidth against the 1 Gb/s written, so a frame never stalls on the
client clock. The FIFO shows the words of a committed frame one per RXC clock
(8 ns), faster than the core can take them (20 ns), so the core waits only
for the first word. The 1024-word FIFO holds two largest frames and part of a
third.

Transmit
~~~~~~~~

Core words enter a 1024 by 35-bit frame FIFO (``last``, ``keep`` and four
bytes). A frame is committed with its last word. The MAC copies the FIFO head
into a register, because the block RAM output is too slow to steer the read
enable within one gtx clock. It starts a frame only when the frame's first
word is in that register, and sends seven bytes of 0x55, the SFD, the frame
bytes as carried (the FCS included, never recomputed) and then the gap. The
FIFO shows no word of a frame before the frame is committed, and then one
word per core clock (20 ns), while the MAC sends a word in 32 ns. Once the
first word has arrived, every later word is therefore there before it is
needed.

The gap is 12 byte times, or 11 when the FIFO's read level (``rd_level``)
is above 512 words at the end of a frame. That level leaves out the frame
being written and trails the committed words by the part of a frame not yet
published, and the two together never exceed one largest frame (381 words).
The gap is therefore shortened at the latest when the FIFO holds
512 + 381 = 893 words and the few still in the crossing, well below the
1,023 words it takes, and a level that lags only postpones a short gap.

The far client's clock can be 100 ppm fast against gtx. One byte saved per
largest frame (1522 bytes, 1542 byte times with preamble and gap) gives
1/1542, or 649 ppm, of extra rate, and 1/84 (11,900 ppm) with 64-byte
frames, so a 100 ppm surplus needs a short gap on about one largest frame in
6.5. The gap never drops below 11 byte times.

Bridge
~~~~~~

``bridge_frame_fifo`` is an asynchronous FIFO with binary pointers that cross
as Gray codes through two-flop synchronizers. The Gray to binary conversion
and the fill levels are registered, so each side sees the other's pointer
three clocks late and stops one word short of full. The read side has
first-word fall-through on the registered memory output. On the write side a
commit takes every word written so far, a discard rewinds to the last
commit, and a patch overwrites the first uncommitted word.
``bridge_async_fifo`` is the same FIFO with a commit on every word, for plain
word streams such as the line words. Width conversion is done outside the
FIFO, by the MAC's byte packing.

A Gray pointer may only move by one code per clock of its own side, because
a code that changes in several bits can be sampled as a value it never
held. A commit moves the commit pointer by a whole frame, so the read side
is given a published pointer instead, which follows the registered commit
pointer by one word per write clock. As a result:

- The first word of a commit is published two write clocks after the
  commit, and the last word of an ``n``-word commit ``n - 1`` write clocks
  after the first. Words of an earlier commit that are still being
  published go first.
- A frame is written at one word per clock at most, so the words written
  but not yet published never exceed the longest frame or record.
- ``rd_level`` counts published words. It can trail the committed words by
  up to one frame, and every decision taken from it must be one that a
  lagging level only delays.

The receive FIFO sets ``WRITE_REG``, which registers the memory write port,
because the block RAM can be placed far from the MAC and its write address
would otherwise end a long path from the frame checks. A word then reaches
the memory one write clock after it is taken, which is the clock in which
the published pointer can first pass it. The read side therefore never sees
a word before it is written, and the option does not change when words are
shown.

=================  =====  ======================================================
Port               Dir    Meaning
=================  =====  ======================================================
wr_clk, rd_clk     in     the two clocks
wr_rst_n           in     write domain reset, any domain
rd_rst_n           in     read domain reset, any domain
wr_active          out    write side out of reset and has seen the read side out
rd_active          out    the same for the read side
wr_valid           in     write request
wr_ready           out    low while not active or full
wr_data            in     word
wr_level           out    words held, seen from the write side, one clock late
rd_valid           out    low while not active or empty
rd_ready           in     read request
rd_data            out    word
rd_level           out    words readable, seen from the read side, one clock late
=================  =====  ======================================================

Parameters are ``WIDTH``, ``DEPTH`` (a power of two) and ``WRITE_REG``
(default off). A 16-word FIFO of 80-bit words uses 20 distributed RAM cells,
41 LUTs, 17 carry cells and 157 flip-flops.

Reset protocol
~~~~~~~~~~~~~~

A reset of either side clears both sides' pointers and synchronizers at once.
Each side holds a reset synchronizer whose asynchronous clear is the AND of
the two domain resets, so the joint reset works even while the other clock is
stopped. After release, each side stays not-ready until a flag from the other
side, raised one clock after that side's release, has passed its own two-flop
synchronizer. Every word present at the reset is lost, and no word written
before it can be read after it.

For the case of a 16-word FIFO with both pointers at 21, a write-side reset
clears the read pointer as well, so nothing is read until new words arrive.
The testbench builds exactly this state before it resets the write side.

A reset cuts frames as follows:

- Receive domain reset. The partial frame on the wire is lost, and frames not
  yet read by the core are flushed. ``cli_rst_n`` falls, and the subsystem
  must drop the frame it was reading. The next word after ``cli_rst_n`` rises
  is a first word.
- Core side reset. Frames in both FIFOs are lost. A frame on the wire is
  ended by the transmit MAC with one byte of TX_ER, so the far end drops it.
- gtx reset. The transmit MAC stops at once, which truncates the frame on the
  wire, and the transmit FIFO is flushed.
- After any restart of the transmit bridge, words are taken and dropped until
  the next ``cli_tx_first``, so the tail of a cut frame is never sent.

``cli_rst_n`` is the core-side ``rd_active`` of the receive FIFO, registered
once more on the core clock. It is low while the receive domain, the core
side of the port, or the bridge between them is in reset, and one clock
longer. It rises one clock after ``rd_active``, and the first word on
``cli_rx`` comes no earlier, because taking the length word takes that clock.
In the clock after ``rd_active`` falls ``cli_rx_valid`` is already low, since
the FIFO's read side is reset at the same time.

Counters
~~~~~~~~

Each MAC event increments a 6-bit tally in its own domain (receive or gtx).
A receive event is registered and reaches its tally one RXC clock after the
frame's commit or discard, so a receive domain reset in that clock loses the
event. The tally crosses to the core clock in Gray code, and the 32-bit
counters are kept in the host bridge. Tallies are reset only by
``count_arst_n``, never by a domain reset, so the tally and its reader always
agree. Tally order in ``mac_tally`` is rx_frames, rx_fcs_error, rx_runt,
rx_oversize, rx_overflow, tx_frames, tx_short_gap, tx_abort.

Clock crossings
~~~~~~~~~~~~~~~

=================================  ============  ======================  ================================
Crossing                           Direction     Synchronizer            Bound on routed delay
=================================  ============  ======================  ================================
receive FIFO published pointer     RXC to core   Gray, two flops         bus skew under one RXC period
receive FIFO read pointer          core to RXC   Gray, two flops         bus skew under 8 ns
transmit FIFO pointers             core and gtx  Gray, two flops         bus skew under 8 ns
FIFO memory, write to read port    any           none, pointer ordered   under two read clock periods
joint reset                        both ways     reset synchronizer      none, asynchronous assert
active flags                       both ways     two flops, static       none
event tallies                      RXC and gtx   Gray, two flops         bus skew under 8 ns
                                   to core
=================================  ============  ======================  ================================

A word is read at least two read clocks after its pointer was published, so
the memory path needs no timing of its own beyond that bound. Every Gray
pointer and tally of this table moves by at most one code per clock of its
source side.

Results
~~~~~~~

The unit tests are in ``tb/unit/shellhost`` (``make test``) and run under
Verilator with the ECP5 models of ``tb/ecp5``.

===========  =================================================================  ======
Testbench    Cases                                                              Checks
===========  =================================================================  ======
tb_mac       loopback through the DDR cells of 40 frames of 64 to 1522 bytes,   240
             drops of bad FCS, RX_ER, runts and oversize frames from a PHY
             100 ppm fast, receive reset under a frame being read, receive
             reset on the wire, core reset and gtx reset under traffic, a
             transfer in the first cycle after each reset
tb_ifg       3000 frames of 64 bytes and 1000 of 1518 bytes from a source       16
             100 ppm fast, starting just under the watermark, no frame lost,
             gap never below 11
tb_bridge    traffic both ways between clocks, a write clock much slower than   30
             three read clocks, the design review case, each side reset
             alone in mid traffic and with a stopped clock, a reset that ends
             while the other clock is stopped, run once without and once with
             ``WRITE_REG``
===========  =================================================================  ======

With 1518-byte frames, 143 of 1000 gaps were short and the backlog never
exceeded two frames. With 64-byte frames, 14 of 3000 gaps were short. The
bench paces its source so that the word that takes ``rd_level`` over the
watermark is published 50 ns after a gap decision, so the backlog starts just
under the watermark as the MAC sees it and the 100 ppm surplus pushes it
over.

One adapter synthesizes to 559 LUTs, 95 carry cells, 766 flip-flops and 4
block RAMs. Placed alone with the port 0 pins, it reaches 225 MHz on RXC,
189 MHz on gtx and 142 MHz on the core clock. The registered write port and
frame checks cost 56 flip-flops and saved 26 LUTs, and raised RXC from
179 MHz.

Four changes take LUTs out of the adapter without changing what its ports
show. The MAC keeps each byte of the open word in its own lane, so the last
word of a frame only has the lanes past its last byte cleared instead of
being shifted into place. The length for the header patch goes out on the
FIFO's write data, which carries no word in CLOSE, so the FIFO's patch
multiplexer is gone. The core side loads its word count with the whole
words of the length and ends the frame one word later when the length has
low bits, which needs no rounding adder. The frame checks restart in HUNT
on the flops' synchronous set and clear and take no reset of their own.
With the project's options (``synth_ecp5 -nowidelut -cmp2softlogic``) one
adapter went from 563 to 530 LUTs and from 83 to 77 carry cells, with the
same 766 flip-flops and 4 block RAMs. The MAC placed alone out of context
went from 200 to 175 LUT sites, and RXC from 252.3 to 261.9 MHz on seed 1
and from 243.3 to 270.6 MHz on seed 2.

PHY management
~~~~~~~~~~~~~~

``mdio_master`` reaches the management registers of the eight PHYs with
clause 22 frames on the shared ``phy_mdc`` and ``phy_mdio`` pins. It runs on
the core clock under the shell reset and answers shell addresses 0xF020 to
0xF03F through the external port of the shell registers. Each PHY's address
is its client port number (0 to 7). The PHY reset pin follows the same shell
reset, so a reset that cuts a frame resets the PHYs as well.

MDC is the core clock divided by 24, which gives 2.083 MHz against the
standard's 2.5 MHz, high for 240 ns and low for 240 ns. A frame is 32
preamble ones, the start and opcode bits, the PHY and register addresses,
the turnaround and 16 data bits, followed by one bit time with MDIO
released, so it takes 65 MDC periods (31.2 µs). The master drives MDIO from
the preamble through the register address of a read and through the data
of a write. A board pull-up holds MDIO high while nobody drives it, because
the pin plan gives the pad no pull mode.

Pin timing:

- MDC and MDIO leave from fabric flops, and MDIO changes on the core edge
  that takes MDC low. The PHY therefore sees 240 ns of setup and of hold
  around MDC rising, less the skew between the two pins, where the standard
  asks for 10 ns.
- The PHY drives read data 0 to 300 ns after MDC rises. MDIO enters through
  a two-flop synchronizer, and the master takes a read bit on the core edge
  that raises MDC, which gives the pin as it was two core cycles (40 ns)
  earlier. A bit is taken 440 ns after the MDC rise that launched it, so
  140 ns are left for board delay in both directions.

====================  =====  ======  ==========================================
Port                  Dir    Domain  Meaning
====================  =====  ======  ==========================================
clk, rst_n            in     core    core clock, shell reset
req, we, addr[11:0]   in     core    shell register access, ``req`` for one
                                     cycle, only for this range
wdata[31:0]           in     core    write data
ack, rdata[31:0]      out    core    answer in the cycle after ``req``
mdc                   out    core    to ``phy_mdc``
mdio_out, mdio_oe     out    core    to the ``phy_mdio`` tristate buffer
mdio_in               in     pin     from ``phy_mdio``
====================  =====  ======  ==========================================

The parameter ``HALF_PERIOD`` (12) sets the core cycles of each MDC level.

=======  =============  ======  ==================================================
Address  Name           Access  Contents
=======  =============  ======  ==================================================
0xF020   MDIO_COMMAND   W       4:0 register, 9:5 PHY address, 10 write, 31:16
                                write data. A write starts one frame.
0xF021   MDIO_STATUS    R       0 busy, 1 no PHY answered the last read, 15:8
                                commands refused while busy, 31:16 data of the
                                last read
=======  =============  ======  ==================================================

The other addresses of the range read as zero and ignore writes. Busy is set from the cycle after an accepted command until
the released bit at the end of the frame has passed. The data and bit 1 of a
read are valid once busy has cleared and stay until the next read ends.

A command written while busy is refused. The frame on the wire goes on
unchanged, the write is answered as usual and the refused count goes up by
one, saturating at 255. The count clears only with the shell reset. The
host must therefore wait for busy to clear before each command, and a count
other than zero means it did not.

A read sets bit 1 when the second turnaround bit was not pulled low, which
is what an address without a PHY gives. Its data then reads 0xFFFF from the
pull-up.

**RGMII-ID delay mode (assumed PHY figures).** The PHYs are taken to be
Marvell 88E1111 parts. Their identifiers read 0x0141 in register 2 and
0x0CC0 in register 3. Register 20 (extended PHY specific control) holds the
receive clock delay in bit 7 and the transmit clock delay in bit 1, and both
take effect at the next software reset (register 0 bit 15). The host
library writes 0x0082 to register 20 and then 0x9140 to register 0 of every
PHY, which is the software reset with autonegotiation, full duplex and
1000 Mb/s as they were. It polls busy before every command. It does this
once, right after it has found the shell, because no soft reset reaches the
PHYs, and a subsystem reset does not repeat it.

The library writes register 20 whole. On a real 88E1111 the other fields of
that register take their defaults from the configuration pins, so on a board
the library must read the register first and keep those fields. This is not
done yet, and the PHY model holds register 20 as a plain register that
resets to zero.

MDIO is the only input. It crosses into the core clock through a two-flop
synchronizer and needs no bound on routed delay, since a read bit has been
stable for at least 100 ns when it is taken.

Results
^^^^^^^

``tb/unit/mdio`` (``make test``) runs the master against the PHY model of
the top-level testbench, which checks the frame format, MDC high, low and
period times and the station's setup and hold. The register sequence reads
the identifiers and writes and reads back register 4 of every PHY, sets the
delay mode, reads an absent address, sends two commands while busy, resets
in mid-frame and writes a command in the first cycle after the reset. A
second set of cases drives malformed frames from a bit-banged station.

==================  ============================================  ========
Case                Input                                         Result
==================  ============================================  ========
legal               the register sequence, PHY answers 300 ns     pass
                    after MDC rises
fast_phy, slow_phy  the same with answers after 0 and 440 ns      pass
late_phy            answers after 470 ns                          data
                                                                  errors
no_soft_reset       register 20 written without the reset         delay not
                                                                  set
short_preamble      31 preamble ones                              reported
bad_start           start bits 00                                 reported
bad_opcode          opcode 11                                     reported
write_turnaround    turnaround 11 in a write                      reported
read_turnaround     station drives the first turnaround bit low   reported
contention          station drives ones under the read data       reported
fast_mdc            MDC period of 380 ns                          reported
short_high          MDC high for 150 ns                           reported
setup, hold         MDIO changed 5 ns before and after MDC rises  reported
==================  ============================================  ========

A planted case passes only when every report names its fault and the fault
is reported, and all 15 cases pass. Answers after 440 ns still read
correctly and answers after 450 ns do not, which matches the sampling point.

``make -C tb/unit/mdio synth`` gives 136 LUTs, 14 carry cells and 151
flip-flops, and placed out of context the master reaches 247.8 MHz on the
core clock (``synth_ecp5 -nowidelut``, ``nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context``). The top-level ``mdio`` case runs it
through the pins in mid-traffic.
