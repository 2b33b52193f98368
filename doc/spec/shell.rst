Prototype shell
---------------

The shell ``proto_top`` holds everything that exists only on the FPGA. It
places the 226 pins of the interface, runs two PLLs from the 25 MHz
reference, gears both line ports between 80-bit core words and five 500 Mb/s
lanes, instantiates the eight RGMII MAC and client adapters and the USB host
bridge, drives the trace SDRAM pins, and generates one reset per clock
domain. The subsystem ``psx_subsys`` sits in the middle on the core clock.

The trace store drives the SDRAM pins through ``sdram_io``, whose command,
address and write data leave from ODDRX1F cells and whose read data is
sampled in IDDRX1F cells. The trace store section gives the controller and
the I/O budget. While the store's gtx side is in reset, the pins are held
inactive (clock running, CKE low, NOP command, data bus released).

Pin and bank plan
~~~~~~~~~~~~~~~~~

The plan table ``flow/pinplan/pins.csv`` is the one source of the pinout.
``flow/pinplan/gen_lpf.py`` writes ``constraints/proto_top.lpf`` from it, and
``flow/pinplan/check_pins.py`` checks every LOCATE of the LPF against the
Trellis package database of the LFE5U-85F (ball present in CABGA756, bank,
PLL and PCLK functions, LVDS on the true pin of a bonded A/B pair in banks 2,
3, 6 or 7, IO_TYPE against the bank VCCIO, no ball used twice, every pin of
the interface present). The placed design accepts every pin.

====  ===========  =====  ===========  ====================================
Bank  Side         VCCIO  Pins used    Use
====  ===========  =====  ===========  ====================================
0     top          2.5 V  52 of 56     RGMII 0 to 3, MDC, MDIO, PHY reset,
                                       reference W
1     top          2.5 V  48 of 48     RGMII 4 to 7
7     left upper   2.5 V  24 of 48     west line port, 12 LVDS pairs
2     right upper  2.5 V  24 of 48     east line port, 12 LVDS pairs
6     left lower   3.3 V  36 of 64     SDRAM data and byte masks
4     bottom       3.3 V  21 of 24     SDRAM clock, address and control
3     right lower  3.3 V  21 of 64     USB FIFO, board reset, status LEDs,
                                       reference E
====  ===========  =====  ===========  ====================================

**Top and bottom.** The PHYs need 99 pins (8 × 12 RGMII plus MDC, MDIO and
the PHY reset) and the SDRAM 57 (32 data, 4 byte masks, 13 address, 2 bank,
clock, CKE, CS, RAS, CAS and WE). The top and bottom offer 141 (56 in bank 0,
48 in bank 1, 24 in bank 4 and the 13 configuration pins of bank 8), which is
15 short of 156. We keep the PHYs on top and move the SDRAM data to bank 6,
the bank nearest the bottom on the left. The byte masks go with the data,
because address and control with the masks are 25 pins and bank 4 has 24.
The configuration pins stay free.

**Reference E.** Bank 2 has exactly 12 bonded A/B pairs and the east line
port needs 12 (five lanes and a clock in each direction). The only PLL input
of bank 2 (URC_GPLL0T_IN, C28) is the true pin of one of those pairs, so
reference E enters LRC_GPLL0T_IN (AD32) in bank 3 and the east PLL is the
lower-right one. Its CLKOP reaches the bank 2 edge clock through the
right-side edge-clock route (``G_JLRCPLL0CLKOP`` into ``ECLKSYNC0`` of bank
2 in the placed design). The reference fan-out on the board must therefore
drive LVCMOS25 into bank 0 and LVCMOS33 into bank 3.

Clock pins:

===================  ========  ================  ========================
Port                 Balls     Function          Reaches
===================  ========  ================  ========================
ref_clk_w            B3        ULC_GPLL1T_IN     upper-left PLL (west)
ref_clk_e            AD32      LRC_GPLL0T_IN     lower-right PLL (east)
line_rx_clk[0]       N6        PCLKT7_1          ECLKSYNCB of bank 7
line_rx_clk[1]       N27       PCLKT2_1          ECLKSYNCB of bank 2
rgmii_rxc[0], [1]    C17, A17  PCLKT0_0, 0_1     primary clock
rgmii_rxc[2], [3]    A16, B16  GR_PCLK0_0, 0_1   general routing
rgmii_rxc[4], [5]    A18, E17  PCLKT1_0, 1_1     primary clock
rgmii_rxc[6], [7]    D18, F18  GR_PCLK1_0, 1_1   general routing
usb_clk              P28       PCLKT3_1          primary clock
===================  ========  ================  ========================

