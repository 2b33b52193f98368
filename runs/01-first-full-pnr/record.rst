First full place and route
==========================

We synthesized the whole prototype (``synth_ecp5 -nowidelut``, 12 min 55 s)
from the working tree of commit d1a9528 while the queue manager and the line
units were still being finished, and placed it with ``nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --placer static --router router2 --seed 1``. No
allow-fail or allow-unconstrained option was used.

The run failed in routing. The device was 93% full in LUT sites, and router2
stalled at about 21,000 overused wires after ten iterations (about 45 min),
so we stopped it. No routed netlist, timing report or placement picture
exists for this run.

Cause
-----

The design needs 73,633 LUT sites before packing against 83,640 on the
device, and 77,951 TRELLIS_COMB after packing:

==================  =======
LUT sites           Count
==================  =======
logic               50,867
carry               10,442
distributed RAM     8,216
RAM write ports     4,108
==================  =======

The requirements estimate 52,600 LUTs for the whole function. The largest
excess is in the eight client ports (about 3,450 sites per port against
1,900 estimated), the two line units and the schedulers. Distributed RAM
alone takes 12,324 sites, because every 16 x 4 RAM costs four LUTs and two
write-port sites.

The placer's estimate (``placer-fmax.txt``) already missed several clocks
before routing: core 48.9 MHz against 50, gtx 83.6 against 125, line RX
SCLK 70.5 and 86.3 against 125, line TX SCLK west 102.8 against 125, and
four RGMII receive clocks near 104 MHz against 125.

Fix
---

- Cut the LUT footprint of the client ports first, because they count eight
  times, and then of the line and scheduler units, with their unit tests
  kept.
- Pipeline the shell paths on the 125 MHz clocks (line receive alignment,
  gtx transmit side, RGMII receive) before the next full run.

Files
-----

- ``utilisation.txt``: nextpnr's utilisation lines.
- ``placer-fmax.txt``: the placer's fmax estimate per clock.
- ``router.txt``: overused wires per router2 iteration.
