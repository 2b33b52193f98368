Host bridge
-----------

The host reaches the register bus through an FT232H-style USB chip in its
synchronous 245 FIFO mode. ``usb_host_bridge`` runs the FIFO pins on the
60 MHz clock from the chip (``usb_fifo_if``), turns request bytes into
register accesses (``host_cmd``), carries each access to the core clock
(``host_reg_cross``) and answers addresses 0xF000 to 0xFFFF from the shell
registers (``host_shell_regs``) instead of the subsystem. proto_top drives
the eight bidirectional data pins from ``usb_d_out`` and ``usb_d_oe`` and
synthesis maps them to tristate I/O cells.

Ports
~~~~~

============================  =====  ======  ==============================================
Port                          Dir    Domain  Meaning
============================  =====  ======  ==============================================
usb_clk                       in     usb     60 MHz clock from the chip
usb_arst_n                    in     any     USB domain reset (board reset, usb_clk loss)
usb_d_in[7:0]                 in     usb     from the ``usb_d`` pins
usb_d_out[7:0], usb_d_oe      out    usb     to the ``usb_d`` pins
usb_rxf_n, usb_txe_n          in     usb     chip flags
usb_rd_n, usb_wr_n            out    usb     strobes
usb_oe_n, usb_siwu_n          out    usb     chip output enable, send immediate
clk                           in     core    50 MHz core clock
host_arst_n                   in     any     core side and shell registers (PLL lock,
                                             board reset), never a soft reset
sub_rst_n                     in     core    subsystem reset as applied to ``psx_subsys``
reg_*                         both   core    subsystem register bus
pll_lock[1:0]                 in     any     west and east PLL lock
rx_clock_ok[7:0]              in     any     RGMII receive clock present, per port
line_status[255:0]            in     any     line status words 0 to 7, words 5 to 7 zero
mac_tally[383:0]              in     core    ``mac_tally`` of clients 0 to 7, in order
soft_reset[31:0]              out    core    soft reset bits
============================  =====  ======  ==============================================

FIFO pins
~~~~~~~~~

A byte moves on every rising edge of ``usb_clk`` where the chip flag and our
strobe are both low, RXF_N with RD_N for a read and TXE_N with WR_N for a
write. All our outputs are registered. The flags are used straight from the
pins for the transfer decision, because a registered copy would make the
registered strobes one byte late.

- A read burst starts when RXF_N is low and the 16-byte receive buffer has
  room. OE_N falls one clock before RD_N, and both rise together when RXF_N
  rises or fewer than two places are left.
- A write burst starts when TXE_N is low and a response byte is waiting. The
  bus is driven only while OE_N is high and for no cycle directly after it
  rises. A byte offered when TXE_N is high stays at the buffer head.
- Reads and writes alternate when both are possible.
- SIWU_N is pulsed low for one clock once the last waiting response byte has
  been written, so back-to-back answers share one pulse, and once after the
  USB reset ends. Short answers are therefore sent at once.

The budget uses the chip datasheet's synchronous FIFO timing (assumed
figures): flags and data valid 1 to 7.15 ns after the clock, and 8 ns setup
and 0 ns hold on our outputs. Our outputs must therefore leave within
8.6 ns of the clock less board delay, and the flag paths into our logic have
about 9 ns.

Command protocol
~~~~~~~~~~~~~~~~

Every request starts with the sync byte 0xA5 and every response with 0x5A.
Addresses are 16-bit word addresses and data is 32 bits, both sent most
significant byte first.

=======  ================  ========================  =====================================
Opcode   Operation         Request after opcode      Response
=======  ================  ========================  =====================================
0x00     no operation      nothing                   5A 00 00
0x01     write             A1 A0 D3 D2 D1 D0         5A 01 ST
0x02     read              A1 A0                     5A 02 ST D3 D2 D1 D0
0x03     burst read        A1 A0 N1 N0               5A 03, N+1 words of D3 to D0, ST
0x04     fixed burst read  A1 A0 N1 N0               as 0x03, every word from address A
other    none              nothing                   5A op 02
=======  ================  ========================  =====================================

A burst reads N+1 words (1 to 65,536) and increments the address after each
word. The fixed burst reads one address repeatedly, for a FIFO data register
such as the trace readout. The status byte ST is 0 for success, 1 for a bus
error and 2 for an unknown opcode. A burst ends with the OR of its words'
status. A word with a bus error reads 0xBAD0BAD0.

Resynchronization follows these rules:

- Bytes other than 0xA5 are skipped while the bridge waits for a request.
- A request that stalls for 65,535 USB clocks (1.09 ms) between two bytes is
  dropped without an answer.
- An unknown opcode is answered with status 2, and the next byte is taken as
  a possible sync byte.

A host that has lost its place waits 2 ms, sends 0xA5 0x00 and reads until it
finds 5A 00 00. Requests may be sent back to back, and answers come in order.

Register crossing
~~~~~~~~~~~~~~~~~

