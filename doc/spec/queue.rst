Queue manager and cross-connect
-------------------------------

The queue manager (``psx_qm``) holds containers in two SRAMs of 512
containers. Each SRAM is 2048 words of 256 bits (``psx_sram_1r1w``), and
container ``i`` sits at words ``4*i`` to ``4*i + 3``. SRAM 0 is line-bound and
is written by the eight segmenters and by the line-to-line path of both
deframers. SRAM 1 is client-bound and is written by the two deframers. Each
SRAM has its own free list, queue table, link table and admission table, and
the two sides share nothing but the deframer buffers and the register port.

Every table operation of one side runs in one of two engines. The admission
engine owns the per-queue counters and configuration. The list engine owns
the queue table and the link table. Each engine runs one operation at a time,
reading its table in the first cycle and writing it back in a later cycle, and
the next operation reads only after that write. There is therefore no
read-modify-write overlap. The only stalls are the ones listed below. An
admission operation takes three cycles (read, register the word, execute and
write back), because the table's output and the counter arithmetic do not fit
in one cycle at 50 MHz.

The client-bound admission table is the one exception to the write order. Its
write is registered and reaches the block RAM in the cycle after execute,
because the path from the counter arithmetic to the table's input did not
close at 67 MHz out of context. A following operation can read in that cycle,
so it takes the registered word in place of the table's output when the
queues match. Operations and their answers keep the cycles given here.

Ports
~~~~~

The unit's ports are the internal interfaces of the specification with the
names given there, arrays indexed by client or line port. The signals below
are the ones that interfaces leave open.

==========================  =====  ===============================================
Port                        Dir    Meaning
==========================  =====  ===============================================
lrx_valid/first/data[p]     in     deframer beats, registered on entry
lrx_flush[p]                in     loss of block lock or line receive reset
ltx_data[p][255:0]          out    one register shared by both ports, valid with
                                   ``ltx_valid[p]`` and undefined on idle beats
rsm_qid[c]                  out    one register shared by all clients, valid with
                                   ``rsm_valid[c]``
seg_buf_rd_en, _addr[6:0]   out    beat read of the segmenter bank,
                                   ``{client, slot, beat}``
seg_buf_rd_data[255:0]      in     that beat, one cycle after the read
rsm_buf_wr_en, _addr[6:0]   out    beat write of the reassembler bank,
                                   ``{client, slot, beat}``, with
                                   ``rsm_buf_wr_data[255:0]``, in the cycle
                                   of ``rsm_valid[c]``
cfg_*                       in/    local register port of block 0x1
                            out
==========================  =====  ===============================================

Tables
~~~~~~

=====================  =========  =====  ============================================
Table                  Entries    Bits   Contents
=====================  =========  =====  ============================================
data 0, data 1         2048       256    container beats
free 0, free 1         512        9      free container indices, FIFO order
link 0, link 1         512        9      next container of the same queue
queue 0                512        28     head, tail, count
queue 1                512        60     head, tail, ctail, pfirst, count, ccount,
                                         pcount
admission 0            512        30     used, watermark, limit
admission 1            512        36     flush generation, stamp, remaining,
                                         frame state, used, limit, largest
ready frames           8 x 512    9      queue of every complete frame, per client
cross-connect          512        13     valid, to line, client port, new tag
deframer buffer        2 x 8      256    two containers per deframer
counts                 2 x 16     32     event counters, a copy for host reads
segmenter bank         8 x 512    32     lanes of the segmenters' containers
reassembler bank       8 x 512    32     lanes of the reassemblers' containers
=====================  =========  =====  ============================================

The deframer buffers and the counts are ``psx_regfile_1r1w`` instances, and
all other tables are ``psx_sram_1r1w`` instances. ``psx_qm_lrx`` can also
hold its beats in eight block RAMs in their 512 x 36 shape, using rows 0 to
7 because synthesis maps a table of eight rows to distributed RAM
(``BLOCK_RAM``). The design leaves that form off, because the complete
design routed only once its block RAM use came down from 207 to 195
(``runs/08-full-pnr``), and the form has not been tested since. The two
banks sit beside the queue manager in ``psx_cbuf_in`` and ``psx_cbuf_out``
and are described below. The small request queues between the engines (four
entries each) also sit on ``psx_regfile_1r1w``. After reset the queue,
admission and cross-connect tables are written with their defaults in 512
cycles, during which the unit grants nothing and status bits 1:0 read zero.
The free lists need no fill because indices are handed out from a counter
until every index has been used once.

