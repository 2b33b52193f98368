Complete design with the reset, relay, readout and frame FIFO mends
====================================================================

This run lays out the complete design once with six RTL mends in it, all
at commit 48f6356, whose RTL later commits keep. We ran ``make seeds`` with
the defaults of ``flow/pnr.sh`` (heap placer, router2 with a present
congestion growth of 1.15, no anchors, no allow-fail or allow-unconstrained
option) on seeds 1 to 4. No seed routed. Every seed came down to its fewest
overused wires and then grew again, and we stopped all four at the same
time, 20 minutes into routing. The figures below are therefore placer
estimates, and there are no routed timing, hold or crossing figures.

==========  ==========================================================
Commit      Change since run 09 N (aca683e)
==========  ==========================================================
7acbe56     a client's reservations released in full after its receive
            reset (``psx_qm_line``)
6ffb7fd     both rate tables of the line port cleared after reset, the
            relay reach judged on blocks, ``D_in >= 3`` for bit 17
29e74e6     each SDRAM controller port's reset count carried with its
            offer
48f6356     frame FIFO commits published through a pointer that steps
            one Gray code per write clock
==========  ==========================================================

Synthesis took 5 minutes and placement about 9 minutes per seed, on a
host that was also running the CI checks.

Utilisation
-----------

Packed by nextpnr:

=================  ===========  ===========
Cell               run 09 N     run 10
=================  ===========  ===========
TRELLIS_COMB       62,711 74%   63,318 75%
TRELLIS_FF         33,801       34,090
TRELLIS_RAMW       1,562        1,562
DP16KD             195          195
=================  ===========  ===========

The mends add 607 LUT cells and 289 flip-flops: the two table clears, the
release flags of the queue manager, the published pointers of the frame
FIFOs and the reset counts carried with the controller's offers. How they
split between these was not measured in the full design.

Router
------

Overused wires of router2 (``router.txt``):

======  ================  ====================  ==============
Seed    Iteration 10      Fewest (iteration)    Stopped at
======  ================  ====================  ==============
1       7,283             424 (40)              75 (14,117)
2       6,139             50 (97)               163 (8,161)
3       8,659             2,128 (24)            43 (11,477)
4       8,948             2,074 (30)            43 (6,323)
======  ================  ====================  ==============

Seed 2 came closest: 50 overused wires at
iteration 97, and at most 119 from iteration 64 to 125, before the
growing present cost took it up again. Around the fewest
(``congestion.txt``) the overuse of seeds 1 to 3 sits in the centre of the
device (x = 48 to 96, y = 48 to 80), on nets of the two schedulers (28% to
29%), the queue manager (22% to 28%) and the subsystem line ports (14% to
15%). Seed 4 failed higher and further left (x = 16 to 64, y = 0 to 48),
on the queue manager (32%) and the client ports (25%), as in run 09 N.

Placer estimates
----------------

In MHz (``placer-estimates.txt``, from nextpnr's log after placement):

==========================  ======  ======  ======  ======  ======
Clock                       Seed 1  Seed 2  Seed 3  Seed 4  Target
==========================  ======  ======  ======  ======  ======
core                        59.05   58.22   57.29   53.72   50
gtx                         72.04   72.75   73.75   87.33   125
RGMII RXC, lowest of 8      138.22  145.58  126.31  131.35  125
line RX SCLK west           192.49  175.72  183.49  189.57  125
line RX SCLK east           174.00  202.63  189.97  169.95  125
line TX SCLK west           221.24  237.53  278.16  278.55  125
line TX SCLK east           166.44  201.86  264.83  153.75  125
USB                         188.01  179.63  192.05  171.97  60
==========================  ======  ======  ======  ======  ======

Against run 09 N the gtx estimates rose from 60.05 to 70.87 MHz to 72.04
to 87.33 MHz, and the core estimates from 52.47 to 58.24 MHz to 53.72 to
59.05 MHz. Routed figures came out 11% to 18% above the estimates in runs
08 and 09, so gtx would still miss 125 MHz on every seed by that measure.

``placement.png`` shows seed 3, the committed seed. Since a stopped run
writes no netlist, seed 3 was placed again by hand with the command line of
``flow/pnr.sh`` on the same netlist copy, with ``--no-route`` in place of
the heat map option, and drawn with ``flow/placement_png.py``:

.. code-block:: text

   FLOORPLAN_OUT=build/pnr/placed3 nextpnr-ecp5 --85k --package CABGA756 \
     --speed 8 --json build/pnr/seed3/netlist.json \
     --lpf constraints/proto_top.lpf --pre-place flow/floorplan.py \
     --placer heap --router router2 --seed 3 --no-route \
     --report build/pnr/placed3/report.json --detailed-timing-report \
     --write build/pnr/placed3/placed.json --log build/pnr/placed3/nextpnr.log
   python3 flow/placement_png.py build/pnr/placed3/placed.json placement.png

It gave the same estimates to the hundredth of a MHz.

Not checked
-----------

- No seed routed, so nothing here shows routed timing, hold, the clock
  crossings against their bounds, or a bitstream.
- nextpnr 0.11.1 writes no critical paths to its report before routing, so
  the paths behind the estimates were not extracted.
- The synthesis log of this run is mixed with that of a second yosys
  started by mistake on the same folder and stopped after four seconds.
  A separate synthesis of the same commit gave a byte-identical netlist.

What limits the release rule
----------------------------

- Routing: no seed converges under the committed router settings, as in
  run 09 (one of 24 runs then). Every seed reaches a minimum and then
  diverges, with the hot spot on the schedulers, queue manager and line
  ports in the centre or on the queue manager and client ports further up.
- gtx: the estimates stay below 90 MHz. The limits found in run 09 still
  hold, namely the SDRAM pins on two edges about 120 tiles apart with the
  controller's decision logic spread between them, and block RAMs placed
  far from their logic at 195 of 208.