Four RGMII receive clocks enter through general routing, so their insertion
delay is longer and the RGMII receive budget must use the placed figures.

Clocks
~~~~~~

Both PLLs run the VCO at 500 MHz (25 MHz × 10 with CLKOP feedback), inside
the 400 to 800 MHz range. The settings come from ``ecppll``.

===========  ========  ========  ====================  ====================
PLL          CLKI_DIV  CLKFB     Outputs               VCO
===========  ========  ========  ====================  ====================
west (UL)    1         10        CLKOP 250 MHz (÷2),   500 MHz
                                 CLKOS 125 MHz (÷4),
                                 CLKOS2 50 MHz (÷10)
east (LR)    1         10        CLKOP 250 MHz (÷2)    500 MHz
===========  ========  ========  ====================  ====================

=====================  =========  ===============================  =========
Clock                  Frequency  Source                           Network
=====================  =========  ===============================  =========
ref W, ref E           25 MHz     board oscillator                 PLL input
core                   50 MHz     west CLKOS2                      primary
gtx                    125 MHz    west CLKOS                       primary
line TX ECLK W, E      250 MHz    CLKOP of each PLL, ECLKSYNCB     edge
line TX SCLK W, E      125 MHz    CLKDIVF ÷2 of the TX ECLK        primary (2)
line RX ECLK W, E      250 MHz    forwarded clock pin, ECLKSYNCB   edge
line RX SCLK W, E      125 MHz    CLKDIVF ÷2 of the RX ECLK        primary (2)
RGMII RXC 0 to 7       125 MHz    PHYs, ±100 ppm                   primary (8)
USB                    60 MHz     FIFO chip                        primary
=====================  =========  ===============================  =========

That is 15 of the 16 primary clocks, and the four CLKDIVF of the device are
all in use. Every clock of this table has a FREQUENCY constraint in the LPF,
by port where it enters on a pin and by net otherwise.

Each ECLKSYNCB and CLKDIVF pair starts in the order of the ECP5 high-speed
I/O technical note (ECP5 and ECP5-5G High-Speed I/O Interface, GDDRX2
clock synchronization): stop the edge clock, reset the divider and the DDR
cells, release the reset, restart the edge clock. ``line_clk_sync`` steps
through this on the core clock, eight core cycles (40 edge-clock cycles) a
step, and only then lets the domain leave reset. The transmit pair starts
once its PLL locks, and the receive pair each time the received clock
returns.

Clock crossings
~~~~~~~~~~~~~~~

Every crossing is one of three kinds: an asynchronous FIFO with Gray pointers
and two-flop synchronizers, a two-flop synchronizer on a level that is
static or changes slowly, or a reset synchronizer (asynchronous assert,
three-flop release). Every Gray pointer or tally moves by at most one code
per clock of its source, so a sample taken while it changes reads the old or
the new value. A frame FIFO commits a whole frame at once and therefore
shows it to the read side through a published pointer that follows the
commit one word per write clock (client shell, bridge). The bound on a Gray
pointer path is one period of the faster clock, so that no two pointer bits
can be caught in different cycles. Levels and resets need no bound beyond
one period of the receiving clock, which only keeps their latency as stated.

=====================================  ================  =========  ==============
Crossing                               Kind              Bound      Placed max
=====================================  ================  =========  ==============
core and line TX SCLK, words           async FIFO of 16  8 ns       3.07, 2.06 ns
line RX SCLK and core, words           async FIFO of 16  8 ns       1.70, 3.36 ns
line RX SCLK to core, lock and lanes   two-flop level    20 ns      in 1.70 ns
line TX SCLK to core, underrun         two-flop level    20 ns      in 2.06 ns
watched clocks to core, probe toggle   two-flop level    20 ns      in the above
PLL lock to core                       two-flop level    none       asynchronous
core to ECLKSYNCB STOP, CLKDIVF RST    held 8 cycles     none       asynchronous
RGMII RXC and core, frames             async FIFO        8 ns       2.66, 4.34 ns
core and gtx, frames                   async FIFO        8 ns       3.83, 1.71 ns
core and gtx, trace records, readout   async FIFO        8 ns       3.72, 3.16 ns
                                                                    alone
