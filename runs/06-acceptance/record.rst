Acceptance cases at full length
===============================

We ran the three acceptance cases of the top-level testbench at full length
against ``proto_top`` through its pins, each judged by the reference model:
``accept_full`` (every client at line rate, both ports at 1,144 of 1,144
units, 20 ms), ``accept_rates`` (twenty rate changes under the same load,
six of them relayed line-to-line changes) and ``accept_pull`` (the west
receive clock stopped twice for 1 ms, the second time with a change pending
on each side). The cases and their checks are described in
``tb/top/README.rst``. The runs were made on commit 84a305e with the
testbench and model changes of this record in the working tree, and with the
RTL of that commit. The testbench of the recorded runs differed from the
final one only in a planted fault added afterwards, and for ``accept_full``
and ``accept_pull`` in the far-end load of ``accept_rates``, which they do
not use. Each case ran with the command line that
``make -C tb/top acceptance`` uses, side by side with the others and with
other jobs on a 15-core host, so the wall times reflect a load of 15 to 35.
After the relay began to match the incoming swap point, ``accept_rates``
was run again on commit 3b7a7aa (see Relay positions read at the arm).
``accept_full`` and ``accept_pull`` were run again on commit 7b44249, whose
RTL is the RTL of 3b7a7aa: the shared container banks, trace capture, the
relay rules, the scheduler's carried crossing, the policer burst and the
first-access change of the host bridge, with the far ends that send idle
containers in empty slots.

The first round failed all three cases on one cause, a reference model fault
in the timing of line-to-line phase steps. After the model was fixed, all
three passed.

Results
-------

=============  ==========  ==========  ========  ==========  ============  ========
Case           Simulated   Traffic     Wall      Checks      Worst         Result
                                                             lateness
=============  ==========  ==========  ========  ==========  ============  ========
accept_full    21.56 ms    20 ms       1,999 s   759,733     3 and 3       pass
accept_rates   6.06 ms     4.5 ms      542 s     185,289     4 and 3       pass
accept_pull    8.56 ms     7 ms        768 s     254,354     3 and 3       pass
accept_rates   6.06 ms     4.5 ms      913 s     185,522     4 and 3       pass
accept_full    21.56 ms    20 ms       3,317 s   759,996     3 and 3       pass
accept_pull    8.56 ms     7 ms        1,253 s   254,569     3 and 3       pass
=============  ==========  ==========  ========  ==========  ============  ========

The first three rows are from 84a305e, the fourth is the rerun of
``accept_rates`` on 3b7a7aa, and the last two are the reruns on 7b44249.
The reruns judged the same frame and container counts with no model
mismatch. ``accept_full`` on 7b44249 had 1,846 and 1,899 phase steps, and
``accept_pull`` resumed 1,387.4 and 1,387.1 µs after each return of the
clock, as on 84a305e.

No conforming frame or container was lost in any case. Every loss in the
model's report is a policer drop of the client overload, and the far ends
saw no sequence gap in any tag outside the pulled port's line-to-line tag.
``accept_full`` judged 100,319 client frames in and 9,895 out, 95,524
containers sent and 95,369 received, with 1,897 and 1,900 phase steps on the
two ports. Of its 3,965 idle slots, the west port had about 3,500 before the
traffic started.

All twenty changes of ``accept_rates`` swapped at slot 0 of the block that
their message named, the far ends took the new rate in that block and not
before, and the six far-end changes that the relays follow swapped at their
own blocks. Both ports reached 1,144 units (full) and 1,140 units during the
sequence, and the west port's worst lateness reached the bound of four
slots in four decisions.

In ``accept_pull`` the west port resumed 1,387 µs
after each return of its clock. Before the second pull the west far end
sent a change of tag 64 and the west port committed one of service 16, and
both swapped inside the outage (at 5,559 and 5,848 µs of the 5,412 to
6,412 µs pull). At the end the west receive table held the far end's new
rate.

The first ``accept_rates`` run after the model fix had the far ends' client
tags at 211 units, so that the relayed increases to 320 units put each far
end at 1,164 units, above its line. It passed too (186,920 checks, worst
lateness 3). The recorded run gives those tags 200 units.

The excerpts of the figures files are in ``accept_full.txt``,
``accept_rates.txt`` and ``accept_pull.txt``. ``accept_rates.txt`` holds
the rerun first and the run on 84a305e below it.

