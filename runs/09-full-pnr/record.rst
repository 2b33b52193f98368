Complete design, gtx paths, router schedule and trace floorplan
================================================================

Run 08 routed the complete design on seeds 1 and 3 with every clock met but
gtx (104.54 and 109.46 MHz against 125), and seeds 2 and 4 did not converge.
This run tried three changes aimed at gtx and one aimed at the router, each
placed and routed with ``flow/pnr.sh`` (heap placer, router2, no allow-fail
or allow-unconstrained option) on seeds 1 to 4. One seed routed, with every
clock met but gtx (84.52 MHz). No attempt met the release rule of the
committed seed and one other.

========  ========  ==================================================  ===========
Attempt   Commit    Change                                              Router
========  ========  ==================================================  ===========
L         c454276   registered gtx reset copy per part of the trace     default
                    store, no reset gate on the SDRAM command bits,
                    the WRITE address registered before the stream
                    pointer increment, ``cli_rst_n`` registered in the
                    MAC adapter
M         c454276   L's netlist and placements                          growth 1.3
N13       aca683e   a register stage before every SDRAM pin cell        growth 1.3
N115      aca683e   as N13                                              growth 1.15
Oa        242c719   N's netlist, the trace store's five block RAMs      growth 1.15
                    fixed in row 82 at the centre of the SDRAM pins
                    (``FLOORPLAN_ANCHORS=trace``)
Ob        242c719   N's netlist, the block RAMs of every floorplan      growth 1.15
                    region fixed (``FLOORPLAN_ANCHORS=1``)
========  ========  ==================================================  ===========

"Growth" is router2's factor on the present congestion cost per iteration
(``router2/currCongWeightMult``, 2.0 by default), which ``ROUTER_SETTINGS``
of ``flow/pnr.sh`` passes to nextpnr in a copy of the netlist
(``flow/netlist_settings.py``). Commits 242c719 and a401d97 change only the
floorplan script, its test and the documents, so Oa and Ob place the
netlist of aca683e. The placements of L and M are the same, since only the
router differs.

Utilisation
-----------

Packed by nextpnr:

=================  ===========  ===========  ===========
Cell               run 08 J     L, M         N, O
=================  ===========  ===========  ===========
TRELLIS_COMB       62,623 74%   62,907 75%   62,711 74%
TRELLIS_FF         33,703       33,742       33,801
TRELLIS_RAMW       1,562        1,562        1,562
DP16KD             195          195          195
=================  ===========  ===========  ===========

Router
------

Overused wires of router2 (``router.txt``): at iteration 10, the fewest
with the iteration in brackets, and the iteration at which we stopped the
run after it had grown again.

========  =========================  =========================  =========================  =========================
Attempt   Seed 1                     Seed 2                     Seed 3                     Seed 4
========  =========================  =========================  =========================  =========================
L         4,462; 1,550 (21); 35      4,838; 1,692 (23); 37      5,801; 2,015 (25); 32      4,223; 58 (74); 112
M         6,537; 1,181 (31); 50      6,548; 801 (32); 55        7,437; 1,032 (39); 45      routed (182)
N13       5,773; 331 (44); 74        7,140; 1,522 (35); 47      6,744; 404 (45); 69        6,805; 1,386 (30); 45
N115      6,795; 167 (51); 93        8,339; 1,313 (35); 53      7,091; 282 (42); 79        7,235; 1,293 (31); 49
Oa        8,487; 2,104 (31); 42      8,201; 2,336 (29); 44      9,371; 3,529 (24); 35      7,152; 1,540 (29); 49
Ob        12,294; 11,253 (12); 12    12,135; 10,112 (13); 14    10,398; 7,146 (17); 17     9,883; 7,224 (14); 14
========  =========================  =========================  =========================  =========================

Every seed that did not route came down to its fewest overused wires and
then grew again. With router2's default growth of 2.0 the present
congestion weight starts at 0.5 and is 6.6 x 10^4 at iteration 18; the
turn came at iterations 21 to 25 on three seeds of L. With the same
placements and a growth of 1.3 (M), the fewest fell on seeds 1 to 3,
and seed 4, which had come down to 58 and grown again in L, routed at
iteration 182. A growth of 1.15 (N115) reached fewer overused wires than
1.3 (N13) on every seed of N's placements, 167 against 331 on seed 1,
and also turned. VPR's PathFinder router grows its present cost by 1.3 per
iteration and caps it at 1,000 (``--pres_fac_mult``, ``--max_pres_fac`` in
its command-line manual). router2 in nextpnr 0.11.1 has no cap below 10^9,
and a growth of 1.15 reaches 1,000 by iteration 55. In N the overuse that
remained sat at the top of the device centre (x = 48 to 80, y = 16 to 48),
where the client ports meet the queue manager, and 63% to 69% of it was on
nets of the client ports and the queue manager (``congestion.txt``). In L
and M it sat lower, at x = 64 to 112 and y = 48 to 80, around the east
deframer and scheduler 1. So the seeds fail on different hot spots, and
the router schedule moves the point of failure without removing it.

Fixing the trace store's block RAMs (Oa) made the routing worse on every
seed (fewest 1,540 to 3,529), with the overuse in the centre and left of
the device (x = 32 to 80, y = 32 to 80) on nets of the queue manager, the
client ports and the subsystem line ports (68% on seed 4).

Fixing the block RAMs of every region (Ob) left 9,883 to 12,294 overused
wires at iteration 10, against 6,795 to 8,339 for N115, and they fell
slowly after that, so we stopped Ob at iterations 12 to 17, still falling.
Run 03 had found the same for the client anchors.