``used`` counts the containers of a queue that are reserved, being written,
queued or being read. The pool counter of each side is the sum of ``used``
over its queues. A container is returned to its pool only after it is back on
the free list, so the free list always holds at least as many entries as the
pool has reserved and not yet written.

Line-bound side
~~~~~~~~~~~~~~~

**Admission.** A segmenter frame of ``k`` containers is admitted when
``used + k <= limit`` and ``pool + k + l2l_reserve <= pool0_size``. A
line-to-line container is admitted one at a time when ``used + 1 <= limit``
and ``pool + 1 <= pool0_size``, so only line-to-line traffic can use the
reserve. The admission engine serves, in this order: decrements from the
readout, releases, line-to-line requests, host table access and segmenter
requests (round robin). An admitted frame is recorded against its client (two
frames per client at most), and every grant to that client consumes one
container of it. When ``cli_rst_n[c]`` goes low the remaining containers of
both records are released. A frame whose admission completes in a cycle with
``cli_rst_n[c]`` low is recorded and released in the same way. The release
runs on after ``cli_rst_n[c]`` rises until both records are empty, and the
client is not admitted again before that. A container whose beats stop
mid-write is freed and released. Its release enters the release queue ahead of
the records, and a record enters only while the queue holds fewer than two
entries, which leaves room for the two containers that one reset can cut off.

**Write arbitration.** The write port takes one container every four cycles.
A source is granted only when its four beats are buffered, a free index is
ready and the enqueue queue has room. The line-to-line sources go first and
alternate between themselves, and the segmenters follow in round robin. A
line-to-line container waits at most 8 cycles (one container in progress and
the other port). A segmenter container waits at most 56 cycles, because
seven other segmenters go first and at most six line-to-line containers
arrive in that time.

=====  =====================================================================
Cycle  Write path of one container (grant decided in cycle g)
=====  =====================================================================
g      free index popped, grant registered
g+1    grant seen by the source
g+1    segmenter bank read of beat 0
g+2    beat 0 from the bank or a deframer buffer into the gather register
       of its source, the other two cleared, words past ``seg_ctn_last``
       set to zero
g+3    OR of the three gather registers into the write register, beat 1
       taken
g+4    beat 0 written
g+7    beat 3 written, enqueue request posted
=====  =====================================================================

**List engine.** Dequeues go ahead of enqueues, and the two ports alternate.

=============  =====================================================
Operation      Cycles
=============  =====================================================
enqueue        read queue; write queue and ``link[tail]``, report
               ``enq_valid`` to the scheduler of the port
dequeue        read queue; read ``link[head]`` and start the beat
               reader; write queue; one spare cycle so that the beat
               reads of two dequeues never overlap
=============  =====================================================

A decision for an empty queue is answered as idle and counted. The beat
reader reads the four beats on consecutive cycles and pushes the container
onto the free list in the cycle of the last read. A new owner can write its
beat 0 in that same cycle at the earliest, which is another word, so no
read ever meets a write to its own word.

**Latency.** From ``deq_valid`` to the last ``ltx`` beat takes at most 14
cycles: one input register, one pending register, up to five cycles behind
the other port's dequeue and an enqueue in progress, then one cycle of
lookup, four reads and two output registers. The scheduler raises
``deq_valid`` in cycle 19 after the slot request, so this is 33 of the 38
cycles allowed. An idle decision is answered in 6
cycles. The testbench measures 14 cycles at most.

**Watermark.** ``l2l_step`` of the port is pulsed when a line-to-line
admission takes ``used`` from the watermark to one above it.

Client-bound side
~~~~~~~~~~~~~~~~~

