Fifth full place and route
==========================

We synthesized commit 01fb403, which adds the subsystem's own timing changes
to the RTL of run 04, and ran ``make seeds BUILD=build/run05`` (heap placer,
router2, seeds 1 to 4). No seed routed, and the changes were taken out again
in commit e347d54.

The changes came from timing each unit alone at 67 MHz, a third above the
core clock. They raised psx_sched from 62.7 to 71.0 MHz, psx_qm from 66.4
to 76.7 MHz and psx_client from 92.6 to 101.3 MHz, out of context:

- each of the scheduler's 16 banks keeps its own group counter, the claim
  increment is chosen per bank, and the state write-back is registered;
- the client-bound admission table write of the queue manager is
  registered, with a forward to a read in the same cycle;
- the client ingress buffer write row no longer depends on ``accept``.

They cost 529 LUT4 and 1,484 flip-flops over run 04 (42,825 LUT4 and 35,234
flip-flops after synthesis).

Cause
-----

Every seed needed more wire and left more overuse than run 04 at the same
iteration (``router.txt``):

======  ============================  ============================  ===================
Seed    Run 04 at iteration 10        Run 05 at iteration 10        Fewest overused
        (wires, overused)             (wires, overused)             run 04, run 05
======  ============================  ============================  ===================
1       1,262,342   2,836             1,295,970   4,435             399, 1,123
2       1,268,039   2,573             1,301,204   4,497             0, 1,370
3       1,268,190   3,571             1,292,852   3,770             0, 158
4       1,275,056   3,504             1,302,051   5,696             340, 2,849
======  ============================  ============================  ===================

All four seeds reached their fewest overused wires and then grew again, as
the failing seeds of runs 02 and 04 did, and we stopped them between
iterations 35 and 85. The overuse has no single owner now
(``congestion.txt``). On seed 1 the register write bus and the line
transmit data lead with 4% each, on seed 3 the SRAM 1 readout bus with
12.7%. We take the extra wire of the replicated counters and the added
registers as the cause, since the seeds, the flow and the rest of the RTL
were those of run 04. Four seeds against four is a small sample, and this
is not proven further.

Fix
---

The RTL returns to that of run 04. The subsystem's core paths met 50 MHz on
the seeds of run 04 that routed (56.3 and 52.9 MHz), so the changes are not
needed there. A later attempt should first relieve the SRAM 1 readout bus,
which all eight reassemblers take and which leads the overuse of the
failing seeds of both runs.

Files
-----

- ``router.txt``: overused wires every ten router2 iterations.
- ``congestion.txt``: net groups with the largest share of overuse, seeds 1
  and 3.
