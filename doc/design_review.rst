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
     - ``tb/model`` review group (512 accepted, 513 refused); top-level case
       ``envelope_short`` (170 services of 64-byte frames at the SRAM 0 edge,
       no loss); a full-load run at the edge with 1518-byte frames is
       *planned*
   * - 2
     - 64 client-bound services start 1518-byte frames together. SRAM 1 fills
       with partial frames and both ports stop.
     - blocks req. 1
     - First-container reservation of a largest frame, whole-frame drop
       through eof, purge on flush and on the reassembly timer.
     - ``tb/unit/qm`` test ``partial_fill``; ``tb/model`` review group;
       top-level case ``sram1`` (68 frames refused by SRAM 1, both ports
       delivering)
   * - 3
     - A segmenter takes the last 13 entries and the next line-to-line
       container, which cannot be held off, is dropped.
     - blocks req. 1
     - A line-to-line reserve in SRAM 0 that segmenters cannot take.
     - ``tb/unit/qm`` test ``l2l_reserve``; ``tb/model`` review group;
       top-level case ``l2l`` (no line-to-line loss while segmenters are
       refused)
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
     - ``tb/model`` trace checks (1.814 Gb/s, overflow records); top-level
       ``trace_full`` (full load, selected service at 508 units, 61,134
       words written at 1.76 Gb/s, no word dropped, every record equal to
       the model's) and ``trace_overflow`` (600 units, 20 overflow records
       where the model puts them)
   * - 8
     - Both pointers of a 16-word bridge are at 21 and one side is reset, so
       the core reads 11 stale words.
     - blocks the reset rule
     - Either side's reset clears both pointers, and each side stays
       not-ready until it has seen the other leave reset.
     - ``tb/unit/shellhost`` ``tb_bridge`` (the case itself, and each side
       reset in mid-traffic with an access in the first cycle after it);
       top-level cases ``soft_gtx``, ``soft_rgmii``, ``rgmii_pull``,
       ``soft_line_tx``, ``line_pull``, ``soft_line_rx``, ``usb_pull`` and
       ``soft_core``, one clock domain each, with a register access right
       behind each release
   * - 9
     - The PHYs (99 pins) and the SDRAM (57) cannot all sit on the top and
       bottom (141 pins).
     - requirement conflict
     - PHYs on top, SDRAM address and control on bank 4, SDRAM data on
       bank 6. The deviation is recorded in the pin plan. The two pin groups
       are about 120 tiles apart, more than one gtx cycle of routing, so
       every SDRAM output passes a register stage in ``sdram_io``; gtx is
       not met yet (README known issues).
     - ``make pins`` (plan against the Trellis database and nextpnr);
       ``runs/09-full-pnr`` for the gtx cost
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
     - run 02 routes the RGMII receive logic (92 to 109 MHz against 125,
       not met); the I/O budget with the clock insertion delay is *planned*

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
     - ``tb/unit/shellhost`` ``tb_mac``; top-level case ``bitflip``
   * - S2
     - Per-service limits of one largest frame refuse a conforming
       back-to-back stream in both SRAMs.
     - blocks req. 1
     - The minimum limit is two largest frames, and the envelope is derived
       from it. A client-bound limit also covers the wait behind the other
       services of its client.
     - ``tb/model`` envelope cases and busy-client run; top-level case
       ``sram1_busy``, and ``sram1_busy_old_limit``, which loses frames at
       two largest frames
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

Review of later changes
-----------------------

