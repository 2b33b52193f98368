Fourth full place and route
===========================

We synthesized commit bba0c5e (``make synth``) and ran ``make seeds``, heap
placer and router2 on seeds 1 to 4, with no allow-fail or allow-unconstrained
option. The commit adds two changes to the RTL of run 02:

- The queue manager gathers the SRAM 0 write beats in two registered stages
  (clients 0 to 3, clients 4 to 7 and the lines, then the write register).
- The shell's failing paths are shortened: the MAC counter sweep of the host
  bridge runs in five stages, the RGMII receive frame FIFO writes its block
  RAM from flops, the reset synchronizers of the eight clients are no longer
  merged into one flop, and the line receive lanes step their taps from
  flops set a cycle ahead.

Seed 3 routed with every clock met and no hold violation, the first run of
the design to do so, and its bitstream packs (``make bit SEED=3``, 1.74 MB).
Seed 2 routed with the core and all RGMII receive clocks met. Seeds 1 and 4
did not converge and were stopped at iterations 57 and 62.

=====================  ===============  ================  ===============
Figure                 Run 02           Run 04            Change
=====================  ===============  ================  ===============
LUT4 after synthesis   42,163           42,296            +133
flip-flops             32,049           33,750            +1,701
TRELLIS_COMB           67,579 (80%)     67,672 (80%)      +93
distributed RAM        2,380            2,380
block RAM              168              168
seeds routed           1 of 4 (heap)    2 of 4
=====================  ===============  ================  ===============

Routed fmax in MHz (``routed-timing.txt``):

========================  ========  ========  ========  ======
Clock                     Run 02    Run 04    Run 04    Target
                          seed 1    seed 2    seed 3
========================  ========  ========  ========  ======
core                      46.90     52.88     56.25     50
gtx                       92.97     124.75    129.25    125
RGMII RXC, lowest of 8    92.25     138.31    132.56    125
line RX SCLK west         118.43    121.97    129.22    125
line RX SCLK east         131.63    120.22    138.56    125
line TX SCLK west         191.75    240.67    170.42    125
line TX SCLK east         196.85    196.46    165.48    125
USB                       105.19    121.30    122.50    60
========================  ========  ========  ========  ======

Cause and fix
-------------

Run 02 guessed that the distributed RAM fill kept the router from
converging. ``flow/pnr.sh`` now writes router2's heat maps and
``flow/heatmap.py`` sums them by net (``congestion.txt``). On the run 02
netlist, heap seed 2 reached its fewest overused wires (518) at iteration
30 and then grew, and the largest share of the overuse in that stretch was
the 10-source write multiplexer of the line-bound queue manager
(``mux_beat``, 11.6%). The cells around it were the queue manager and parts
of all eight client ingress ports, whose 256-bit buffers the placer had
pulled next to it. The two-stage gather lets those buses meet in stages. The
run 02 design with only that change (commit 07f3fc5) routed seeds 1 and 2
(overuse reached zero at iterations 103 and 85), where run 02 had routed
seed 1 alone. Its core clock was 43.3 and 49.9 MHz, still on the MAC
counter sweep.

In the two seeds that did not converge here, the largest share is now the
SRAM 1 readout bus ``rsm_data`` that all eight reassemblers take (11.4% on
seed 1), followed by the gather group registers.

The core paths that remain are routing: on seed 3 the scheduler's shared
group counter into a bank's state RAM (13.6 of 17.8 ns), on seed 2 a client
bridge's reset flag into the line-bound release queue (16.5 of 18.9 ns).
gtx on seed 2 is a transmit FIFO block RAM enable, and the line receive
paths are the lane's history and marker logic. The worst routed crossing is
core to gtx at 8.65 ns on seed 3, which is the assertion of the gtx reset
from the core reset and has no bound. The pointer paths of the
asynchronous FIFOs were not extracted separately from it.

Not done
--------

- Seeds 1 and 4 were stopped, so only two of four seeds have routed
  figures, and the release rule (the committed seed and one other) is met
  only if seed 3 is the committed seed.
- The subsystem's own timing changes were not in this commit (run 05).

Files
-----

- ``routed-timing.txt``: clocks, hold and crossings of seeds 2 and 3.
- ``router.txt``: overused wires every ten router2 iterations, all seeds.
- ``congestion.txt``: net groups with the largest share of overuse, before
  and after the gather change.
- ``placement.png``: placement of seed 3 (logic blue, shaded by fill, block
  RAM orange, I/O red, clock cells green).
