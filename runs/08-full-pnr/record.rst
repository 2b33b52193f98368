Complete design after the LUT trims, place and route
=====================================================

Run 07 left the complete design at 85% of the LUT sites with no seed routed.
This run took logic out of eight units without changing their behaviour at
the ports, mapped the subsystem's short adders to LUTs, and placed and
routed the result on seeds 1 to 4 with both placers (``make seeds``,
router2, no allow-fail or allow-unconstrained option). Four attempts did not
route. The fifth (J), with twelve block RAMs taken back out of use, routed
seeds 1 and 3 with every clock met but gtx, and seeds 2 and 4 did not
converge. A sixth (K) took the trim of the trace store back to remove one
gtx path, and neither of its two seeds routed.

========  ========  ===============================================  ======
Attempt   Commit    Change                                           Placer
========  ========  ===============================================  ======
D         e5075d5   every adder of up to 8 bits in LUTs, as a        static
                    variant of ``flow/synth.sh`` that was not kept
F         996474d   the eight unit trims (a538a67 to 996474d) and    static
                    the subsystem's adders of up to 12 bits in
                    LUTs, outside the scheduler and the queue
                    manager (ca1bee5)
G         996474d   as F                                             heap
I         996474d   the RTL of F without the short-adder mapping     heap
J         0b73535   F with the east line receive buffer of the       heap
                    queue manager and the deframer's slot-buffer
                    banks back out of block RAM (195 block RAMs)
K         0b73535   J with the trace store RTL of b2ee06f~1, seeds   heap
                    1 and 3 only (the tree was not kept)
========  ========  ===============================================  ======

The tree routed for J differed from commit 0b73535 only in a comment of
``psx_qm.sv`` with the same number of lines, and ``make synth`` of 0b73535's
successor 53f93e7 gives a netlist byte for byte equal to the one routed.

A fifth set with ``--placer-heap-beta 0.8`` (the heap placer's highest
local density, 0.9 by default) gave the same wire and overuse figures as G
on every seed up to iteration 3, so the option has no effect in this
version of nextpnr and the set was stopped. ``PLACER_OPTIONS`` in
``flow/pnr.sh`` passes such options.

Utilisation
-----------

Packed by nextpnr:

=================  ===========  ===========  ===========  ===========  ===========
Cell               e5075d5      D            F and G      I            J
=================  ===========  ===========  ===========  ===========  ===========
TRELLIS_COMB       70,950 85%   68,724 82%   62,053 74%   62,948 75%   62,623 74%
TRELLIS_FF         38,780       38,780       33,384       33,384       33,703
TRELLIS_RAMW       1,462        1,462        1,466        1,466        1,562
DP16KD             189          189          207          207          195
=================  ===========  ===========  ===========  ===========  ===========

K packs to 63,112 TRELLIS_COMB and 194 block RAMs. The trims took 8,000
TRELLIS_COMB and 5,400 flip-flops out (the commit messages give each unit's
figures) and put 18 more block RAMs to use. The short-adder mapping takes
900 TRELLIS_COMB more (F against I) for 1,907 more connections (0.6%). It
was aimed at the carry chains: nextpnr adds a feed-in and a feed-out cell to
each chain, and the 880 chains of e5075d5 held about 3,500 LUT sites in
them.

Router
------

Overused wires of router2 (``router.txt``), the fewest with the iteration:

========  ============  ============  ============  ============  ===============
Seed      D             F             G             I             J
========  ============  ============  ============  ============  ===============
1         9,777 (12)    9,791 (11)    3,818 (14)    11,188 (10)   routed (178)
2         11,619 (11)   11,589 (11)   8,761 (11)    4,450 (18)    1,870 (24)
3         5,298 (16)    9,542 (12)    9,192 (12)    9,937 (12)    routed (85)
4         11,532 (11)   4,984 (15)    6,810 (12)    4,093 (17)    1,137 (23)
========  ============  ============  ============  ============  ===============

In D, F, G and I every seed reached its fewest overused wires between
iterations 10 and 18 and then grew again, so we stopped them at iterations
11 to 25. A seed that converged in runs 02 and 04 had fewer than about 650
by iteration 20. Without the short-adder mapping (I) the seeds did neither
better nor worse than G. In J, seeds 1 and 3 had 3,662 and 2,961 overused
wires at iteration 10, as the routed seeds of run 04 had, and routed in
178 and 85 iterations (router2 took 668 s on seed 3). Seeds 2 and 4 came
down to 1,870 and 1,137 overused wires and grew again to 8,283 and 5,317,
where we stopped them at iterations 35 and 40. In K, seed 1 came down to
455 overused wires at iteration 38 and grew again to 4,684 by iteration
61, and seed 3 to 5,561 at iteration 14, and we stopped both. A change of
about 500 LUT sites in the trace store alone moved both routed seeds of J
out of convergence, so J routes with little to spare.

