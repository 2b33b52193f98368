Floorplan trials
================

We tried to hold the shell logic on pin clocks next to its banks with
``flow/floorplan.py`` (the floorplan section of the shell specification), on
the synthesized design of run 02 (commit aa29931), with the heap placer and
seeds 1 to 4. Placement-only runs (``--no-route``) give the placer's fmax
estimates, and one anchored run on seed 1 was routed.

Region constraints
------------------

We found that the heap placer of nextpnr 0.11.1 cannot hold these cells in
their regions. It gives no warning and does not ignore the regions. Its
strict legaliser, which runs after every spreading step, stops with "Unable
to find legal placement" instead:

- with the regions above and the default limit of 241.6 M attempts per
  cell, the first placer iteration did not end within ten minutes. With the
  limit lowered to 19,332 it stopped on a transmit FIFO flip-flop of client
  1;
- the legaliser searches around the spread position of a cell, in a window
  no wider than half the region, so a cell spread further out is never
  placed. Widening each region's bounding box with two far sites (24 tiles,
  or the whole device) moved the failure to a LUT of client 4 and a LUT of
  an east receive lane, after 19.3 M attempts each, as in the cases below;
- with only flip-flops, RAMs and block RAMs constrained, a LUT that the
  packer had paired with a constrained flip-flop could not be placed;
- with larger, overlapping regions at 12% to 25% fill, a reset synchronizer
  flip-flop of client 1 could not be placed;
- with every other cell held out of the regions (the rest of the device at
  86% fill), a distributed RAM of the USB FIFO could not be placed.

The legaliser never rips up a cell that belongs to a cluster, and at this
fill LUT and flip-flop pairs of other logic occupy the regions first. The
regions are therefore applied only on request, for a placer that can honour
them.

Block RAM anchors
-----------------

The placer keeps a fixed block RAM where it is, like a pin. With the anchors
each client's four FIFO RAMs sit in row 22 under its pins, and the receive
and transmit logic between them moves up. The mean distance of a client's
selected cells from its region fell from 14 to 42 tiles to 2 to 10 tiles
(seed 1). The line and USB logic has no block RAM to hold it and still lands
17 to 38 tiles away, the line receive logic in rows 62 to 93.

The placer's estimates, with and without the anchors on the same seed, are
in MHz. The figures without anchors are those of the heap runs of run 02,
and a new run of seed 1 gave the same figures to the last digit.

==================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Clock               Seed 1          Seed 2          Seed 3          Seed 4          Target
------------------  --------------  --------------  --------------  --------------  ------
\                   before  after   before  after   before  after   before  after
==================  ======  ======  ======  ======  ======  ======  ======  ======  ======
core                38.25   34.15   43.57   31.97   38.13   35.15   40.42   35.48   50
gtx                 75.26   90.66   67.97   90.66   72.23   89.16   73.55   89.16   125
RGMII RXC, lowest   96.25   109.76  98.60   112.83  107.76  117.77  98.00   106.15  125
RGMII RXC, mean     113.1   127.6   111.9   126.1   118.1   127.8   112.8   124.0   125
line RX SCLK W      120.47  85.38   118.69  90.16   101.50  119.57  125.05  83.18   125
line RX SCLK E      156.74  144.40  167.14  144.15  144.53  162.26  145.84  149.48  125
line TX SCLK W      209.73  196.93  187.76  221.24  183.49  209.73  169.95  177.43  125
line TX SCLK E      187.76  260.55  224.32  248.51  185.60  173.61  224.32  212.49  125
USB                 190.01  181.85  181.85  174.00  157.06  192.49  188.01  134.75  60
==================  ======  ======  ======  ======  ======  ======  ======  ======  ======

The anchors raise gtx by 15 to 23 MHz and every seed's slowest RGMII receive
clock by 8 to 14 MHz. They cost the core clock 8% to 27%, and the west line
receive clock drops by 29 to 42 MHz on three of the four seeds. Routing
with the anchors on seed 1, the one seed that routed without them, did not
converge: router2 brought the overused wires down to 1,081 at iteration 23,
and they grew again to 1,680 by iteration 31, where we stopped the run.
``flow/pnr.sh`` therefore leaves the anchors off. The core path of run 02 carries the MAC
counter tallies from the client ports to the host bridge, and we expect the
anchors to lengthen it. That path is to be pipelined, and the anchors must
be measured again after that change.

Run 02's ``placer-fmax.txt`` holds the estimates of the static placer, not of
the heap placer. The heap figures above come from the logs of run 02's heap
runs.

Not run
-------

- No routed run with the regions exists, since none placed.
- The anchors were not measured again after the tally path of the host
  bridge was pipelined.