Relay positions read at the arm
-------------------------------

The relay now matches the incoming swap point as well as the number, tag
and rate of the incoming change. The host library checks the order of the
two swaps as distances from ``RX_POSITION`` of the incoming port and
``TX_POSITION`` of the outgoing port, read together, so its ``relay`` line
needs those positions. ``top_accept_rates.prov`` gave none, and the case
stopped at the parse with "missing rx_mf" on its six relay lines. The far
end also chose its swap block only after the arm, so its message could
not have matched ``RELAY_SWAP``.

The testbench now has the host read both positions in one burst when it
arms a relay. The incoming swap keeps the file's distance from the
outgoing swap (three blocks after it for an increase, three before it for
a decrease), counted from the two positions and given in the incoming
link's numbering. The host library's relay check runs on these values,
the host writes the change with that point in ``RELAY_SWAP`` and arms it,
and once the arm is answered the far end sends exactly that point. Every
change is now checked when it is committed rather than at the start,
because a relay needs the positions of that moment. The relay lines keep
placeholder positions, because the parser asks for them. They lie half the
multiframe numbering away, so the host library refuses a relay armed with
them.

We ran the case with ``make -C tb/top accept_rates`` on commit 3b7a7aa
with these testbench changes in the working tree and the RTL of that commit.
It ran beside one short planted run on a host with a load of about 13 to
19. An earlier run of the same testbench with placeholders of zero gave the
same figures in 1,015 s. The six relays were armed as follows, with
positions as multiframe and block:

=====  =====  ========  ===========  ===========  ==========  ==========  =====  ====
Line   Relay  Kind      RX_POSITION  TX_POSITION  Armed swap  Incoming    D_out  D_in
                                                              swap
=====  =====  ========  ===========  ===========  ==========  ==========  =====  ====
0      3      increase  4, 20        4, 21        5, 12       5, 14       15     18
1      3      increase  4, 20        4, 21        5, 12       5, 14       15     18
0      5      decrease  6, 4         6, 4         6, 20       6, 17       16     13
1      5      decrease  6, 4         6, 5         6, 20       6, 16       15     12
0      8      increase  8, 4         8, 4         8, 20       8, 23       16     19
1      8      increase  8, 4         8, 5         8, 20       8, 22       15     18
=====  =====  ========  ===========  ===========  ==========  ==========  =====  ====

Every relay swapped at its armed block, and at the end ``CHG_REFUSED``,
``RELAY_UNMATCHED`` and ``RELAY_LATE`` read 0 on both ports:

.. code-block:: text

   2648.281 us: line 0 change 3 swapped at mf 5 block 12
   2680.003 us: far end 1 swaps tag 210 to 320 units at block 134
   3220.003 us: far end 1 swaps tag 210 to 280 units at block 161
   3288.281 us: line 0 change 5 swapped at mf 6 block 20

=========================  ===============  ===============
Figure                     84a305e          3b7a7aa
=========================  ===============  ===============
Checks                     185,289          185,522
Wall                       542 s            913 s
Model predictions          81,095           81,095
Model mismatches           0                0
Changes swapped at block   20 of 20         20 of 20
Far-end changes swapped    6 of 6           6 of 6
Worst lateness             4 and 3          4 and 3
Decisions 4 slots late     4 and 0          1 and 0
Phase steps                694 and 688      463 and 466
=========================  ===============  ===============

The phase steps fell by a third. The scheduler and relay RTL changed
between the two commits, and we did not look for the cause.

Each new step failed once on a plant in a short run with 1.5 ms of
traffic. With ``RELAY_SWAP`` one block after the far end's point
(``+plant=relay_swap``) both ports read ``RELAY_UNMATCHED`` 1 and stay
armed, and the far ends' receivers still hold 300 units at the armed swap
block. With the placeholders kept (``+plant=static_positions``) the host
library refuses both relays, "armed swap -786300 blocks ahead, outside the
lead or the relay's reach". That run was stopped at 2.7 ms, after both
refusals.

First round
-----------

=============  ==========  ========  ======================  =================
Case           Simulated   Wall      Model mismatches        Other figures
=============  ==========  ========  ======================  =================
accept_full    21.56 ms    3,476 s   48,258 of 342,723,      no loss, worst
                                     from 5.83 ms on         lateness 3