core and gtx, trace registers          handshake         16 ns      in the above
USB and core, register bus             handshake         16.7 ns    6.30, 2.93 ns
MDIO pin to core, read bits            two-flop level    none       pin input
every domain reset                     reset sync        none       asynchronous
=====================================  ================  =========  ==============

The placed figures are the largest ``Max delay`` lines of the routed nextpnr
reports over seeds 1 to 4 of the shell with the subsystem replaced by its
boundary stub, in both directions where words or pointers cross both ways
(for example ``posedge rx_sclk -> posedge clk_core: 1.67 ns`` on seed 1).
They cover every path between the two clocks, so they bound the Gray pointer
paths too. The MAC and host bridge crossings are designed in their own units
and were measured in the same runs. The lane taps that the host reads are a
multi-bit field crossing bit by bit, which is consistent only once
``lanes_trained`` is set.

Line transmit
~~~~~~~~~~~~~

``line_tx`` takes 80-bit words from the core through a 16-word asynchronous
FIFO and sends one word every four TX SCLK cycles (31.25 M words/s, 2.5 Gb/s).
In cycle ``k`` of a word, lane ``l`` gets word bits ``79 - (20k + 5j + l)`` on
ODDRX2F inputs D0 to D3 (``j`` = 0 to 3, D0 leaves first), which puts block
bit ``i`` on lane ``i mod 5``. The forwarded clock is an ODDRX2F with the
pattern 1, 0, 1, 0, so its edges are aligned with the data transitions and
the receiver centres its own sample point. If the FIFO is empty when a word
is due, zeros go out and a sticky underrun flag is set, counted only after
the first word.

Line receive
~~~~~~~~~~~~

Each lane passes through a DELAYF and an IDDRX2F on the RX ECLK and SCLK,
and ``line_rx_lane`` finds the eye, the bit alignment and the block start on
its own. The five lanes are then deskewed and assembled into block-aligned
words.

**Eye training.** The delay is swept over 32 points, 4 taps apart. At each
point the lane waits 16 cycles, looks for its 32-bit FAW at any of the four
bit offsets for at most one block (2,508 cycles) and then checks the FAW at
the same offset exactly one block later. A point passes when both are seen.
The eye is the longest run of passing points with the same bit offset, and
the lane reloads the delay and moves it to the centre of that run. The sweep
and the placement count their moves on the lane's tap counter, and a run is
kept as its length and its centre tap, which starts at the run's first point
and gains 2 taps (half a step) with every further point. A point
near an edge fails because edge jitter scrambles the FAW's transitions. A
point costs at most 5,034 SCLK cycles (40.3 µs), so a sweep takes at most
1.29 ms. A sweep with no passing point starts again.

**Bit alignment.** A 35-bit history per lane gives the four candidate
offsets. Once the eye is set the lane takes the first FAW as its offset and
then expects the FAW every 2,500 cycles at that offset. Four misses in a row
start a new sweep.

**Deskew.** Every lane's aligned 4-bit stream runs through a delay line of
8 SCLK cycles (32 bit times). When all lanes are locked, the deskewer times
the lanes' FAW markers from the first one, gives the last lane no delay and
every other lane the cycles by which it was early. Board skew of two bit
times plus a different eye choice per lane stays within two cycles. A
measurement that runs past 8 cycles is repeated at the next block, because
the first marker seen can belong to a late lane whose partners passed just
before, and four failures in a row make every lane retrain. Markers that
then arrive apart also make the lanes retrain.

The delay lines are rings of 16 entries in distributed RAM, two DPR16X4 per
lane, written every cycle. Each lane's read pointer steps with the write
pointer, and the delay is their distance less one. The deskewer records for
every lane the write slot that follows its marker, and once every lane has
one it loads these slots into the read pointers, which gives the last lane
no delay and every other lane the cycles by which it was early. The rings
have no reset, and their old contents are overwritten within 16 cycles of
a reset, long before the lanes are first aligned.

