Design review
=============

The plan was reviewed before design work began, by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan was changed before any RTL was written. A second set of cases was
read against the plan later and is listed after the first. For each finding
the table names the test or run that covers it, and whether that test exists
and passes today. A test marked *planned* is not built yet and is listed in
the known issues of the README.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - 256 services per line port with 1518-byte frames need about 3,584
       containers in each queue SRAM, more than the device's block RAM.
     - requirement conflict
     - Both figures kept. The capacity envelope is derived in the
       specification and the host library refuses provisioning past it.
     - ``tb/model`` review group (512 accepted, 513 refused); a full-load run
       at the envelope's edge is *planned*
   * - 2
     - 64 client-bound services start 1518-byte frames together. SRAM 1 fills
       with partial frames and both ports stop.
     - blocks req. 1
     - First-container reservation of a largest frame, whole-frame drop
       through eof, purge on flush and on the reassembly timer.
     - ``tb/unit/qm`` test ``partial_fill``; ``tb/model`` review group;
       top-level case *planned*
   * - 3
     - A segmenter takes the last 13 entries and the next line-to-line
       container, which cannot be held off, is dropped.
     - blocks req. 1
     - A line-to-line reserve in SRAM 0 that segmenters cannot take.
     - ``tb/unit/qm`` test ``l2l_reserve``; ``tb/model`` review group;
       top-level case *planned*
   * - 4
     - At a rate swap the old and new calendars both put service A in the due
       FIFO, so X4 leaves 5 slots late, and on a full line the extra entry
       never drains.
     - blocks req. 2
     - Absolute swap block in the message, the host library replays the old
       calendar up to the swap and the new one after it, and each port keeps
       a reserve of units.
     - ``tb/unit/sched`` review case; ``tb/model`` review group (both cases
       refused by the host library)
   * - 5
     - The far end's clock is pulled across a swap. The deframer reset loses
       the pending change and the ends stay on different rates.
     - blocks req. 2
     - The message repeats until replaced, the snapshot rotates the active
       table, a passed swap point applies at once, and the receive table
       survives the clock-loss reset.
     - Murphi rate-change model with its mutants; ``tb/unit/line`` tests
       ``pull`` and ``outage``
   * - 6
     - Line-to-line services provisioned one unit above source refuse a
       configuration that fits, and a far-end increase overruns SRAM 0.
     - degrades req. 2
     - Provision at the source rate, step the line-to-line calendar one slot
       earlier when a queue passes its watermark, relay changes.
     - ``tb/unit/sched`` line-to-line steps; ``tb/model`` drift run at
       +100 ppm; ``tb/unit/line`` test ``relay``
   * - 7
     - Header records at every enqueue and dequeue plus decisions and one
       client's payload need 3.01 Gb/s against 2.8 Gb/s.
     - blocks req. 4
     - One header record per container per line direction with time as a
       delta, and an overflow record for a selected service above 508 units.
     - ``tb/model`` trace checks (1.814 Gb/s, overflow records); the trace
       RTL is *not built*
   * - 8
     - Both pointers of a 16-word bridge are at 21 and one side is reset, so
       the core reads 11 stale words.
     - blocks the reset rule
     - Either side's reset clears both pointers, and each side stays
       not-ready until it has seen the other leave reset.
     - ``tb/unit/shellhost`` ``tb_bridge`` (the case itself, and each side
       reset in mid-traffic with an access in the first cycle after it)
   * - 9
     - The PHYs (99 pins) and the SDRAM (57) cannot all sit on the top and
       bottom (141 pins).
     - requirement conflict
     - PHYs on top, SDRAM address and control on bank 4, SDRAM data on
       bank 6. The deviation is recorded in the pin plan.
     - ``make pins`` (plan against the Trellis database and nextpnr)
   * - 10
     - The VLAN tables, the swept scheduler tables and the cross-connect table
       were under-counted.
     - minor
     - Counted in the memory budget, swept tables in distributed RAM.
     - measured figures in ``runs/``
   * - 11
     - Slot ticks can be 19 cycles apart, not 20.83.
     - minor
     - Per-slot work fits in 19 cycles.
     - ``tb/unit/sched`` requests 19 cycles apart
   * - 12
     - Four RGMII receive clocks enter through general routing.
     - minor
     - The RGMII receive budget includes that path.
     - routed figures *planned* (no routed run yet)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A payload bit flips on the line, no container is lost, and the egress
       MAC puts a fresh FCS on corrupt data.
     - blocks req. 1
     - Containers carry the client's FCS and the egress MAC sends it
       unchanged.
     - ``tb/unit/shellhost`` ``tb_mac``; top-level bit-flip case *planned*
   * - S2
     - Per-service limits of one largest frame refuse a conforming
       back-to-back stream in both SRAMs.
     - blocks req. 1
     - The minimum limit is two largest frames, and the envelope is derived
       from it.
     - ``tb/model`` envelope cases
   * - S3
     - A relayed rate increase overfills the outgoing line, which nobody
       checked.
     - blocks req. 2
     - The transit host library checks and prepares the outgoing change, and
       the relay only commits a prepared change that matches.
     - ``tb/unit/line`` tests ``relay`` and ``unmatched``; ``tb/model``
       relay checks
   * - S4
     - Two line-to-line services slide independently into one slot with four
       local services, so one leaves five slots late.
     - blocks req. 1
     - Line-to-line services of a port step together by one shared offset,
       and the host library checks all 1152 offsets.
     - ``tb/unit/sched`` line-to-line steps; ``tb/model`` shared-offset case
   * - S5
     - A far client 100 ppm fast outruns the egress MAC, which loses about
       eight frames a second.
     - blocks req. 1
     - The egress MAC shortens the gap by one byte while its backlog is above
       a watermark.
     - ``tb/unit/shellhost`` ``tb_ifg``