accept_rates   6.06 ms     1,581 s   3,412 of 82,011, from   no loss, 20 of 20
                                     4.82 ms on              changes at their
                                                             block
accept_pull    10.56 ms    2,054 s   18,388 of 121,477,      resumed 1,388 and
                                     from 4.40 ms on         1,388 µs after
                                                             each return
=============  ==========  ========  ======================  =================

Every first mismatch was a decision of the west port's line-to-line service
(211) one slot earlier than the model expected, after which the model's
calendar stayed one step behind the RTL's:

.. code-block:: text

   model mismatch: cycle 240768: line 0 slot 16 decision 211 expected 18
   model mismatch: cycle 240789: line 0 slot 17 decision 18 expected 211

We ran ``accept_rates`` again with ``+trace_cycles=238000:240800``, which
prints the scheduler's transactions of that window. The run is
deterministic and failed at the same cycle. Two ``l2l_step`` pulses came
one slot apart, the second in the cycle of a slot request:

.. code-block:: text

   trace 240605 line 0 slot_req 9 mf 10 swap 0 service 20 rate 195 acc 576
   trace 240606 line 0 l2l_step
   trace 240627 line 0 slot_req 10 mf 10 swap 0 service 20 rate 195 acc 576
   trace 240627 line 0 l2l_step

The scheduler section says that the request of slot 10 takes the step of
the pulse in cycle 240606, and that the pulse in its own cycle waits for
slot 11, so both slots step. ``psx_sched`` does exactly this (the pending
flag is loaded with the pulse of the request cycle when the request takes
the flag). The model kept one pending pulse with its cycle, and the second
pulse overwrote the cycle of the first before the request was taken, so
slot 10 did not step in the model. The fault is in the model, not the RTL.
The low watermark of the line-to-line services (two containers) makes phase
steps frequent, about 90 per millisecond per port, which is why every case
met this within a few milliseconds.

The model now keeps a second pulse beside a pending one
(``model/src/sched.cpp``). The model's smoke checks (67) and model tests
(277) pass, and the CI profile gives the same 31,958 checks with no
failure. Run again, the same ``accept_rates`` made the same 82,011
predictions with no mismatch.

Two testbench faults were found as well:

* Clock pulls count from the traffic start, but the pin models applied them
  before the traffic start too, with the unshifted times. In the first
  ``accept_pull`` the west clock was therefore also stopped from 1 to 2 ms
  after power-up, the west lanes locked at 3,340 µs instead of 1,340 µs, and
  the traffic started at 3,411 µs. The two pulls in the traffic were still
  made as planned. In the CI profile the same fault stopped the receive
  clock of client 5 during provisioning. Pulls now wait for the traffic
  start.
* The end-of-run check of the receive tables expected every far-end change,
  including the ones that later changes replaced. It now checks the last
  change of each tag.

Planted faults
--------------

Each acceptance check failed once on a planted fault in a short run: an
admission request left out of the count (``+plant=admission``), every swap
expected one block late (``+plant=late_block``, which failed the message,
slot and far-end checks) and a bad provisioning file
(``tests/cases/top_plant_accept.prov``, which gave "worst lateness 6 slots"
and 63 frames lost to admission refusals). ``tb/top/README.rst`` lists them
with the reset plants.

Host library finding
--------------------

The relay check of the host library compares a relayed rate with the rate
in the provisioning file, not with the rate that the earlier changes leave.
A relayed change from 280 to 300 units of a service provisioned at 300 was
refused as a decrease that swaps before the incoming change. The plan of
``accept_rates`` uses 310 units instead, which both views take as an
increase. The library is unchanged.

Speed
-----

The runs use the ``-O2`` build with one thread. On the CI profile, run side
by side from the same start, ``-O3`` for Verilator and the compiler took
675 s against 670 s, a build without the monitor 672 s, and
``--threads 2`` reached 0.6 ms in 514 s where one thread reached 1.4 ms.
``--threads 4`` did not reach 0.1 ms in 265 s against 1.1 ms for one thread.
A 30 s profile of ``accept_full`` puts 3.4% of the time in the monitor's C++,
the model and the harness, and 81% in the evaluation of the design. The
figures are in ``tb/top/README.rst``.

Rerun after the LUT trims
-------------------------