**Words.** Four sets of 20 bits form a word, with block bit ``20k + 5j + l``
taken from bit ``j`` of lane ``l`` in set ``k``. Words pass to the core only
from the first block start after alignment, so the first word that the core
sees carries ``line_rx_sob``. ``line_rx_lock`` follows the aligned state
through a two-flop synchronizer.

Clock loss and recovery
~~~~~~~~~~~~~~~~~~~~~~~

A counter on the RX SCLK toggles its bit 3 every 8 cycles (64 ns). The
detector ``clk_monitor`` in the core domain calls the clock lost after 128
core cycles (2.56 µs) without a toggle edge and present again after 1,024
edges (65.5 µs). The probe counter is reset only by the board reset, so it
runs as soon as the clock returns even though the domain itself is still
held. The restart order stops the divided clock for 24 core cycles, well
inside the loss threshold.

While the clock is lost, the port's RX SCLK domain, its receive bridge and
``line_rx_rst_n`` are held in reset. The transmit side, the other port and
the core are not touched. When the clock returns, the edge clock and divider
are restarted, the receive domain leaves reset and the lanes retrain.

==============================================  ===========  ==============
Recovery step                                   Bound        Testbench
==============================================  ===========  ==============
clock present again, 1,024 probe edges          65.5 µs
edge clock and divider restart, 5 steps         0.8 µs
receive domain leaves reset                     0.1 µs
eye sweep, 32 points                            1.29 ms
move to the eye centre and settle               2.2 µs
first FAW at the chosen offset                  20 µs
deskew, up to four measurements                 80 µs
first block start after alignment               20 µs
shell total                                     1.48 ms      1,257 µs
deframer block lock and far-end state           8.5 ms left
==============================================  ===========  ==============

A lane that finds no eye sweeps again, so the specification's 10 ms allows
several failed sweeps before the deframer's own share is used.

Line status words
~~~~~~~~~~~~~~~~~

The shell registers show the line ports in status words 0 to 4. Every bit
crosses to the register clock on its own, so a multi-bit field is only
consistent while it is static.

====  =======  =========================================================
Word  Bits     Meaning
====  =======  =========================================================
0, 1  0        west (word 0) or east (word 1) received clock present
      1        ``line_rx_lock``
      6:2      lanes 4 to 0 trained and locked to their FAW
      7        transmit underrun since reset, sticky
      8        receive bridge overflow since reset, sticky
2, 3  6:0      delay tap of lane 0 of west (word 2) or east (word 3)
      14:8     lane 1
      22:16    lane 2
      30:24    lane 3
4     6:0      delay tap of west lane 4
      14:8     delay tap of east lane 4
====  =======  =========================================================

Resources and timing
~~~~~~~~~~~~~~~~~~~~

=================================  =======  ======  =========  ==========
Unit (``synth_ecp5 -nowidelut``)   LUT4     FF      DPR16X4    Block RAM
=================================  =======  ======  =========  ==========
line_port, one port                1,235    1,294   51         0
line_rx_lane, one lane             194      136     0          0
line_tx                            100      247     20         0
rst_ctrl, 10 clock monitors        346      305     0          0
=================================  =======  ======  =========  ==========

The line ports hold their FIFOs and deskew rings in distributed RAM and use
no block RAM.
The whole shell with the subsystem stub was placed and routed on seeds 1 to
4. Every clock of the line ports met its target on every seed:

========  ===========  ===========  ===========  ===========  ==========
Seed      RX SCLK W    RX SCLK E    TX SCLK W    TX SCLK E    core
========  ===========  ===========  ===========  ===========  ==========
1         147.8 MHz    144.9 MHz    269.8 MHz    242.8 MHz    78.4 MHz
2         138.5 MHz    144.9 MHz    272.8 MHz    305.1 MHz    82.2 MHz
3         142.7 MHz    147.7 MHz    259.2 MHz    256.3 MHz    95.9 MHz
4         149.3 MHz    144.7 MHz    262.1 MHz    291.0 MHz    91.4 MHz
========  ===========  ===========  ===========  ===========  ==========

Seeds 1, 3 and 4 meet every clock of the shell. Seed 2 misses RGMII RXC 1
by 0.4 MHz inside the MAC receive logic. Two placement fixes were needed for
the receive SCLK. The FAW compare is registered, and the lane's status copy
of its delay tap is a separate register, because the host's status reader
had pulled the tap counter across the device (123.1 MHz on seed 2 before the
fix).