Cause
-----

Taking out 12.5% of the LUT sites did not bring the design back to the state
of run 04, which routed at 80% on seeds 2 and 3. At iteration 10 the router
of G used 1.22 to 1.24 million wires, about as many as run 04's 1.26 to 1.28
million, and the synthesized netlist has 295,829 connections (sink pins),
against 298,431 counted for run 04 in the record of run 05. So the demand
was the same, but the overuse was two to three and a half times larger. It
sat in a band across the middle and lower middle of the device
(``congestion.txt``), where the queue manager, both subsystem line ports and
the schedulers meet: on G seed 1 the nets of the queue manager held 26.6% of
the overuse, the line ports 19.7% and the schedulers 17.6%. Net groups whose
names start with a port name (``trace_triggered_*``, ``count_clear_*``,
``reg_we_*``) are names that synthesis derived from a nearby port, not those
signals.

With 207 of 208 block RAMs in use the placer has no choice of block RAM
site. In the heap placement of seed 1 (a run with the netlist and options of
G and ``--no-route``) the block RAMs of one unit lay far apart: a client
ingress port had its five at x = 13, 37, 40, 114 and 116, and six of the
eight of the east line receive buffer sat west of the centre. Attempt J took
twelve block RAMs back out of use, those of the east receive buffer and the
four per port that the deframer cut had added, for 570 more TRELLIS_COMB,
and two seeds of four routed. We did not try the two changes apart, so which
of them mattered is not known. In J seed 3 both receive buffers still sit
west of the centre (x = 28 to 50).

Routed timing
-------------

Routed fmax in MHz (``routed-timing.txt``). Neither seed has a hold
violation.

==========================  ========  ========  ======
Clock                       J seed 1  J seed 3  Target
==========================  ========  ========  ======
core                        50.08     52.95     50
gtx                         104.54    109.46    125
RGMII RXC, lowest of 8      132.14    132.84    125
line RX SCLK west           157.46    146.61    125
line RX SCLK east           151.47    147.38    125
line TX SCLK west           194.70    215.98    125
line TX SCLK east           165.54    187.16    125
USB                         135.23    127.28    60
==========================  ========  ========  ======

gtx fails on both seeds, on paths of the trace store (``critical-paths.txt``):

- on seed 3, from the controller's decision register through the write
  address of the burst in stage s1 and the 24-bit increment of the stream
  pointers (``sdram_ctrl.sv`` line 714) into a register (9.14 ns, 7.52 ns of it routing, 3.68 ns on one net from x = 88 to x =
  28). The shared increment came with the trim of b2ee06f;
- on seed 1, the release of the store's gtx reset, from its synchronizer at
  x = 99 through an inverting LUT at x = 37 to a flip-flop at x = 13 (9.57
  ns, 8.70 ns routing).

The store's logic spans the bottom of the device (x = 19 to 95 for the
controller in seed 3), because the SDRAM command and address pins are on the
bottom edge (x = 96 to 119) and the data pins on the left edge. The core
clock is met by 0.2% and 5.9%, on the client reset flag from the MAC receive
FIFO to the queue manager's line-bound grant (6.1 to 6.3 ns of routing on
the first net). The worst routed crossing is 12.16 ns, from USB to core on
seed 1. The crossings were not checked against their bounds in this run.

What follows
------------

- gtx: a register stage next to each SDRAM pin group, so that the
  controller sends the two edges of the device no signal in the cycle it
  decides it, and a registered copy of the store's reset per pin group.
  Taking the store trim back alone (K) gave a placer estimate for gtx of
  87.6 MHz on seed 3, against 92.8 MHz in J, and did not route.
- Seeds 2 and 4: the block RAM fill is still 94%, and the 18,924
  flip-flops on the asynchronous core reset add a net that reaches the
  whole subsystem.
- The release rule of the committed seed and one other is not met, because
  gtx fails on both routed seeds.

Files
-----

- ``router.txt``: overused wires at every router2 iteration of D, F, G, I,
  J and K.
- ``congestion.txt``: router2 heat maps of G seed 1 and F seed 4, summed
  over iterations 10 to 16 (``flow/heatmap.py``, ``--by-unit`` for the
  first table).
- ``routed-timing.txt``: ``flow/report.py`` of J seeds 1 and 3.
- ``critical-paths.txt``: the gtx and core critical paths of J seeds 1 and
  3, shortened net names.
- ``placement.png``: routed placement of J seed 3 (logic blue, shaded by
  fill, block RAM orange, I/O red, clock cells green).