Each access crosses with a request toggle and an answer toggle, each through a
two-flop synchronizer. The address, data and direction are held in the USB
domain from the request toggle until the answer, and the answer data is held
in the core domain, so the receiving side samples them directly. On the core
side an address below 0xF000 becomes a one-cycle ``reg_req``. The access ends
with ``reg_ack`` or, after 128 core cycles without one, with a bus error and
a set timeout flag. No ``reg_req`` is issued while ``sub_rst_n`` is low. A
subsystem access that arrives then is held in the crossing and issued in the
first cycle that ``sub_rst_n`` is seen high, so ``reg_req`` is asserted in the
second cycle with the subsystem out of reset. If the reset lasts 128 cycles
beyond the arrival, the access ends with a bus error and sets the in-reset
flag instead. Shell register accesses never wait for the subsystem.

Both toggles use the joint reset of the speed bridges, so a reset of either
domain restarts both sides together and an access is never replayed. An
access that a reset cuts ends with a bus error and may or may not have taken
effect. After the core side leaves reset it starts no access for 128 cycles,
so that a late ``reg_ack`` of a cut access, which the subsystem gives within
64 cycles, cannot answer a new one.

Shell registers
~~~~~~~~~~~~~~~

=================  ======  ===========================================================
Address            Access  Contents
=================  ======  ===========================================================
0xF000             R       identification, 0x50535831
0xF001             R       version, 0x00010000
0xF002             RW      scratch
0xF003             R       bit 0 west PLL lock, bit 1 east PLL lock, bits 9:2
                           RGMII receive clock present for ports 0 to 7
0xF004             RW      soft resets, reset value 0
0xF005             R/W1C   bit 0 bus timeout, bit 1 access refused because the
                           subsystem stayed in reset
0xF006             RW      SOFT_PULSE, bits 15:0 subsystem reset pulse length in core
                           cycles, reads the cycles left
0xF010 to 0xF017   R       line status words 0 to 4 as in the shell section,
                           0xF015 to 0xF017 read zero
0xF020             W       MDIO_COMMAND, starts one PHY management frame
0xF021             R       MDIO_STATUS, busy and the data of the last read
0xF100 + 16p + i   R       MAC counter i of client port p
0xF200             R       STORE_STATUS, trace store state
0xF201             W       STORE_CONTROL, arm or stop trace writing
0xF202 to 0xF204   R       HDR_POINTER, DEC_POINTER, PAY_POINTER, ring positions
0xF205 to 0xF207   R       HDR_DROPPED, DEC_DROPPED, PAY_DROPPED, words lost
0xF208             RW      READ_ADDRESS, next SDRAM word of the readout
0xF209             R       READ_DATA, the word at READ_ADDRESS, which then advances
0xF20A to 0xF20C   R       WRITE_WORDS, BUSY_CYCLES, ARMED_CYCLES, capture tallies
=================  ======  ===========================================================

Addresses 0xF020 to 0xF03F and 0xF200 to 0xF2FF are passed to shell blocks
outside the bridge (PHY management and the trace store), whose sections give
their registers. The PHY management fields are in the client shell section
and the trace store fields in the trace store section. Their answer reaches
the crossing one cycle after the block gives it. A shell access with no
answer after 128 core cycles ends with a bus error and sets the time-out
flag, as a subsystem access does.

Soft reset bits stay set until written to zero, and proto_top combines each
with the reset of its domain. They never reset the host bridge or the shell
registers.

SOFT_PULSE holds the subsystem in reset without a second write. A non-zero
write starts a pulse of that many core cycles, which proto_top ORs with soft
bit 0, and the register counts down to zero. A write of zero ends a running
pulse. The pulse leaves its own flop, so no decode of the count reaches the
reset synchronizer. Because the release needs no host access, a command
sent during the pulse can wait in the crossing and meet the first cycle
after the release (see the resets section for the timing).

=====  ==============================================
Bit    Domain held in reset
=====  ==============================================
0      subsystem (``psx_subsys`` ``rst_n``)
1      gtx side of every client port (not the trace store)
2-9    receive domain of client ports 0 to 7
10-11  line transmit, west and east
12-13  line receive, west and east
=====  ==============================================

Bits 14 to 31 are stored but drive nothing.

MAC counters i = 0 to 7 are rx_frames, rx_fcs_error, rx_runt, rx_oversize,
rx_overflow, tx_frames, tx_short_gap and tx_abort. They are 32-bit, wrap, and
clear on the host reset. They sit in one block RAM of 64 words, swept once
every 64 core cycles, so a tally must move by fewer than 64 events per sweep
(1.28 µs). The fastest event stream, back-to-back runts, gives at most one
event per 32 ns, 40 per sweep.

The sweep is a five-stage pipeline, because the tallies come from every
client port across the device. It reads a count and picks the counter of
each port, then picks the port, then takes the tally difference, then adds
it to the count, and writes the count back in the fifth cycle. The write
trails the read by four slots and the next read of that word is 64 cycles
later, so the block RAM needs no bypass and never reads and writes one
address in the same cycle. A counter read is answered from the write-back
stage when it reaches the counter, 2 to 65 cycles after the request. The
first sweep after reset clears the memory and ends 68 cycles after reset,
before the crossing starts its first access.