In the full device the tap counter was still placed 53 columns from its
lane, and its clock enable came from the state decode through seven LUT
levels. The counter now takes its step and clear from two flops set one
cycle ahead, so its enable is one LUT from a flop. The counter and its
status copy therefore follow the delay moves one and two SCLK cycles late,
which only the status word shows. The training timer's compares are also
made a cycle early on the registered timer and qualified by a flop that
says the timer stepped, which takes the 13-bit compares off the state
paths without changing any state transition.

The boundary stub drives constants into the shell, so synthesis removes the
MAC FIFOs and the line data paths. For timing we also place the shell
against a loopback stand-in (``psx_subsys_loop.sv``), which sends client
frames and line words back out and keeps every FIFO (``make timing``, heap
placer, seed 1). These figures are for the shell before and after the
counter pipeline, the registered receive FIFO write port, the kept reset
synchronizers and the lane changes above:

================  ==============  ==============
Clock             Before (MHz)    After (MHz)
================  ==============  ==============
core              84.0            121.8
gtx               149.2           165.4
RGMII RXC 0 to 7  127.4 to 144.8  182.8 to 213.6
RX SCLK W, E      141.5, 152.6    147.5, 165.7
TX SCLK W, E      214.2, 231.5    245.5, 240.2
USB               142.6           158.1
================  ==============  ==============

Before the changes the core path ran from the sweep's slot counter through
the tally multiplexer into the counter memory (35 cells), and the RXC paths
ended at the receive block RAM's write port or the published commit. After
them the worst core and gtx paths start at a block RAM output, and the worst
RXC path is the FIFO write pointer update inside the MAC (six or seven
cells).

LUT reduction
~~~~~~~~~~~~~

The complete design did not route at 85% of the LUT sites, so the line port
was made smaller without changing anything seen at its ports, cycle by
cycle:

* the deskew delay lines (a 40-flop shift register and a 5-bit 8:1
  multiplexer per lane) became 16-entry rings in distributed RAM, read
  through registered pointers that replace the per-lane delay and its
  subtraction;
* the word head shifts every cycle and the push register loads every cycle,
  because the bridge takes it only with a push, which removes their
  multiplexers and the wide enable from the marker decode;
* the transmit gearbox zeroes a missing word at the lane bits (20 gates)
  instead of at the word register (80 gates);
* the lane counts sweep points and placement moves on its tap counter, keeps
  each eye run as its centre tap instead of its first point, and so loses
  the point counter, the move counter and the centre arithmetic;
* the timer compares test only the set bits of each value, because every
  state leaves at its value, and the run compare is an equality, because a
  run is never longer than the best one.

We count LUT sites as LUT4 + 2 × CCU2C + 6 × DPR16X4 and take
``TRELLIS_COMB`` from nextpnr. The port was synthesized with
``synth_ecp5 -nowidelut -cmp2softlogic`` and placed alone with a 167 MHz
target (static placer, router2), its line pins locked to the west bank and
its other ports on free pins, because the DELAYF and DDR cells need pads.

=======================  ==========  ==========
One line port            Before      After
=======================  ==========  ==========
LUT4                     1,560       1,239
CCU2C                    178         128
DPR16X4                  41          51
LUT sites                2,162       1,801
TRELLIS_COMB             2,356       1,935
TRELLIS_FF               1,604       1,294
=======================  ==========  ==========

The clock floors are a third above the constraints, 167 MHz for both SCLKs
and 67 MHz for the core. Each cell gives the figure before and after the
change:

====  ==============  ==============  ==============
Seed  RX SCLK (MHz)   TX SCLK (MHz)   core (MHz)
====  ==============  ==============  ==============
1     132.8, 171.9    210.1, 191.4    205.8, 166.9
2     129.6, 180.8    186.4, 151.9    216.9, 217.2
3     109.6, 152.4    151.0, 178.8    192.1, 199.4
4     129.4, 140.6    190.5, 163.2    199.2, 207.2
====  ==============  ==============  ==============