**Deframer buffer.** Each deframer has two container buffers, filled in
order. The lookup and admission of one buffer can run while the other is
written. The header fields from the tag to the kind are also held in
registers, and the seal stores only the new tag and check sequence beside
them, because the other fields pass unchanged and the reserved bits go out
as zero. The rewritten header replaces the top 64 bits of beat 0 on the way
out. In the block RAM form the block RAM's output register stands in for
the beat register, so the header is put in behind it. After beat 3 the
cross-connect table is read at ``{port, rx tag}``.
An invalid entry drops the container. A valid entry rewrites the tag and seals
the header again (``header_seal``). Line-to-line containers then ask the
line-bound admission for queue ``{other port, new tag}``, and client-bound
containers ask the client-bound admission for queue ``{port, rx tag}``. A
container from a deframer can therefore wait for a lookup and seal (3 cycles),
admission (up to 9 cycles) and the write port (up to 8 cycles), and it needs a
buffer for less than 38 cycles, the time for two more containers to arrive.
The overflow counter stays zero in every test.

**Frame admission.** The state of the frame in progress is kept per queue
(idle, admitted or dropping).

==================  =================================================================
Container           Action
==================  =================================================================
sof, fits           reserve ``largest``, ``remaining = largest - 1``, admitted
sof, does not fit   count the refusal, drop through the last container
sof, frame open     release the open frame's ``remaining`` first, then as above
mid or eof          take one from ``remaining``, release the rest at eof
past ``remaining``  overlong, drop the frame and purge what is queued
no frame open       drop and count
==================  =================================================================

A frame fits when ``used + largest <= limit`` and ``pool + largest <=
pool1_size``. The list engine finds the purged containers itself. A purge that
a container causes is handed back to that container's buffer, which sends it
through the write pipeline without writing. It therefore reaches the list
engine after the enqueue of the other buffer of the same port, which may
still be waiting for the write port.

Each port has a 2-bit flush generation that counts ``lrx_flush`` pulses, and
an admitted frame keeps the generation of its sof. A later container of a
frame from an older generation drops the frame and purges it, because
containers lost in the outage would otherwise leave a hole. Frames that get
no further container are purged by the sweep. A buffer overflow
counts as a flush for the same reason. A generation wraps after four flushes,
which is far longer than any frame when flushes come from real outages.

**List engine.** A queue is one linked list of ``count`` containers. The
first ``ccount`` form complete frames ending at ``ctail``, and the last
``pcount`` are the frame in progress, starting at ``pfirst``. The total is
stored beside the two parts so that no update has to add two counts in one
cycle. Enqueue and purge requests
share one queue in arrival order, and the readout's dequeue goes first.

=============  =============================================================
Operation      Cycles
=============  =============================================================
enqueue        read queue; append (``link[tail]`` when not empty). At eof
               ``ccount = count``, ``ctail`` moves and the queue is written
               to the client's ready frames. A sof on a queue with
               ``pcount > 0`` purges first, reads the queue again after the
               walk and then appends.
purge          read queue; ``tail = ctail``, ``count = ccount``,
               ``pcount = 0``; walk ``pcount``
               containers through the link table onto the free list, one
               per cycle; release them to the admission engine
dequeue        read queue; read ``link[head]`` and start the beat reader;
               write queue
=============  =============================================================

The walk pauses for a cycle when the beat reader frees a container, because
the free list takes one push per cycle.

**Readout.** A client is picked in round robin among those with
``rsm_space`` high and either a frame of its own readout in progress or a
complete frame waiting. Only complete frames are read out.
Each client's ready frames are a ring of 512 with a 10-bit write and read
pointer, and a frame is waiting when the two differ. A client never has more
than 512 frames waiting, because each holds a container of SRAM 1.
Its frame's containers are dequeued one at a time, and the frame ends on the
eof bit of beat 0. ``rsm_space`` is registered on entry, and after each
container the client is not picked again for three cycles, so the reassembler
must lower ``rsm_space`` within one cycle of a last beat that leaves it
without room. A container takes 10 or 11 cycles, which is 4.7 to 5.1 Gb/s
against the 4.6 Gb/s that both lines can deliver. Its beats go into the
reassembler bank at row ``{client, slot, beat}``, where the slot counts that
client's containers since reset, modulo 4.