After the LUT trims of ``runs/08-full-pnr`` we ran the three cases again
with ``make -C tb/top acceptance`` on commit d7245fa. All three passed with
no frame lost. The RTL of d7245fa differs from that of 0b73535, the commit
that routed, only in the two block RAM changes of 0b73535, each a return to
earlier RTL.

=============  ==========  ==========  ========  ==========  ============  ========
Case           Simulated   Traffic     Wall      Checks      Worst         Result
                                                             lateness
=============  ==========  ==========  ========  ==========  ============  ========
accept_full    21.56 ms    20 ms       2,668 s   759,996     3 and 3       pass
accept_rates   6.06 ms     4.5 ms      702 s     185,522     4 and 3       pass
accept_pull    8.56 ms     7 ms        951 s     254,569     3 and 3       pass
=============  ==========  ==========  ========  ==========  ============  ========

Rerun after the gtx changes
---------------------------

After the changes of ``runs/09-full-pnr`` (a register on ``cli_rst_n`` in
the MAC adapter, the trace store's reset copies and pointer stage, and the
SDRAM pin stage) we ran the three cases again with ``make -C tb/top
acceptance`` on commit 242c719 with a documentation change in the working
tree, whose RTL is that of aca683e. Each ran side by side with the others
and with eight nextpnr runs on the same 15-core host. All three passed
with no frame lost.

=============  ==========  ==========  ========  ==========  ============  ========
Case           Simulated   Traffic     Wall      Checks      Worst         Result
                                                             lateness
=============  ==========  ==========  ========  ==========  ============  ========
accept_full    21.56 ms    20 ms       2,233 s   759,996     3 and 3       pass
accept_rates   6.06 ms     4.5 ms      654 s     185,522     4 and 3       pass
accept_pull    8.56 ms     7 ms        822 s     254,569     3 and 3       pass
=============  ==========  ==========  ========  ==========  ============  ========

Rerun after the reset, relay, readout and frame FIFO mends
----------------------------------------------------------

After the six mends of ``runs/10-full-pnr`` (the client reservation
release, the rate table clears, the relay reach and bit 17, the controller's
reset counts and the frame FIFO's published pointer) we ran the three cases
again with ``make -C tb/top acceptance`` on commit f5a825f, whose RTL is
that of 48f6356, side by side with each other and with the CI checks. All
three passed with no frame lost and no model mismatch. ``accept_rates`` and
``accept_pull`` made 22 and 12 more checks than in the run before, and we
did not look for the cause of that difference.

=============  ==========  ==========  ========  ==========  ============  ========
Case           Simulated   Traffic     Wall      Checks      Worst         Result
                                                             lateness
=============  ==========  ==========  ========  ==========  ============  ========
accept_full    21.56 ms    20 ms       1,342 s   759,996     3 and 3       pass
accept_rates   6.06 ms     4.5 ms      383 s     185,544     4 and 3       pass
accept_pull    8.56 ms     7 ms        510 s     254,581     3 and 3       pass
=============  ==========  ==========  ========  ==========  ============  ========

The pull resumed 1,387.4 and 1,387.1 µs after each return of the west
clock. In ``accept_rates`` all 20 changes were committed, swapped and
signalled, and the far end switched all 20.

Every directed top-level case (``make -C tb/top -k cases``, 23 cases and
the planted mismatches) passed on commit e6d102f as well, the plants being
caught.

Not run or not checked
----------------------

* The trace-content case, because trace capture is not built.
* A far end 100 ppm slow against our line. The east far end ran at the
  nominal rate, so the two far ends were 100 ppm apart and the west one was
  100 ppm fast.
* A relayed change across a line outage, and a pull of the east port.
* The RTL's policer drops are compared with the model's only through the
  admission requests, counted per client.
* The low watermark makes phase steps far more frequent than the drift
  needs. At the default of one largest frame a 20 ms run would show almost
  none.
* Each case ran with one seed.
* The far ends number their blocks almost in step with our ports (the
  positions read at the arms differ by at most one block), so the move of
  the incoming swap into the other link's numbering ran only with a
  near-zero offset. Links whose multiframe numbers differ widely were not
  run.
* The relay's decision at the match was seen only through the swaps and
  the end counters. No relay was armed with a margin at the edge of the
  rule, and no swap at once, drop or time-out happened.
