Second full place and route
===========================

We synthesized commit aa29931 (``make synth``, 10 min 32 s), after the line
unit and the client ports had been cut, and ran seeds 1 to 3 with ``--placer static --router router2``, seed 1 with
the heap placer and seed 3 with router1. No allow-fail or allow-unconstrained option
was used.

Fill dropped from 93% to 80%. With the static placer, router2 still did not
converge on any of seeds 1 to 3: overused wires fell to 5,600 to 7,900 by
iteration 15 and then grew again to about 10,000 by iteration 24, and we
stopped those runs. With the heap placer, seed 1 routed completely in about
35 minutes. This is the first full place and route of the design. Its
timing is not met.

=====================  ===============  ===============
Figure                 Run 01           Run 02
=====================  ===============  ===============
LUT sites before pack  73,633 (88%)     64,469 (77%)
TRELLIS_COMB           77,951 (93%)     67,579 (80%)
distributed RAM LUTs   8,216            9,520 (91% of RAM slices)
block RAM              164              168
flip-flops             37,535           32,049
multipliers            2                8
=====================  ===============  ===============

Routed timing of heap seed 1 (``routed-timing.txt``):

=======================  ==============  ======  ==========
Clock                    fmax (MHz)      Target  Result
=======================  ==============  ======  ==========
core                     46.90           50      fail
gtx                      92.97           125     fail
RGMII RXC 0 to 7         92.3 to 109.5   125     fail (all)
line RX SCLK west        118.43          125     fail
line RX SCLK east        131.63          125     pass
line TX SCLK west, east  191.75, 196.85  125     pass
USB                      105.19          60      pass
=======================  ==============  ======  ==========

No hold violation was reported. The worst routed delay of any clock crossing
is 8.62 ns, from the core clock to an asynchronous reset input, and every
crossing between two clocks is below 7 ns. The 250 MHz edge clocks drive only
I/O cells and are not timed by nextpnr.

Seeds 2 to 4 with the heap placer did not route. Their overuse fell to about
2,400 to 4,200 wires by iteration 30 to 46 and then grew again to 5,200 to
7,600, and we stopped them after about 50 minutes. Router1 on static seed 3
still had 232,000 arcs to route after 45 minutes and was stopped too. One
routed run in eight shows that the design sits at the edge of what this
device routes at this fill.

Cause
-----

Distributed RAM now fills 91% of the slices that can hold it. The eight
client ports hold 1,176 of the 2,380 16 x 4 RAMs, 1,024 of them in their
256-bit container buffers, the schedulers' swept tables take 648 and the
line unit 280. Those RAMs can only sit in RAM-capable slices, so the 256-bit
buses between them and the queue manager are spread over most of the device.
We expect that this is where the overuse sits, but router2 does not report
where its overused wires are, so it is not confirmed.

The static placer's estimates (``placer-fmax.txt``) also show that the shell loses
the timing it has alone. With the subsystem stubbed, every shell clock met
its target on three of four seeds. In the full device the west line receive
clock drops to 72 to 82 MHz, the west transmit clock to 95 to 103 MHz, gtx
to 86 to 91 MHz and most RGMII receive clocks below 125 MHz, because the
shell logic is pushed away from its pins. The core clock is estimated at
48.8 to 50.6 MHz against 50.

Every critical path is mostly routing (``critical-paths.txt``). The core
path is 21.3 ns, 18.4 ns of it routing: the eight MAC counter tallies are
multiplexed across the device into the shell register counters of the host
bridge, then subtracted and added in one cycle. The RGMII receive paths
spend 7.4 to 9.0 ns and the gtx path 9.9 ns in routing, because their logic
sits far from its pins.

Fix
---

- Pipeline the tally path of the host bridge's shell registers (register
  the selected tally, then the difference, then the sum).

- Take the container buffers of the client ports out of distributed RAM:
  narrower client-side container interfaces (for example 64-bit beats with
  the width change in the queue manager), or block RAM buffers shared across
  ports.
- Move the scheduler's swept state into block RAM, one per bank, which the
  block RAM budget can take once the client buffers are gone.
- Floorplan the line I/O logic and the RGMII receive and transmit logic next
  to their banks, and pipeline the 125 MHz shell paths named above.
- Keep the heap placer in ``flow/pnr.sh``, since the static placer did not
  give a routable placement at this fill.

Files
-----

- ``synthesis.txt``: cell counts from Yosys.
- ``utilisation.txt``: nextpnr's utilisation, seed 1.
- ``placer-fmax.txt``: the static placer's fmax estimate per clock, seeds 1
  to 3. The heap placer's estimates are lower for the core clock (38 to 44
  MHz on seeds 1 to 4, run 03).
- ``router.txt``: overused wires per router2 iteration, static seeds 1 to 3
  and heap seeds 1 to 4.
- ``routed-timing.txt``: routed fmax, clock crossings and hold, heap seed 1.
- ``critical-paths.txt``: logic and routing delay of each clock's critical
  path, heap seed 1.
- ``placement.png``: placement of heap seed 1 (logic blue, shaded by fill,
  block RAM orange, I/O red, clock cells green).