**Purge.** A sweep visits every client-bound queue once per 1536 cycles when
the admission engine is otherwise idle. It purges the frame in progress of a
queue when the frame's flush generation is older than its port's, or when
its stamp is two or more ticks old. The stamp is the tick count (4 bits)
at the last admitted container, and a tick is ``REASM_TICK`` microseconds of
50 core cycles. A frame therefore expires between one and two ticks after its
last container, plus up to one sweep (about 31 µs). A purge waits for the
next pass while its port's deframer still holds a container, because that
container's enqueue must reach the list engine first.

Container buffers
~~~~~~~~~~~~~~~~~

The four-container buffers of the eight segmenters and of the eight
reassemblers are two shared banks beside the queue manager, so that no
256-bit bus runs to a client port. Each bank has eight lanes of 32 bits, one
block RAM each in its 512 x 36 shape, and a beat is one row across all eight
lanes. The queue manager moves a whole beat in one cycle, the same address
on every lane. A client moves one 32-bit word a cycle, in the lane that the
bank gives it.

================  ===========================================================
Item              Value
================  ===========================================================
row address       ``{client, slot, beat}``, 128 of the 512 rows
lanes             8 of 32 bits, lane ``l`` holds beat bits ``255 - 32*l`` to
                  ``224 - 32*l``
block RAMs        8 per bank, 16 in all
lane schedule     client ``c`` owns lane ``(t + c) mod 8`` in cycle ``t``
client rate       one word a cycle per bank, 1.6 Gb/s
================  ===========================================================

No two clients own a lane in the same cycle, so every lane RAM has one
writer and one reader at a time, and the path between the clients and the
lanes is a rotation by the cycle count (three barrel steps, registered at
the bank side). A gigabit client carries 31.25 million words a second, 0.63
words a cycle at 50 MHz, against the one word a cycle the bank gives it.

A container's words go in lane order, so a client waits for the lane of its
first word (at most seven cycles) and then writes or reads one word a
cycle. The header takes lanes 0 and 1 of beat 0, so a container of a frame
starts at lane 2 behind the two skipped lanes, and the next frame's first
word follows the header at once.