No copy of the last tally is stored. A visit adds the tally's move modulo
64 to the count, so afterwards the low six bits of the count equal the
tally, and the next difference is taken against those bits. After the clear
the count is zero, so the first visit adds the whole tally. A word is
therefore 32 bits, not 38, and the 64 words fit one DP16KD (512 by 36),
where the 64 by 38 entries took 40 DPR16X4 cells and a read multiplexer.

Each line status bit is synchronized alone, so a multi-bit field must be held
still by the line shell for at least four core cycles.

Clock crossings
~~~~~~~~~~~~~~~

=============================  =============  ====================  ============================
Crossing                       Direction      Synchronizer          Bound on routed delay
=============================  =============  ====================  ============================
request toggle                 usb to core    two flops             none
held address, data, direction  usb to core    none, handshake       under one core period (20 ns)
answer toggle                  core to usb    two flops             none
held answer data and status    core to usb    none, handshake       under one usb period (16.6 ns)
joint reset and active flags   both ways      reset synchronizer    none
status inputs                  any to core    two flops per bit     none
=============================  =============  ====================  ============================

Results
~~~~~~~

``tb_usb`` drives the bridge from a model of the FIFO chip that stalls its
flags at random and checks the pin rules (OE_N ahead of RD_N, no bus
contention, WR_N only with the bus driven). It covers every opcode, the
shell registers and counters across a tally wrap, an external shell block
that answers and one that never does, garbage bytes, a stale
partial request, a bus timeout, a core reset and a USB reset during a slow
access and a USB reset inside a request, each followed by an access right
after the reset. The subsystem reset reaches the bench through a
``rst_sync``, as in proto_top, and a monitor at the ``reg_req`` port counts
the cycles from the release to the first request. The reset cases are:

- a reset that outlasts the bound, whose access is refused after more than
  128 cycles with no bus request,
- an access that arrives 100 cycles into a held reset, issued one cycle
  after the release,
- a read sent in one burst behind a 100-cycle SOFT_PULSE write, with the
  pulse length counted, the same distance and SOFT_PULSE reading zero after,
- a 1000-cycle pulse, which refuses the read behind it, reads back the
  cycles left and ends on a zero write,
- a core reset that cuts a held access, which is not replayed.

All 207 checks pass. ``make plants`` builds ``tb_usb`` on six planted copies
of the RTL, and each must fail its own check.

==============  ==========================================  ============================
Plant           Fault                                       Failing check
==============  ==========================================  ============================
hold_late       held access issued one cycle late           distance 2 instead of 1
refuse          held access never issued                    held read answers status 1
issue_in_reset  held access issued during the reset         bus request in reset
no_bound        hold without the 128-cycle bound            refused read never answered
pulse_short     pulse loaded one short                      pulse lasts 99 cycles
pulse_read      SOFT_PULSE reads the written value          cycles left read as 0
==============  ==========================================  ============================

We synthesized the bridge alone with ``make synth`` and placed it out of
context with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --freq 60 --seed 1``, before and after the pulse register
and the hold:

================  ==========  ==========
Figure            Before      After
================  ==========  ==========
LUTs              1439        1497
carry cells       67          75
distributed RAM   44          44
flip-flops        1381        1399
usb_clk           187.7 MHz   167.5 MHz
core clock        213.3 MHz   203.4 MHz
================  ==========  ==========

The pulse counter adds the 8 carry cells and 17 of the flip-flops. The
critical path on ``usb_clk`` lies in the FIFO interface and the command
decoder in both runs, logic that did not change, so its drop is a placement
difference of one seed. Both clocks keep more than three times their target.
Of the flip-flops, 532 are status synchronizers. The counter sweep pipeline
added 22 LUTs and 198 flip-flops, and took the core clock of the bridge alone
from 101 MHz to 204 MHz.

Two later changes take LUTs out of the bridge without changing what its
ports show. The counters keep no tally copy and sit in a block RAM, as
described above, and the error register holds only its two flags. A burst
counts the words after the current one, loaded with N, so the load needs no
incrementer and the idle value is all ones. We placed the bridge out of
context with the project's options (``synth_ecp5 -nowidelut
-cmp2softlogic``, ``--freq 80``) on seeds 1 and 2, with the same figures of
cells on both:

=================  ===========  ============  ============
Figure             Before       Counters      Burst count
=================  ===========  ============  ============
LUT sites          1,958        1,544         1,540
distributed RAM    44           4             4
block RAM          0            1             1
flip-flops         1,399        1,313         1,313
usb_clk, seed 1    127.6 MHz    141.8 MHz     148.0 MHz
usb_clk, seed 2    125.5 MHz    133.7 MHz     150.5 MHz
core, seed 1       120.1 MHz    162.8 MHz     161.3 MHz
core, seed 2       166.5 MHz    169.5 MHz     184.4 MHz
=================  ===========  ============  ============

The 86 flip-flops saved are the 30 error bits that never set, the 18 bits
of tally copies in the pipeline and the 38-bit read register, whose 32
remaining bits are now the block RAM's output register.