Before the change the receive SCLK path ran from a lane's marker through
the delay-line multiplexer and the marker decode into the enable of the 81
push flops, and no seed met the floor. That path is gone. On seeds 3 and 4
the receive SCLK is now limited by the domain reset, which reaches the lane
history flops through an inverter and 4.4 to 6.3 ns of routing. Every TX
SCLK figure below the floor (seed 3 before, seeds 2 and 4 after) comes from
the read side of the transmit bridge (pointer, Gray synchronizer, fetch),
which the change does not touch, so placement alone moves it. The
whole-shell timing tables above predate this change.

Unit test
~~~~~~~~~

``tb/unit/shellline`` loops one port's transmit pins back to its receive pins
with lane skews of 0, 1.3, 2.6, 3.4 and 4.0 ns (up to two bit times), up to
0.6 ns of random jitter on every data edge, and the core clock 100 ppm slow
against the line clock. The cell models are those of ``tb/ecp5``. A second
test drives ``rst_ctrl`` alone. ``make`` in that folder runs the lint, the
pin checker, both tests, and ``make faults`` runs the planted faults.

================================================  =============================
Check                                             Result
================================================  =============================
first lock (training, alignment, deskew)          1,281 µs after reset
lane taps against the eye centres                 40 68 96 64 40, within 50 ps
loopback, 12 blocks                               0 word errors
clock pull, loss detected                         2.64 µs
transmit side during a 200 µs pull                10 blocks sent, no reset
relock after the clock returns                    1,257 µs
transmit soft reset alone, relock                 1,180 µs, clean blocks after
transfers in the first cycle after 4 releases     0
soft reset and clock loss per domain (16 checks)  only the own domain reset
pin checker on the committed LPF                  1,329 checks passed
================================================  =============================