**Segmenter bank.** A word leaves the segmenter's queue in the cycle its lane
comes, and it is in the lane RAM two cycles later (the segmenter's output
register and the bank's rotation register). The segmenter raises
``seg_ctn_req`` in the first cycle in which its last word (the second header
word) is in the RAM, so beat 0 is read a cycle later at the earliest, and the
write grant still goes only to a whole container. The queue manager reads
beats 0 to 3 in cycles ``g+1`` to ``g+4`` of the write path above, and the
segmenter keeps the slot until ``g+4``, so the slot is never written while it
is read. A segmenter writes no padding. Words past ``seg_ctn_last`` are set
to zero as the beat enters the gather register, because the bank still
holds the words of an older container there. The write path keeps its
timing, so the line-to-line wait of 8 cycles and the segmenter wait of 56
cycles are unchanged.

**Reassembler bank.** The queue manager writes beat ``b`` into the bank in
the cycle of its ``rsm_valid``. A reassembler asks for a word in cycle ``t``
(its registered ``rsm_rd_en`` is seen at ``t+1``, the lane RAM reads at the
end of ``t+1``, and the rotation back is registered), so the word arrives at
``t+3``. Four credits cover that latency at one word a cycle. The readout
and its ``rsm_space`` rule are unchanged, because ``rsm_valid``,
``rsm_first`` and ``rsm_qid`` still come from the queue manager's own
registers.

Both banks are ``psx_sram_1r1w`` instances and pass the boundary check like
the other tables. Synthesized alone with ``synth_ecp5 -nowidelut``:

==============  =====  =====  ======
Bank            LUT4   FF     DP16KD
==============  =====  =====  ======
psx_cbuf_in     1,293  879    8
psx_cbuf_out    1,214  793    8
==============  =====  =====  ======

Part of each figure is the logic that yosys adds to give the wrapper's
old-data read during a write to the same row, 308 LUT4 and 574 FF in
``psx_cbuf_in`` and 229 and 528 in ``psx_cbuf_out``. The banks never need
it, because a slot is not written while it is read, so both banks and the
two SRAMs now set the wrapper's ``NO_COLLISION`` parameter, which leaves the
block RAM's own read-during-write result undefined and drops that logic.
Simulation stops if such a read ever meets a write to its address, and
``tb/unit/wrap`` shows that stop on a planted collision. Of the 985 LUT4
left in each bank, the three barrel steps take about 890 (296 bits in each,
three 2-to-1 steps).

The whole subsystem, synthesized the same way before and after the banks:

===============  ======  =====  =======  ======  ======  ==========
Design           LUT4    CCU2C  DPR16X4  FF      DP16KD  LUT sites
===============  ======  =====  =======  ======  ======  ==========
before           33,334  2,716  2,254    23,064  136     52,290
segmenter bank   33,827  2,718  1,750    23,962  144     49,763
both banks       35,054  2,815  1,238    25,658  152     48,112
===============  ======  =====  =======  ======  ======  ==========

The last row includes the two timing changes of the next section. LUT
sites count LUT4 + 2 x CCU2C + 6 x DPR16X4. With the 16 block RAMs of
the banks the full design uses 184 of the device's 208 (168 before), which
leaves room for the 8 that trace capture needs.

Size and timing
~~~~~~~~~~~~~~~

We synthesize the unit alone with ``synth_ecp5 -nowidelut`` and time it with
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67``
(default seed and router). The banks are not part of the unit.

=======================  =====  =====  =======  =====  ============  ==========
Design                   LUT4   CCU2C  DPR16X4  FF     TRELLIS_COMB  fmax (MHz)
=======================  =====  =====  =======  =====  ============  ==========
client buses             8,090  586    150      6,630  10,520        66.4
bank ports               6,444  570    150      6,409  8,834         62.7
late ready, admission    6,487  575    150      6,552  8,891         74.5
write registered
=======================  =====  =====  =======  =====  ============  ==========

The 66.4 MHz of the first row is the earlier figure of the same design. Our
own run of it was stopped after 37 minutes in the router with about 400
wires still overused. With the bank ports the longest path ran from the
queue table's output through the decision that a frame is complete into the
per-client frame counters, so a frame now joins the ready frames a cycle
after the list engine completes it. The next path, from the admission
counters into the admission table (66.2 MHz with ``--router router2``), was
closed by registering that write as described at the top of this section.
The last row routes at 69.3 MHz with ``--router router2``.

Timed the same way, the reassembler bank reaches 115.8 MHz, with its longest
path from a lane RAM's output through the rotation back to a client's
register. The segmenter bank's rotation starts at its input ports, which an
out-of-context run does not time. In the subsystem it runs from a
segmenter's output register through three LUT levels to the bank's
register, and that path is not shown in a routed full design yet.

The full design did not route with 85 % of the device's LUT sites in use, so
we took sites out of the unit without changing its behaviour at the ports.
Each row below adds one change to the row above, timed with the project's
synthesis options and ``nextpnr-ecp5 --freq 50 --placer static --router
router2``, seed 1.

=================================  ============  =====  ======
Design                             TRELLIS_COMB  FF     DP16KD
=================================  ============  =====  ======
before                             8,396         5,502  70
east deframer buffer in block RAM  7,652         5,227  78
gather register per source         7,321         5,482  78
ready frames counted by pointers   7,025         5,418  78
counts in distributed RAM          6,183         5,098  78
=================================  ============  =====  ======

The last row reaches 63.9, 77.2, 80.5, 77.6 and 79.5 MHz on seeds 1 to 5,
against 71.3, 81.4 and 71.8 MHz before on seeds 1 to 3. Seed 1 misses
67 MHz on a path that the changes leave alone, from the client-bound queue
table's output through the purge decision to the table's write data, with
10.1 ns of its 15.6 ns in routing. The first change was taken back
afterwards to free block RAM sites, which gives back about 740 LUT sites.

Verification
~~~~~~~~~~~~

The unit testbench (``tb/unit/qm``, Verilator) drives all 8 segmenters, both
deframers, both schedulers and all 8 reassemblers with models that act like
registered units, and it plays both container banks. The segmenters' copy of
the bank holds stale words past each container's last word, and every
reassembler beat must be written to the bank row of its client and slot. It
checks every beat of every container against what was sent, the order per
queue, whole frames per client on the client port of the
cross-connect entry, ``rsm_space``, the idle flag and place of the first beat,
the answer time of every decision, register ack time, and at the end that
both pools are zero, both free lists hold 512 and the drop counters match the
missing containers.

=============  ================================================================  ======
Test           Case                                                              Checks
=============  ================================================================  ======
basic          one frame on each path                                            6,261
registers      every register and table read back                                200
random         8 segmenters and 2 deframers, random frames, space and targets    68,007
partial_fill   64 client-bound frames of 13 containers interleaved on both       23,405
               ports, whole-frame refusals counted, both ports still deliver
l2l_reserve    segmenters saturate SRAM 0 at half drain rate while line-to-line  17,615
               runs, no line-to-line loss
reuse          SRAM 0 full, every dequeued container written again at once       13,212
lost_eof       sof after a frame without eof, frame past ``largest``             6,341
timer_race     short reassembly tick with slow and incomplete frames             15,964
flush_reset    flush of a partial frame, client reset mid-frame and a frame      13,166
               right after
reset_race     a client reset falling around its admission answer, swept over    131,016
               five cycles, two lengths, queued and spaced frames, then
               ``used``, POOL0_USED and FREE0 back to 0, 0 and 512
flush_race     flushes while the flushed port still has containers buffered      20,982
client_rate    both deframers at full rate into client-bound queues, SRAM 1      69,737
               stays below 100 containers (peak 46)
=============  ================================================================  ======

Every test passes. The worst decision-to-last-beat time is 14 cycles and the
worst register ack 6 cycles. ``flush_race`` found two faults that the model
could not show, because its deframer has one buffer and no flush generation:
a buffer that a flush emptied in the cycle of its last beat kept a stale full
flag and sent three old beats behind a new header, and a frame open across a
flush was completed with a hole. Both are fixed as described above.

The checks were shown to fail on bad input. Four mutants of the RTL
(``make -C tb/unit/qm mutants``) remove the sof purge, the line-to-line
reserve, the first-container reservation and the admission table forward,
and each makes its test fail.
Eleven ``--inject`` options corrupt the expected data, client port, idle
flag, ``rsm_space``, deframer spacing, latency and ack limits, pool and drop
counts, the segmenters' last word and the expected bank slot, and each makes
the random test fail.

Two faults of the model are not caught by the testbench. Freeing a container
at its first beat read instead of its last is harmless in the RTL, because a
new owner must first be admitted, which takes at least 8 cycles after the
free. A sweep purge that does not wait for an idle buffer needs the sweep to
reach the queue within the 10 or so cycles that a container spends between
admission and enqueue, and no test hits that window. The model covers both.

Pipeline model
~~~~~~~~~~~~~~

``model/murphi/qm_pipeline.m`` models the client-bound side cycle by cycle:
one buffer per deframer, admission with first-container reservation, the
write port with its free-list pop, the ordered operation queue, the list
engine with its registered table reads, the purge walk, the ready frames and
a readout with back-pressure. Its size is 3 containers, 2 queues (one per
deframer), 4 beats, a largest frame of 2 containers, a limit and pool of 3,
and an operation queue of 2. Idle fields are undefined, so any use of a stale
pointer is an error. It checks that every container has exactly one owner,
that every beat read is the one written, that frames come out whole and in
order, that the pool equals the sum of the queues and covers every entry off
the free list, that a deframer buffer drains within 12 cycles, and that from
every state the SRAM can drain to empty (liveness). It explores 228,096
states in about 20 seconds on 15 threads (``make -f model/murphi/qm.mk
model-qm``). The same model with 4 containers and 2 beats ran past five
minutes and was cut down to this size.

The model leaves out the line-bound side, whose list engine is a subset of
this one without frames and purges, and it treats admission as done in the
arrival cycle. It leaves out the second buffer entry of each deframer, the
flush generation, the host table access, the sweep (a purge is an input
event) and frames of more than 2 containers.

Three design choices were made from counterexamples, each kept as a switch
in the model and as a directed test.

=====================  ========================================  ==================
Switch                 Counterexample                            Test
=====================  ========================================  ==================
``FREE_EARLY``         a dequeued container freed at its first   ``reuse``
                       beat is reused and overwritten before
                       its last beat is read (ownership, 119
                       states)
``PURGE_ANY_TIME``     a timer purge overtakes a buffered        ``timer_race``,
                       container of the same queue, which then   ``flush_race``
                       joins a frame without ``pfirst``
                       (13,137 states)
``NO_SOF_PURGE``       a sof after a frame that lost its eof     ``lost_eof``
                       appends behind the stale partial frame,
                       which is never freed (2,853 states)
=====================  ========================================  ==================

Registers
~~~~~~~~~

Block 0x1. Counters saturate and are cleared by a write. The counts sit in a
16 x 32 distributed RAM that is swept one counter a cycle, 12 cycles a
round. Each counter has a 4-bit tally of the events since its last visit,
which never exceeds 12, and a visit writes back the count plus the tally,
held at ``2^32 - 1``. A read adds the tally to the count from a second copy
of the RAM, so it returns what a plain counter would hold in that cycle and
never delays the sweep. A clear zeroes the tally and voids the stored count
until the next visit. Tables are reached
through ``TBL_SEL`` and ``TBL_DATA``. A write to ``TBL_SEL`` reads the entry
into ``TBL_DATA``, and a write to ``TBL_DATA`` writes the selected entry.
Every access is acked within 16 cycles.

=======  ===============  ====  =======  ==========================================
Address  Name             Bits  Reset    Meaning
=======  ===============  ====  =======  ==========================================
0x000    STATUS           1:0   0        bit 0 line side ready, bit 1 client side
0x001    POOL0_SIZE       9:0   512      SRAM 0 containers available
0x002    L2L_RESERVE      9:0   64       SRAM 0 containers only line-to-line uses
0x003    POOL1_SIZE       9:0   512      SRAM 1 containers available
0x004    REASM_TICK       15:0  1000     reassembly tick in µs
0x005    POOL0_USED       9:0   ro       SRAM 0 reserved and held
0x006    POOL1_USED       9:0   ro       SRAM 1 reserved and held
0x007    FREE0            9:0   ro       SRAM 0 free list length
0x008    FREE1            9:0   ro       SRAM 1 free list length
0x010    SEG_REFUSED      31:0  0        segmenter frames refused
0x011    L2L_DROP         31:0  0        line-to-line containers refused
0x012    NO_XC            31:0  0        received containers with no table entry
0x013    C_REFUSED        31:0  0        client-bound frames refused at sof
0x014    C_DROPPED        31:0  0        client-bound containers that the frame
                                         admission does not queue: the rest of a
                                         refused frame, an overlong frame from
                                         its overlong container on, and a
                                         container with no frame open (purged
                                         containers are not counted here)
0x015    C_OVERLONG       31:0  0        frames longer than ``largest``
0x016    PURGE_FLUSH      31:0  0        partial frames purged on flush
0x017    PURGE_TIMER      31:0  0        partial frames purged by the timer
0x018    DEQ_EMPTY        31:0  0        decisions for an empty queue
0x019    SEG_ABORT        31:0  0        segmenter containers cut off by reset
0x01A    DEQ_OVERRUN      31:0  0        decisions while one was pending
0x01B    LRX_OVERFLOW     31:0  0        deframer containers with no buffer
0x020    TBL_SEL          13:0  0        bits 13:12 table, 8:0 index
0x021    TBL_DATA         31:0  0        entry, see below
=======  ===============  ====  =======  ==========================================

=====  ===================  ================================================
Table  Entry                Fields
=====  ===================  ================================================
0      line-bound queue     9:0 limit (26), 19:10 watermark (13),
                            29:20 used (ro)
1      client-bound queue   9:0 limit (26), 13:10 largest (13), 23:14 used
                            (ro), 25:24 frame state (ro), 29:26 remaining (ro)
2      cross-connect        7:0 new tag, 10:8 client port, 11 to line,
                            12 valid (0)
=====  ===================  ================================================

Defaults are in parentheses. Index ``{port, tag}`` selects a queue or
cross-connect entry.