The changes made to the plan during the work were reviewed the same way, by
a reviewer with only the requirements, the plan and the list of changes:
the east reference on bank 3, the SDRAM byte masks on bank 6, limits of two
largest frames, the carried FCS, the gap shrink, the shared line-to-line
step, the prepared relay, the grouped due FIFO with bulk loads, the framer
buffering, the default port reserve of 8 units and the block RAM counts.
The pin moves, the carried FCS, the gap shrink, the due FIFO depth, the
framer buffering and the block RAM total held. The findings follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A 508-unit service of 64-byte frames has a limit of 2 containers, but
       a frame waiting for its crossing plus two slots of lateness sees two
       more arrive 2.27 slots apart, so a conforming frame is refused.
     - blocks req. 1
     - Limit of the larger of two largest frames and the service's own
       policer burst plus 1 plus ceil(4n/1152), plus ceil(4n/1152) per
       upstream hop for line-to-line services. The burst is set per service.
     - host library rule; ``tb/model`` burst group; ``tb/unit/client`` burst
       test; top-level case ``envelope_short``
   * - L2
     - With a minimum limit of two containers, SRAM 0 holds at most 256
       services for both ports, so not even short frames reach 256 per port.
     - requirement conflict
     - Both figures kept and the arithmetic recorded in the capacity
       envelope. With a burst of one container SRAM 0 holds 170 services of
       64-byte frames for both ports.
     - capacity envelope; ``tb/model`` burst group (170 accepted, 171
       refused)
   * - L3
     - Line-to-line limits counted twice against the pool.
     - minor
     - None needed. The refusal rule counts client-fed limits plus a reserve
       equal to the line-to-line limits, so each limit counts once.
     - ``tb/model`` capacity checks
   * - L4
     - Line-to-line A and B at 500 units and local C at 144: the step slot
       puts the crossings of two calendar slots together, three entries where
       both static offsets show two, and the backlog stays one higher.
     - blocks req. 1 and 2
     - Replay each offset's calendar up to the step slot and the next
       offset's after it, or require a static lateness of at most 4 - m.
     - host library check, see the known issues for its state
   * - L5
     - A 714-unit line-to-line service (64-byte frames at line rate) is
       refused by the 576-unit cap on line-to-line services.
     - minor
     - The second crossing of a doubled step is carried to the service's
       next slot without a crossing of its own, and a step waits while a
       crossing is carried. The cap is removed, and the host library's
       step replay counts the carried crossing in its slot.
     - ``tb/unit/sched`` case ``l2l double``, ``tb/model`` 714-unit case
   * - L6
     - The relay match ignores the incoming swap point. The multiframe
       counters of two links drift one block every 0.2 s at 100 ppm, so an
       increase from 100 to 600 units armed early can swap a block late on
       the outgoing side and overrun a 26-container limit.
     - blocks req. 2
     - ``RELAY_SWAP`` holds the incoming swap point and is part of the match.
       At the match the relay compares the blocks to each swap from its own
       link's position, keeps the armed swap only if an increase is two
       blocks nearer, and otherwise swaps at once. The host library checks
       the same distances from positions read on both ports.
     - ``tb/unit/line`` tests ``drift`` and ``swapmatch``; ``tb/model``
       relay checks; drift in the rate-change model
   * - L7
     - No ordering rule for a relayed decrease: swapping the outgoing side a
       block early grows the queue by 20.8 containers.
     - blocks req. 2
     - A decrease keeps its armed swap only if it is one block farther than
       the incoming one. Otherwise it swaps at once when the incoming swap
       has passed, and is dropped and counted if not, which leaves the
       outgoing line at the higher rate.
     - ``tb/unit/line`` test ``decrease``; ``tb/model`` relay checks;
       rate-change model
   * - L8
     - An armed relay holds the port's one change with no time-out or
       cancel, and a match after the armed swap point is not defined.
     - degrades
     - ``RELAY_WAIT`` drops an armed relay after that many blocks, the host
       disarm is kept, and a match that finds the armed swap without its
       lead swaps at once with a new accumulator. Both are counted in
       ``RELAY_LATE`` with reason bits.
     - ``tb/unit/line`` tests ``timeout`` and ``late``; ``tb/model`` relay
       checks; rate-change model
   * - L9
     - A standby rate written in the scheduler's pending table applies only
       at the next slot 0, after a closer swap point.
     - blocks req. 2
     - None needed. A swap takes its rate and accumulator from the framer's
       change register, not from the pending table, and a load and a swap
       in one slot-0 request apply load first.
     - ``tb/unit/sched`` load and swap tests
   * - L10
     - A rate and a phase written either side of slot 0 apply a multiframe
       apart.
     - minor
     - None needed. ``LOAD_GO`` copies the staged rate, phase and flag into
       the entry in one write.
     - ``tb/unit/sched`` load race test
   * - L11
     - Slot requests tied to the word count can arrive 18 cycles apart.
     - minor
     - None needed. The framer spaces requests at least 19 cycles apart.
     - ``tb/unit/line`` request spacing check
   * - L12
     - With 1144 units all 8 idle slots can fall in slots 1039 to 1151, so
       three swaps each leave an extra entry and a calendar accepted at
       lateness 2 runs 5 slots late.
     - blocks req. 1 and 2
     - The swap check carries the leftover backlog from one swap to the
       next, or a swap waits until the previous extra entry has drained.
     - host library check, see the known issues for its state