Each check was seen to fail on a planted fault: a flipped bit on one lane, two
lanes swapped, a clock that never returns, a transmit reset during the pull,
a pull that keeps the clock running, a stalled word source (underrun), a
forced word during reset, a wrong eye-centre reference, a soft reset on the
wrong bit, a clock loss that never happens, and nine wrong pinouts (a receive
clock off its PCLK pin, an LVDS lane off an A pin, a ball outside the
package, a pin in the wrong bank, a 3.3 V standard in a 2.5 V bank, two ports
on one ball, a missing LOCATE, a reference off its PLL input and a lane in
the other port's bank). The overflow check has no planted fault.

``make equiv`` (outside CI, because it reads the git history) runs two
equivalence benches against the line RTL of commit 956d737, renamed with a
``_ref`` suffix. One drives five full-size and five short-block lane pairs
from a random far end with eye edges, bit slips, lost and false FAWs,
retrain requests and resets, and compares every lane output in every cycle.
The other runs two whole ports side by side through the loopback above with
a flipped bit, a noisy lane, clock pulls, soft resets of each side and
transmit underruns, and compares the core outputs, the lane taps and the
transmit pins.

================================================  =============================
Equivalence bench                                 Result
================================================  =============================
10 lane pairs, 50 M cycles, every event kind      equal in every cycle
two ports, 12 ms, 6 locks, 33,126 words           equal in every cycle
================================================  =============================

Each bench was seen to fail on a planted fault in the new RTL: placement
ending one move late for the lanes, and a missing word sent unzeroed for
the port.

Floorplan
~~~~~~~~~

The shell logic that runs on a pin clock must sit next to its bank, because
at 80% fill the heap placer otherwise pulls it towards the subsystem. In
run 02 the RGMII receive logic sat 35 to 45 rows below its pins and its frame
FIFO block RAMs 40 rows further down. ``flow/floorplan.py`` runs inside
nextpnr before placement (``--pre-place``, passed by ``flow/pnr.sh``). It
selects the cells of each shell unit on a pin clock and checks a region for
each unit against the device. On request it fixes the block RAMs of every
region next to its pins (``FLOORPLAN_ANCHORS=1``), or of the regions named in
a comma-separated list (``FLOORPLAN_ANCHORS=trace``), and constrains the
selected cells to their regions (``FLOORPLAN_REGIONS=1``), for example
``FLOORPLAN_ANCHORS=1 make pnr SEED=1``. A name that is no region stops the
run.

The device grid is 127 x 96 tiles. Logic tiles hold 8 LUTs, 8 flip-flops and
one distributed RAM write port. Block RAMs sit in rows 22, 46, 70 and 82 (52
sites each) and multipliers in rows 10, 34 and 58. The bonded pins of banks
0 and 1 are in row 0 (columns 4 to 65 and 69 to 121), bank 7 is column 0 and
bank 2 column 126 (rows 11 to 44 each), and bank 3 is column 126 (rows 47 to
92). Row 22 is the block RAM row nearest the top banks. The script reads the
sites from the device and the pin positions from the LPF locations, so only
the rectangles are written in it.

=============  ============  ============  ====================  ============================
Region         Columns       Rows          Clocks                Placed next to
=============  ============  ============  ====================  ============================
client3        11 to 25      1 to 23       RXC 3, gtx            pins 13 to 24, six RAM sites
client2        26 to 38      1 to 23       RXC 2, gtx            pins 24 to 36, six RAM sites
client1        39 to 52      1 to 23       RXC 1, gtx            pins 38 to 49, six RAM sites
client0        53 to 67      1 to 23       RXC 0, gtx            pins 49 to 65, six RAM sites
client4        68 to 81      1 to 23       RXC 4, gtx            pins 69 to 85, six RAM sites
client5        82 to 95      1 to 23       RXC 5, gtx            pins 85 to 96, six RAM sites
client6        96 to 108     1 to 23       RXC 6, gtx            pins 98 to 110, six RAM sites
client7        109 to 121    1 to 23       RXC 7, gtx            pins 110 to 121, six RAM sites
line_west_tx   1 to 10       1 to 23       line TX SCLK W        transmit pins, rows 11 to 26
line_west_rx   1 to 22       24 to 47      line RX SCLK W        receive pins, rows 29 to 44
line_east_tx   122 to 125    1 to 23       line TX SCLK E        transmit pins, rows 11 to 26
line_east_rx   104 to 125    24 to 47      line RX SCLK E        receive pins, rows 29 to 44
usb            112 to 125    48 to 63      USB                   FIFO pins, rows 47 to 62
trace          28 to 60      78 to 93      gtx                   centre of the SDRAM pins,
                                                                 14 RAM sites in row 82
=============  ============  ============  ====================  ============================

The SDRAM data and mask pins are in column 0 (rows 65 to 92) and its clock,
address and command pins in row 95 (columns 96 to 119), so no region can
sit next to both. The trace region holds the centre of all 57 pins, about
40 columns from the data pins and 55 to 80 from the command pins, and its five block
RAMs (the three stream buffers and the readout prefetch) go to row 82 near
that centre. Every path from the store to a pin group passes the pin stage
of ``sdram_io``.

Each client region spans its own receive and transmit pins and reaches down
to row 22, where it holds exactly six block RAM sites for its four FIFO RAMs.
The regions do not overlap. The east transmit region is a strip of three
logic columns, which holds its 175 LUTs and 218 flip-flops at 36% and 45%.

A cell is selected by the prefix of its name (``g_client[n].u_mac.``,
``u_resets.g_rgmii[n].``, ``g_line[n].u_port.``, ``u_host.``, ``usb_``,
``u_resets.u_usb``, ``u_trace.`` and ``u_sdram_io.``) and by its clock. A flip-flop or a RAM is taken when its
clock is one of the region's clocks, a block RAM when either port is. A LUT
is taken when every flip-flop or RAM it feeds, through up to eight LUT
levels, is on the region's clocks, so the core side of every speed bridge
stays free. Carry cells named by the packer are matched by the nets they
drive. Carry chains and distributed RAMs are placed as clusters, so every
member goes where most of its cluster goes.

The script stops the run with an error when a prefix matches no cell, a
region has no cell on its clocks, the selected LUTs, flip-flops, RAMs or
block RAMs fill more than 70% of their sites in the region, two regions
overlap, a region leaves the device, or the centre of a unit's pins lies more
than 3 tiles from its region. It writes ``floorplan.txt`` and
``floorplan.json`` to the run folder. After routing,
``flow/floorplan_check.py`` reports how far the selected cells landed from
their regions. It fails the run when a fixed block RAM has moved, or when a
cell lies outside its region while the regions are applied. The script is
tested without nextpnr by ``tb/unit/floorplan`` on a model of the device
and netlist (``make -C tb/unit/floorplan test``).

Both options are off by default. The heap placer of nextpnr 0.11.1 stops
with "Unable to find legal placement" when the regions are applied, and the
anchors raise gtx and the RGMII receive clocks but cost the core clock 8% to
27% and did not route (run 03).