Routed timing
-------------

M seed 4, the only routed seed (``routed-timing.txt``), in MHz. There is no
hold violation.

==========================  ========  ======
Clock                       M seed 4  Target
==========================  ========  ======
core                        55.33     50
gtx                         84.52     125
RGMII RXC, lowest of 8      127.24    125
line RX SCLK west           139.51    125
line RX SCLK east           156.27    125
line TX SCLK west           194.14    125
line TX SCLK east           188.15    125
USB                         135.92    60
==========================  ========  ======

The core clock is 2.38 MHz above run 08's better seed. Its critical path
(18.07 ns, 16.23 ns of it routing) now starts at the register bus address
``cfg_addr`` of ``psx_regs`` and runs through decode logic from row 71 up
to row 36 and back down to row 77, where it ends at a client egress
register
(``critical-paths.txt``). The client reset flag of run 08's path no longer
appears, since ``cli_rst_n`` leaves the MAC adapter through a register.

gtx
---

The gtx critical path of M seed 4 (11.85 ns, 10.37 ns of it routing) runs
through the SDRAM controller's decision logic, which the placer had spread
along row 90 from x = 25 to x = 99: the path has three long nets, from
x = 28 to 71 (2.26 ns), 71 to 99 (3.66 ns) and 99 back to 25 (3.01 ns).
The SDRAM data pins are in column 0 and the command pins in row 95 at
columns 96 to 119, so the controller sits between two pin groups about 120
tiles apart, more than one 8 ns cycle of routing. The two
paths of run 08, the stream pointer increment and the store's reset
release, are no longer critical after L.

The placer's estimates show how the later changes moved gtx (MHz, before
routing; where both are known, routed gtx came out 11% (M seed 4) and 18%
(run 08 J seed 3) above the estimate):

========  ======  ======  ======  ======
Attempt   Seed 1  Seed 2  Seed 3  Seed 4
========  ======  ======  ======  ======
L, M      84.58   79.54   77.66   76.16
N         70.87   64.36   67.88   60.05
Oa        98.30   88.18   97.81   91.95
Ob        111.31  109.05  104.12  110.55
========  ======  ======  ======  ======

- N's pin stage did not keep the controller together. A per-net listing of
  the placed N seed 4 (a ``--pre-route`` script of nextpnr's predicted arc
  delays, not kept) showed the decision registers at x = 98 to 100 and the
  planner at x = 16 to 22 again, with 5.6 to 6.1 ns predicted between them,
  and client 7's transmit FIFO block RAM at x = 35, 75 to 80 tiles from its
  MAC, with 6.5 to 6.8 ns predicted from the block RAM output to the MAC
  flip-flops and 6.9 to 7.1 ns from the read pointer to its address. With
  195 of 208 block RAMs in use the placer puts some of them far from their
  logic.
- Fixing the trace store's block RAMs at the centre of the SDRAM pins (Oa)
  raised the estimates by 24 to 32 MHz over N.
- Fixing every region's block RAMs as well (Ob), which puts each client's
  FIFO block RAMs under its pins, raised them by another 6 to 21 MHz, but
  the core estimate fell to 44.7 to 49.2 MHz and the routing did not
  converge.

Core estimates: L 50.54 to 54.98, N 52.47 to 58.24, Oa 45.29 to 56.42, Ob
44.69 to 49.21 MHz.

Extra seeds
-----------

To learn whether the anchored placement routes at all and what gtx it would
reach, Oa also ran on seeds 5 to 8, outside the release set. None routed:
the fewest overused wires were 2,299, 2,478, 1,158 and 4,443, at
iterations 23 to 32, and we stopped them at iterations 25 to 51. Their
placer estimates were 101.39, 102.74, 94.83 and 97.70 MHz for gtx and
56.08, 52.46, 49.97 and 52.31 MHz for the core clock.

What limits the release rule
----------------------------

- gtx: the best routed figure of the complete design is still run 08's
  109.46 MHz (J seed 3). The controller's decision logic must stay in one
  place between two pin groups that the board puts on the left and bottom
  edges, and the placer pulls it apart. The routed figures of this run are
  below that.
- Routing: at 74% to 75% of the LUT sites and 195 of 208 block RAMs, few
  seeds converge, and which ones depends on small changes of the netlist
  and of the router schedule: run 08 J routed seeds 1 and 3, L none, M seed
  4, and N13, N115, Oa and Ob none.

What follows
------------

- Pipeline the controller's decision so that the cycle that decides a
  command reads only registers next to it, and register its remaining
  links to the stream buffers, so that a split costs a cycle of latency and
  not the clock.
- Register the read data of the client transmit FIFOs next to their block
  RAMs, so that a far block RAM costs latency and not the gtx clock.
- Take load off the client-port and queue-manager hot spot before the
  router is asked to converge on more seeds.

Files
-----

- ``router.txt``: overused wires at every router2 iteration of every seed
  of L, M, N13, N115, Oa (seeds 1 to 8) and Ob.
- ``congestion.txt``: router2 heat maps by unit of N115 seed 3, N13 seed 1
  and Oa seed 4 (the 20 iterations before each stop) and by net group of M
  seed 4 (iterations 147 to 177), ``flow/heatmap.py``.
- ``routed-timing.txt``: ``flow/report.py`` of M seed 4.
- ``critical-paths.txt``: the gtx and core critical paths of M seed 4.
- ``placement.png``: routed placement of M seed 4 (logic blue, shaded by
  fill, block RAM orange, I/O red, clock cells green).