Shared container buffers
------------------------

The client ports' container buffers moved out of distributed RAM into two
shared banks of block RAM, one for the segmenters and one for the
reassemblers, with the lane schedule of the queue manager section. We worked
the cases below through the new organisation, cycle by cycle, before and
while writing its RTL. The first three failed, or left no margin, against a
first sketch or the first version of the RTL and shaped the design. The
others hold as the organisation stands, and the table says why.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A segmenter raises ``seg_ctn_req`` when it seals a container, while
       the second header word still waits up to seven cycles in its queue
       for lane 1. The grant can come in the next cycle, and the queue
       manager then reads beat 0 with the header of the container that last
       used the slot.
     - blocks req. 1
     - The request waits until the second header word is in the lane RAM,
       counted from the word queue. A reset empties the queue and drops the
       sealed containers that have not had their grant.
     - ``tb/unit/client`` bank model compares every word read after the
       grant, and the two client reset tests
   * - B2
     - A one-container 64-byte frame written one lane a cycle needs 16
       payload words, 14 zero words to the end of the container and 2
       header words, 32 cycles against the 33.6 of a gigabit client, so
       any wait for a lane, the decision or the write grant puts the port
       behind.
     - degrades req. 1
     - No padding is written. The segmenter reports the container's last
       word and the queue manager sets later words to zero as the beat
       enters the gather register. The measured rate is 24.0 cycles a frame.
     - ``tb/unit/client`` 64-byte rate check, ``tb/unit/qm``
       ``--inject=mask``
   * - B3
     - A reassembler with four read credits and a one-cycle check after the
       header, and one more cycle after the last word, misses its lane twice
       per container and waits a full turn each time. A 1518-byte frame takes
       612 cycles against the 615.2 of a gigabit client, with nothing to
       spare for a stalled ``cli_tx_ready``.
     - degrades req. 1
     - The check runs in the cycle the second header word is taken, the
       container ends in the cycle of its last word, and the next container
       is asked for in the cycle of the previous one's last word. The rate is
       412.0 cycles a frame.
     - ``tb/unit/client`` egress rate check
   * - B4
     - A reassembler reads words of the container past its length, which
       were asked for before its header came back, after the slot has been
       released and refilled by the queue manager.
     - minor
     - None needed. Those words arrive after the container's last word and
       are dropped on arrival, because only a word 0 starts a container.
     - ``tb/unit/client`` egress tests with words of noise in every cycle
       without a read
   * - B5
     - ``cli_rst_n`` falls in the cycle after a grant, while the queue
       manager reads the container's four beats from the bank.
     - minor
     - None needed. The slot is kept until beat 3 is read, and the queue
       manager still discards a container whose client is in reset during
       its reads, as it did when the segmenter sent its own beats, so the
       top-level model sees no change.
     - ``tb/unit/qm`` ``flush_reset``, ``tb/top`` CI profile
   * - B6
     - A staged copy of the readout bus (one register per group of four
       reassemblers) delays every beat by a cycle, against the rule that the
       queue manager looks at ``rsm_space`` again no earlier than the cycle
       after beat 3.
     - minor
     - None needed. The three-cycle hold after beat 3 leaves one cycle to
       spare, which the staging takes. With the reassembler bank the staging
       is gone and the spare cycle is back.
     - ``tb/top`` CI profile of the staged design
   * - B7
     - The deframer's container must be granted within 8 cycles, and the
       write path now reads a bank.
     - minor
     - None needed. The bank read replaces the segmenter's output register,
       so beat 0 is written at ``g+4`` as before and the arbitration is
       unchanged.
     - ``tb/unit/qm`` deframer spacing and overflow checks
