Trace records
-------------

The trace taps in the subsystem write three record streams: container
headers, scheduler decisions and the payload of one selected service. Each
stream has its own buffer into the ``gtx`` domain and its own region of the
64 MB SDRAM, which it fills as a ring. Time is the 48-bit count of ``clk``
cycles since ``rst_n`` was released, so the first cycle after the release
is cycle 0. A header or decision record carries only the low 16 bits of that
count, and a full timestamp record goes ahead of the first record of its
stream in every span of 65,536 cycles (1.31 ms). Payload records carry no
time and are matched to the header stream by their seq. The reference model
generates every record bit for bit.

Streams
~~~~~~~

============  ============================================  ============  ======
Stream        Written for                                   Record        Region
============  ============================================  ============  ======
header        every data container and every container      64 bits       16 MB
              with a bad hcs, at line TX departure and at
              line RX arrival, on both line ports
decision      every scheduler decision of both ports,       32 bits       4 MB
              idle ones included
payload       every data container of the selected          31 words or   44 MB
              service at the selected tap point             1 word
============  ============================================  ============  ======

Idle containers with a good hcs are not recorded, and neither are received
containers of type 2 or 3 with a good hcs, which the deframer drops. A TX
header record is written in the cycle of beat 0 on ``ltx`` and carries the
``slot_num`` of the decision that the container answers. An RX header record
is written in the cycle of beat 0 on ``lrx``, and for a container with a bad
hcs in the cycle in which the deframer drops it. It carries the received
multiframe slot (``48*block + k``) or 2047 while the received position is
unknown. A decision record is written in the cycle of ``deq_valid``.

The deframer judges the first headers of a block before the overhead check
of that block has loaded the received position. Those headers take the
block after the previous one, which is what the check will find unless the
far end renumbered its blocks.

Records of one stream that fall in the same cycle are written in port order,
and a line TX record goes before a line RX record of the same port. A
container going out on ``lrx`` goes before a header dropped in the same
cycle on the same port.

Ports
~~~~~

The taps sit in the subsystem and hand finished record words to the shell.
There is no back-pressure. The shell's buffers count any word they cannot
take, and a capture with a non-zero count does not match the model.

======================  =====  ===============================================
Port                    Dir    Meaning
======================  =====  ===============================================
trace_hdr_valid         out    header stream record valid
trace_hdr_data[63:0]    out    header or timestamp record
trace_dec_valid         out    decision stream word valid
trace_dec_data[31:0]    out    decision or timestamp word
trace_pay_valid         out    payload stream word valid
trace_pay_data[31:0]    out    payload stream word
trace_triggered         out    the trigger has fired
trace_stopped           out    the capture has ended and its last word has
                               left
======================  =====  ===============================================

A payload record leaves as 31 consecutive words, which is longer than a
slot, so the payload tap buffers up to four records (124 words). The bucket
below never lets more than four records wait.

Header record
~~~~~~~~~~~~~

The record is one 64-bit word, written to SDRAM as bits 63:32 first.

=======  ======  ==================================================
Bits     Field   Meaning
=======  ======  ==================================================
63       kind    0
62       dir     0 line TX departure, 1 line RX arrival
61       port    line port
60:50    slot    multiframe slot, 2047 when not known
49:34    time    cycle count, bits 15:0
33:26    tag     header tag
25:10    seq     header seq
9:3      len     header len
2        sof     header sof
1        eof     header eof
0        good    the hcs was good
=======  ======  ==================================================

The fields are copied from the header as received, so a record with
``good`` clear shows the damaged values.

Decision record
~~~~~~~~~~~~~~~

=======  =========  ==================================================
Bits     Field      Meaning
=======  =========  ==================================================
31       kind       0
30       port       line port
29       idle       idle decision
28:21    service    departing service, 0 when idle
20:18    late       lateness in slots, saturated at 7, 0 when idle
17       swap       ``slot_swap`` came with the request
16       step       a line-to-line phase step was taken in this sweep
15:0     time       cycle count, bits 15:0
=======  =========  ==================================================

Timestamp record
~~~~~~~~~~~~~~~~

The header and decision streams use the same two-word timestamp record.
Word 0 has bit 31 set, bits 30:16 zero and the cycle count bits 47:32 in
bits 15:0. Word 1 holds the cycle count bits 31:0. In the header stream the
two words form one 64-bit record. A reader of the decision stream takes the
word after any word with bit 31 set as its second half.

The time of a record is ``(T & ~0xFFFF) | time``, where ``T`` is the last
full timestamp of its stream. A timestamp record is written when the first
record of a new span is written, so it never needs a wrap correction.

Payload records
~~~~~~~~~~~~~~~

The host selects one service by line port, tap point (line TX or line RX)
and tag. Every data container with a good hcs that matches produces a
payload record or an overflow record. Both start with the same word.

=======  ======  ==================================================
Bits     Field   Meaning
=======  ======  ==================================================
31:30    kind    0 payload, 1 overflow
29:14    seq     header seq
13:7     len     header len
6        sof     header sof
5        eof     header eof
4:0      —       zero
=======  ======  ==================================================

A payload record adds 30 words holding container bytes 8 to 127, with byte
8 in bits 31:24 of the first of them. Unused bytes are copied as they are,
so they read as zero.

The payload stream is paced by a token bucket, so it never takes more than
one gigabit client's share of the SDRAM. The bucket gains 508 units on every
slot tick of the selected port, holds at most 4608 (four containers) and
starts full. A tick counts for a container in its own cycle. A container
that finds at least 1152 in the bucket costs 1152 and is written whole.
Otherwise an overflow record is written in its place and the bucket is not
charged. A selected service of up to 508 units therefore never overflows,
and a faster one shows exactly which containers are missing from the
capture.

Triggers and capture depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

Capture runs from the host's start command, and a reset acts as a start.
A trigger fires once, on the first record in time order that matches any
enabled condition.

==========  ===================================================================
Condition   Fires on
==========  ===================================================================
service     a decision for the selected port and service
tag         an RX header record with a good hcs for the selected port and tag
gap         an RX header record with a good hcs whose seq is not one more than
            the last one seen for the same port and tag
breach      a decision with lateness above four slots
==========  ===================================================================

An idle decision belongs to no service and fires no service trigger.

The record that fires is kept. After the trigger, capture continues for the
post-trigger depth in cycles that ``POST_CYCLES`` held when the trigger
fired, and records later than the trigger cycle plus that depth are not
written to any stream. Each ring then holds the post-trigger records with as
many earlier records as its region has room for, which is the pre-trigger
depth. The host reads every region back from its stop pointer.

A start written in cycle ``w`` clears the trigger, the counters and the
stream times, so the first record of each stream after it gets a timestamp.
It refills the bucket and forgets the last seq of every port and tag. All of
this applies to the records from cycle ``w + 1`` on. A stop (``CONTROL`` bit
1) ends the capture in the same way, and neither records from cycle
``w + 1`` on nor a trigger on them are written. ``trace_stopped`` rises once
the capture has ended, by the depth or by a stop, and the streams have
emptied.

The last seq of each port and tag is kept in a table that a sweep clears in
the 512 cycles after a reset and after a start. RX records of those 512
cycles (``w + 1`` to ``w + 512`` after a start) are not looked up, so they
neither fire the gap trigger nor count as seen. The gap trigger therefore
needs two RX records of a tag after the sweep before it can fire. After a
reset no container arrives that early, because block lock alone takes three
blocks.

Registers
~~~~~~~~~

Block 0x8. Counters are 32 bits, saturate, and clear with a start. Every
setting is zero after reset. Writes to the settings take effect within two
cycles, and the host changes them between captures.

=======  ============  ===  ===================================================
Address  Name          Acc  Contents
=======  ============  ===  ===================================================
0x000    STATUS        r    0 running, 1 triggered, 2 stopped (as
                            ``trace_stopped``), 3 lost
0x001    CONTROL       w    0 start, 1 stop (ignored with bit 0), reads 0
0x002    TRIG_ENABLE   rw   0 service, 1 tag, 2 gap, 3 breach
0x003    TRIG_SERVICE  rw   7:0 service, 8 port
0x004    TRIG_TAG      rw   7:0 tag, 8 port
0x005    POST_CYCLES   rw   post-trigger depth in cycles
0x006    TAP_SELECT    rw   7:0 tag, 8 port, 9 tap at line RX, 16 enable
0x008    TRIG_TIME_LO  r    cycle count of the trigger, bits 31:0
0x009    TRIG_TIME_HI  r    bits 47:32
0x00A    OVERFLOWS     r    overflow records written
0x00B    HDR_RECORDS   r    header records written, timestamps excluded
0x00C    DEC_RECORDS   r    decision records written, timestamps excluded
0x00D    PAY_RECORDS   r    payload records written, overflow records excluded
=======  ============  ===  ===================================================

``lost`` is set when a record is lost inside the taps and cleared by a
start. The sources are far enough apart for that never to happen (see the
implementation below), so a set bit means a design fault or a tap that
breaks its timing, and the capture does not match the model.

Bandwidth
~~~~~~~~~

Each line port carries 1152 slots in 480 µs, or 2.4 M slots/s. At full load
every slot holds a data container.

=========  ==============================  ===============  ===========
Stream     Rate                            Bits per record  Gb/s
=========  ==============================  ===============  ===========
header     2 ports × 2 directions × 2.4 M  64               0.614
decision   2 ports × 2.4 M                 32               0.154
payload    508 × 2,083.3 containers/s      992              1.050
total                                                       1.818
=========  ==============================  ===============  ===========

The payload stream carries 1.016 Gb/s of container payload (508 units of
2 Mb/s), and the leading word of each record adds 0.034 Gb/s. Timestamp
records add one 64-bit record per stream every 1.31 ms, which is negligible.
The SDRAM gives 32 bits × 125 MHz × 0.7 = 2.8 Gb/s, so the streams use 65%
of it and leave 0.98 Gb/s for refresh, row changes and host readout.

The regions are sized in proportion to the streams, so all three hold about
the same time at full load.

=========  ======  =============================
Stream     Region  Depth at full load
=========  ======  =============================
header     16 MB   0.218 s
decision   4 MB    0.218 s
payload    44 MB   0.351 s
=========  ======  =============================

Implementation
~~~~~~~~~~~~~~

``psx_trace`` takes its taps from subsystem signals, with three per port
that the deframer brings out for the records it judges itself.

=======================  ====  =================================================
Tap                      Dir   Meaning
=======================  ====  =================================================
slot_req, slot_num,      in    requests of the framers, as the schedulers see
slot_swap, slot_step           them, and whether the scheduler takes a phase
                               step with the request
deq_*, late_valid,       in    decisions and their lateness one cycle later
late_slots
ltx_*                    in    departing containers
lrx_*, lrx_flush         in    containers passed on by the deframers
lrx_tap_kept             in    a judged data container will go out on ``lrx``
lrx_tap_drop             in    a header is dropped for its hcs (``HDR_DROPS``
                               without the type 2 and 3 drops)
lrx_tap_slot[10:0]       in    received slot of the judged header
lrx_tap_header[63:0]     in    the judged header
cfg_*                    —     register block 0x8 on ``cfg_req[13]``
trace_*                  out   the streams of the table above
=======================  ====  =================================================

The taps do not check the hcs of a departing container again. The queue
manager sends only headers that were sealed before they were queued, so
every TX record has ``good`` set, and a header damaged inside the queue
manager would show only as a model mismatch on ``ltx``.

The taps accept slot requests as the scheduler does, at least 19 cycles
apart, and keep slot, swap and step of each accepted request in a
four-entry queue per port. A decision takes swap and step from the oldest
undecided entry, and a departing container, idle or not, takes the slot of
the oldest decided one. The step is the scheduler's pending step, so a step
pulse in a request cycle waits for the next request. The deframer registers
the slot of a header in the cycle it judges it, with
``k = (5w - 52) / 64`` for the word ``w`` that completes the header. The
slots of kept containers wait in a four-entry queue per port until their
beat 0 leaves on ``lrx``, and ``lrx_flush`` empties it together with the
deframer's buffer.

Every record reaches a commit stage two cycles after its time. By then the
trigger candidates of all earlier cycles have been judged, so the commit
stage writes a record exactly when it is no later than the trigger cycle
plus the depth, and records of one cycle fire together. The gap lookup is
the reason for the two cycles. Both ports share the table's one read port,
so an east lookup that meets a west one reads a cycle later and is compared
straight from the table output in the commit cycle. The table is 512 words
of a seen flag and the next expected seq, in one ``psx_sram_1r1w`` (one
block RAM). A lookup writes the entry back in the cycle after its read.
Entries of the same port are at least 12 cycles apart, so no read meets a
pending write of its own entry, and the table is built without collision
logic.

Each stream serializes the records of a cycle in a merge unit. Every
source (TX, RX passed on and RX dropped per port for headers, one per port
for decisions) holds one record in a register, and each committed cycle
puts one entry of a source mask, a timestamp flag and the low 17 time bits
into a 16-entry queue in LUT RAM. The output takes a timestamp first and
then the sources in order, one word per cycle, and the decision stream takes
two cycles for a timestamp. The high time bits of a timestamp come from the
commit stage's clock, one span lower if bit 16 of the entry differs from the
clock's bit 16. A record leaves far less than a span after its time, so that
bit tells the two spans apart without a compare of the low bits. One
holding register per source is enough because the sources of one port are
at least 12 cycles apart (a container is 12.8 line words and the shell
delivers at most one word per cycle, and requests are at least 19 cycles
apart). In any 12 cycles at most six header records and one timestamp
enter, so a record leaves at most 11 cycles after its time, before its
source can fire again. A source that fires again before its record has left
sets ``lost``.

The payload buffer keeps four records as 16 rows, one row per beat. A beat
brings eight words in one cycle and a block RAM write port takes at most 36
bits, so words 2 to 7 of every row stay in LUT RAM (16 x 192 bits, 48
DPR16X4 instead of 64) and words 0 and 1 go to two block RAMs (64 bits).
Those of beat 0 hold the header and are never read, because the leading word
is built from the descriptor, so only beats 1 to 3 write the block RAM. Its
read is registered, so the output reads each of a row's words 0 and 1 in the
cycle before it sends that word. A row written in the cycle of that read is
taken from a register holding the last words written, which is what the LUT
RAM would give. The output word is selected by a chain of five two-word
stages, one LUT4 per stage and bit, steered by a one-hot copy of the word
count. A descriptor queue of 16 entries (26 bits, in LUT RAM) holds the
leading word of every payload or overflow record, in order. The output takes
31 cycles for a payload record and one for an overflow record. The bucket
lets at most four payload records wait: with containers every 12 cycles and
ticks every 19, which is the fastest either can come, a search over every
phase found at most four payload records and eight descriptors waiting.

The tap beat is selected from the four 256-bit taps with two LUT4 per bit
instead of three. The first level passes ``tap_port`` when the tap is at line
RX and the port's TX bit otherwise, and the second level takes the RX bit of
the port it was given. The second level is steered by its own register, an
inverted copy of the RX select, because synthesis folds the two levels back
into three LUT4 when both see one register.

The unit was synthesized alone with ``synth_ecp5 -nowidelut -cmp2softlogic``
and placed and routed out of context with ``nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer heap --freq 67 --seed 1``.

=================  ======  ===================================================
Resource           Count   Where most of it goes
=================  ======  ===================================================
LUT4               2,080   select of the 256-bit tap beat (512), register
                           read-back, merge outputs
CCU2C              160     the 48-bit clock, four 32-bit counters, the depth
TRELLIS_DPR16X4    66      payload rows (48), group and descriptor queues
TRELLIS_FF         1,364   header holding registers (264), counters, queues
DP16KD             3       last-seq table, payload words 0 and 1 (2)
TRELLIS_COMB       2,878   packed by nextpnr, of 83,640 in the device
fmax               92.2    MHz, limited by the table output through the gap
                           compare into the trigger
=================  ======  ===================================================

Verification
~~~~~~~~~~~~

The unit testbench (``make -C tb/unit/trace lint test``) drives ``psx_trace``
cycle by cycle and compares the three streams word for word, and the
registers at the end, with a re-implementation of this section in the
bench. The model scenarios drive the reference model's scheduler and line
receive side with the same taps (the scheduler's decisions and lateness,
line-to-line containers queued and sent again), and compare the streams with
the model's records as well. A loop testbench runs ``psx_line`` with its
ports crossed into ``psx_trace`` and checks every slot against the slot the
container was requested for.

==================  ======================================================
Test                What it checks
==================  ======================================================
registers           reset values, read-back, unmapped words read 0
model records       both ports for 140,000 cycles, overruns, swaps, steps,
                    bad hcs, seq gaps, payload tap at line RX, a dropped
                    header and a decision on the span boundaries
model overflow      a 1000-unit service at line TX, overflow records
model gap trigger   gap trigger with a depth of 3,000 cycles
model breach        an overbooked port, breach trigger with a depth of 1
model service       service and tag triggers, depths 0, 2 and 5
random taps         random decisions and lateness up to 2047, 5% overruns,
                    flushes, unknown slots
burst               all six header sources and both decisions in the same
                    cycles every 24 cycles, a full bucket
start and stop      three starts while traffic runs, one in the middle of
                    the previous sweep, and a stop
loop                slots of 1,216 departing and 1,026 received containers,
                    2047 only before the first position, four bad hcs in
                    slots 3 and 30
==================  ======================================================

``make -C tb/unit/trace plants`` builds twelve copies of the RTL, each with
one fault, and requires the bench to fail on each: header direction,
received slot queue, bucket gain, depth, span start, table write, lateness
saturation, request window, sweep on start, merge timestamp, and the
deframer's slot formula and block prediction. The slot formula is right for
any constant from -2 to 57 in place of its 57, so its plant uses 58.

What the testbench does not show:

* The decision stream's ``step`` is the scheduler's own ``slot_step``,
  because the scheduler holds a pending step back while a crossing is
  carried. The model agrees only when it is given the request of a cycle
  before its step pulse.
* The scheduler takes no step and no swap before its table clear has
  finished (256 cycles after reset), and the taps record both. Neither can
  come that early, because a step needs line-to-line traffic and a swap a
  commit with a lead of 8 blocks.
* The unit bench drives the taps directly. Captures read back from SDRAM
  through the pins are judged by the top-level trace cases
  (``tb/top/README.rst``).

Model
~~~~~

The reference model writes the records of all three streams from the same
transactions that it checks (``ltx`` and ``lrx`` containers, containers
dropped with a bad hcs, and slot requests). Decisions reach it some cycles
after headers of later cycles, so it judges the trigger, the post-trigger
depth and the timestamps in time order once all records are known. It takes
its cycle numbers in the time base above and applies the table sweep after
reset. A capture that the host reads back must equal the model's records
from the stop point backward, word for word, for as long as the region holds
them.

Trace store
-----------

The trace store in the shell takes the three record streams of
``psx_subsys``, carries them to the ``gtx`` clock, writes each stream as a
ring into its region of the SDR SDRAM and lets the host read any word of the
memory back. ``trace_store`` holds a buffer per stream (``trace_stream``),
the controller (``sdram_ctrl``), the registers (``trace_regs``) and the
readout prefetch buffer. ``sdram_io`` in ``proto_top`` holds the pin cells.

Memory
~~~~~~

We assume a 32-bit SDR SDRAM of 64 MB, 4 banks of 8192 rows of 512 words,
clocked at 125 MHz from ``gtx``. Its figures below are assumed ones, as a
typical part gives them at CAS latency 3, and the controller counts them in
cycles of 8 ns.

==============================================  ===========  ======
Figure                                          Assumed      Cycles
==============================================  ===========  ======
CAS latency                                                  3
tRCD, ACTIVE to READ or WRITE                   18 ns        3
tRP, PRECHARGE to ACTIVE or REFRESH             18 ns        3
tRAS, ACTIVE to PRECHARGE                       42 ns        6
tRC, ACTIVE to ACTIVE of a bank                 60 ns        8
tRFC, REFRESH to any command                    60 ns        8
tRRD, ACTIVE to ACTIVE of another bank          12 ns        2
tWR, last write word to PRECHARGE               2 clocks     2
tMRD, MODE to any command                       2 clocks     2
REFRESH to REFRESH, at most                     7.8125 µs    976
NOP or INHIBIT at power-up, at least            100 µs
==============================================  ===========  ======

The mode register is written with 0x030, which selects CAS latency 3,
sequential order and bursts of one word, so every READ or WRITE moves one
word.

A word address ``A`` has 24 bits. The column is ``A[8:0]``, the row
``A[23:11]`` and the bank ``A[10:9]`` XOR ``{A[22], A[20]}``. The pages of
512 words of a stream therefore lie in consecutive banks, and the header,
decision and payload regions start in banks 0, 2 and 3, so the three streams
begin without a bank conflict.

=========  ========  ========
Stream     Base      Words
=========  ========  ========
header     0x000000  0x400000
decision   0x400000  0x100000
payload    0x500000  0xB00000
=========  ========  ========

The next word of a stream goes to the base plus its pointer, and the pointer
wraps to 0 at the region size. Every region size is a multiple of 512 words,
so no burst crosses a page or the end of a ring.

Stream buffers
~~~~~~~~~~~~~~

Each stream has an asynchronous FIFO of 512 entries in block RAM
(``bridge_frame_fifo``), written on ``clk`` and read on ``gtx``. A header
entry is a whole 64-bit record and leaves as two words, bits 63:32 first, so
the header buffer holds 1,022 words in two block RAMs. The decision and
payload buffers hold 511 words in one block RAM each.

A buffer keeps whole records only. It commits a record with its last word,
and a word that finds the buffer full discards the words of its record that
were already written. The drop count then grows by every word of that
record. The buffer follows the records from the subsystem reset on, whether
it takes them or not, so it always knows where a record starts:

- A header record is one entry.
- A decision word with bit 31 set opens a two-word timestamp, and every
  other decision word is a record of its own.
- A payload word with bits 31:30 clear opens a record of 31 words, and any
  other first word is a one-word overflow record.

Writing enabled is sampled at the first word of a record, so a record is
taken or skipped whole. A skipped record is not counted as dropped.

The ``gtx`` side sees a committed record one word per core cycle, through the
published pointer of the frame FIFO (client shell, bridge). The count of
words that a buffer has published to the controller therefore trails the
words committed by at most one record (31 words for the payload, two for
the decisions and one entry for the headers). The controller plans a burst
only from published words, so the lag can delay a burst but never makes one
take a word that is not there.

Controller
~~~~~~~~~~

The controller serves four ports, the three streams and the readout, in
round-robin order with one burst per turn. A stream's burst takes the words
that its buffer has published and that no earlier burst has claimed, up to
its cap and never past the end of a page. The readout port reads ahead for
the prefetch buffer whenever that has room for 8 words. It goes before the
round-robin order whenever its prefetch holds no word and none is on the
way, so that a READ_DATA read waits for at most the two bursts already
planned.

=========  =========
Port       Burst cap
=========  =========
header     64 words
decision   16 words
payload    64 words
readout    16 words
=========  =========

The planner keeps the SDRAM address of each stream's next burst. A burst
that reaches the page end on the region's last page, page
``(base + words) / 512 - 1``, ends the ring, and the next one starts at the
base. The pointers follow the WRITEs. The WRITEs of a stream take the words
of its ring in order from the arm on, so each WRITE in stage s1 loads its
stream's pointer with its address less the region base, plus one, or with
0 after the last word of the region. One incrementer and one comparison
serve the three pointers. The tallies stop at 0xFFFFFFFF, which is seen as
the carry out of their increment.

Rows stay open after a burst. Two bursts are held, the current one and the
next. The current burst issues one column command per cycle. When the next
burst lies in another bank, its PRECHARGE and ACTIVE go out between those
columns as soon as that bank allows, which costs at most two column slots
and hides the row change. A next burst in the current burst's bank but in
another row waits for the current one to end, and then for tWR, tRP and
tRCD.

Refresh comes first. A refresh is requested 942 cycles after the previous
REFRESH. The current burst then pauses, every bank is closed with PRECHARGE
ALL as soon as tRAS and tWR allow, REFRESH follows after tRP, and the burst
resumes with a new ACTIVE after tRFC. The longest wait from request to
REFRESH is 9 cycles, when an ACTIVE went out just before the request and
holds PRECHARGE ALL for tRAS and REFRESH for tRC, so REFRESH commands are at
most 951 cycles (7.608 µs) apart.

After its reset the controller holds NOP with CKE high for 12,800 cycles
(102.4 µs), then issues PRECHARGE ALL, two REFRESH and MODE, and the store is
initialized four cycles after MODE.

Each cycle's command is decided from registered state. The wait timers are
loaded one cycle after their command, and rules on the previous command
cover the cycle right after it, so each timer holds its figure minus two. A
command passes two more register stages in the controller and one in
``sdram_io`` before the pin cells. The command pins sit on the bottom edge
and the data pins on the left edge, about 120 tiles apart, which is more
than one 8 ns cycle of routing, so the stage in ``sdram_io`` lets the
controller reach each pin group in two cycles wherever it is placed. The
write word and its bus enable pass the same stage, and the read word is
taken one cycle later than without it. In the cycle
after the decision the write word is taken from the buffer's block RAM
output into a register with no logic in between, because that output alone
takes 4.26 ns, and it is chosen among the streams a stage later. DQM is low for a written word and in the cycle after every READ (the
memory masks read data two cycles after DQM), and high otherwise. A WRITE
follows a READ by at least 5 cycles, which leaves one bus cycle without a
driver between the last read word and the first write word.

Every burst carries its port's reset count, which moves on each time the
port's buffer leaves the active state. The count is registered with
the offer in the cycle that samples the offer's address, so a burst offered
before a reset carries the old count even when it is planned after the
reset. When a stream buffer is reset, bursts offered from it earlier finish
as writes with every byte masked, so the pointer stays where the plan put it
and the ring keeps a hole. The words the buffer held are lost and not
counted. The words of a readout burst are dropped if the prefetch buffer's
count has moved on when they arrive, so no burst offered before a
READ_ADDRESS write reaches the restarted prefetch. The count has two bits,
so a burst still on its way after four resets of its port counts as current.

Registers
~~~~~~~~~

The host reaches the store at 0xF200 to 0xF2FF through the shell block port
of the host bridge. Words 0xF20D to 0xF2FF read as zero.

========  =============  ===  ================================================
Address   Name           Acc  Contents
========  =============  ===  ================================================
0xF200    STORE_STATUS   r    0 SDRAM initialized, 1 writing enabled, 2 every
                              buffer empty and no write pending, 3 readout
                              prefetch busy
0xF201    STORE_CONTROL  w    0 arm, 1 disable writing, reads 0
0xF202    HDR_POINTER    r    23:0 next word offset in the header region,
                              31 the ring has wrapped since the arm
0xF203    DEC_POINTER    r    the same for the decision region
0xF204    PAY_POINTER    r    the same for the payload region
0xF205    HDR_DROPPED    r    header words lost since the arm, saturating
0xF206    DEC_DROPPED    r    the same for decisions
0xF207    PAY_DROPPED    r    the same for payload
0xF208    READ_ADDRESS   rw   23:0 SDRAM word address of the next readout
                              word, a write restarts the prefetch
0xF209    READ_DATA      r    the word at READ_ADDRESS, after which the
                              address advances and wraps at 2^24
0xF20A    WRITE_WORDS    r    words written since the arm, all streams,
                              saturating
0xF20B    BUSY_CYCLES    r    gtx cycles with a command other than NOP since
                              the arm, saturating
0xF20C    ARMED_CYCLES   r    gtx cycles since the arm, saturating
========  =============  ===  ================================================

- The drop counts, READ_ADDRESS, READ_DATA and the empty words are answered
  on the core side. The others come from the gtx side through a request and
  answer toggle, in at most 5 core cycles in the bench.
- While the gtx side is in reset, STORE_STATUS, the pointers, READ_DATA and
  the three tallies read 0xBAD0BAD0 at once, and a STORE_CONTROL write is
  acknowledged but does not reach the gtx side. The drop counts and
  READ_ADDRESS read normally.
- An arm clears the drop counts at once. On the gtx side it waits until no
  write burst is planned or running, then clears the pointers, the wrap
  flags and the three tallies, and enables writing. Records enter the
  buffers only once the core side sees writing enabled. Words left in a
  buffer by an earlier capture go to the start of the new ring, so a clean
  capture is armed after a disable has been followed by status bit 2. A
  write with both bits set only disables writing.
- A disable stops records at their next first word, and the words already
  buffered are still written. Bit 2 is set once the controller has had no
  write to do for 16 cycles and every buffer's write side is empty, so it
  may come a few cycles late but never early. The pointers are exact from
  then on.
- READ_DATA is answered two cycles after the request when the prefetch
  holds a word. With the prefetch empty it waits up to 96 cycles for a word, and if none comes it answers
  0xBAD0BAD0 and READ_ADDRESS stays where it was.
- The efficiency of a capture is WRITE_WORDS over BUSY_CYCLES, and its write
  bandwidth is 32 bits times WRITE_WORDS over ARMED_CYCLES times 8 ns.

A write of READ_ADDRESS holds the prefetch buffer in reset for three core
cycles, which clears both of its sides. The readout port takes the new
address while its side is held and restarts when both sides are active
again. The first word is in the prefetch at most 88 core cycles after the
write. The restart takes 13 gtx cycles, planning 5, the two bursts ahead of
the readout at most 148 with their row changes, a refresh 22, the readout's
own row change 10 and the read itself 9, and the crossing adds three core
cycles.

Resets
~~~~~~

The gtx side of the store, with the pin cells, runs on the shell control
reset (board reset and west PLL lock) synchronized to ``gtx``. It does not
take the gtx soft reset, which belongs to the client ports, so a client port
reset keeps the capture and the refresh. A reset of the gtx side leaves the
memory without refresh for more than 100 µs, clears the pointers and the
tallies, disables writing and starts the power-up again, and the memory
contents are lost.

The write sides of the stream buffers run on the subsystem reset, because
the record framing starts with the taps. By the joint reset of the speed
bridges a reset of either side clears both. The registers and the read side
of the prefetch run on the shell control reset.

Clock crossings
~~~~~~~~~~~~~~~

==========================================  ================  ==========
Crossing                                    Kind              Bound
==========================================  ================  ==========
stream buffers, core to gtx                 async FIFO        8 ns
prefetch buffer, gtx to core                async FIFO        8 ns
register request toggle, core to gtx        two flops         none
request index and control bits              held, handshake   16 ns
answer toggle, gtx to core                  two flops         none
answer word                                 held, handshake   40 ns
writing enabled, gtx to core                two-flop level    none
readout start address, core to gtx          held, handshake   40 ns
joint resets of the buffers and handshake   reset sync        none
==========================================  ================  ==========

A held word is sampled two flops after the toggle or reset that announces it,
so its bound is two periods of the receiving clock. The readout address is
held from the READ_ADDRESS write until the prefetch restarts, which takes
longer. Placed and routed alone on seeds 1 to 5, the largest delay between
the two clocks is 3.72 ns from core to gtx and 3.16 ns from gtx to core, so
every crossing of the store is inside its bound there. The routed full
design was not checked.

I/O budget and read capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SDRAM output leaves from an ODDRX1F on a rising ``gtx`` edge, and the
memory clock leaves inverted from one as well, so the memory samples a
command half a cycle after it leaves. Read data is sampled in an IDDRX1F
and used from its rising-edge output (Q0).

The SDRAM figures are those of a typical -6A and -7E part at CAS latency 3
(Micron 256Mb SDRAM data sheet, Electrical Characteristics and Recommended
AC Operating Conditions). We did not find the ECP5 output and input delays
with the search tool, so those figures and the board's are assumed.

============================================  ===========  ===============
Figure                                        Value        Source
============================================  ===========  ===============
SDRAM access time from the clock, tAC         5.4 ns max   typical part
SDRAM output hold, tOH                        3.0 ns min   typical part
SDRAM input setup, tIS (address, command,     1.5 ns       typical part
data)
SDRAM input hold, tIH                         0.8 ns       typical part
ECP5 output register to pad                   2.0 to 4.0   assumed
                                              ns
ECP5 skew between two SDRAM outputs at one    0.5 ns       assumed
operating point
ECP5 IDDRX1F setup and hold at the pad        0.6, 0.8 ns  assumed
board trace, each signal                      0.4 to 0.8   assumed
                                              ns
============================================  ===========  ===============

With ``T`` = 8 ns and times taken from the ``gtx`` edge that launches a
command:

- Commands and write data reach the memory between 2.4 and 4.8 ns, and the
  memory clock edge that samples them comes ``T/2`` later through the same
  kind of output, so the skew of the two paths decides. Setup is
  4.0 - 0.5 - 0.4 - 1.5 = 1.6 ns and hold is 4.0 - 0.5 - 0.4 - 0.8 = 2.3 ns.
- A READ is sampled at the memory at ``T/2`` plus the clock path, 6.4 to
  8.8 ns. Its word is valid at the FPGA pins from 8.8 + 2T + 5.4 + 0.8 =
  31.0 ns at the latest to 6.4 + 3T + 3.0 + 0.4 = 33.8 ns at the earliest.
- The rising edge at 4T = 32.0 ns leaves 0.4 ns of setup and 1.0 ns of hold.
  The falling edges at 28 and 36 ns fail by 3.6 and 3.0 ns. An input delay
  (DELAYG) moves the window later and only shortens the setup, which is
  already the small margin, so we use none.

The controller therefore takes a read word from Q0 of the rising edge four
cycles after the READ leaves its output register. Both margins rest on the
assumed figures, the setup one on the slowest output, and the board must
show them.

At the turn from reading to writing, the memory releases the bus at most
``T/2`` + 4.8 + 3T + 5.4 = 38.2 ns after the READ leaves, and our first write
word is driven no earlier than 5T + 2.0 + 0.4 = 42.4 ns after it.

The unit testbench stands in the nominal case. The memory clock arrives
3.6 ns after its output register (3.0 ns to the pad and 0.6 ns of trace),
and read data reaches the FPGA pins 4.8 ns after the model's edge, which
stands for the access time and the trace. The top-level testbench connects
the memory with the same delays.

Buffer depths
~~~~~~~~~~~~~

At full load the streams bring 0.1536 (header), 0.0384 (decision) and
0.2625 (payload) words per ``gtx`` cycle, 0.4545 in all. The payload comes
in runs of up to 124 words at one word per core cycle, 0.4 words per
``gtx`` cycle. The header taps bring at most six records and a timestamp
in 12 core cycles, 14 words. A host reading as fast as the USB bridge allows
takes about 0.1 words per cycle, which is at most two readout bursts in the
round below.

One burst costs its words plus at most 10 cycles, which are 7 idle cycles
for a row change in the same bank (tWR, tRP and tRCD), two column slots
given to the next burst's bank and one cycle to hand over. A refresh costs at most 22
cycles (tRAS of a fresh row, tRP, tRFC and tRCD to resume). A round in
which every port takes its full cap, with two readout bursts, therefore
lasts at most

  S = 64 + 16 + 64 + 2 x 16 + 5 x 10 + 22 = 248 cycles.

In such a round the header brings 0.1536 x 248 + 14 = 52 words and the
decisions 0.0384 x 248 + 4 = 14 words, both under their caps, so these two
streams take all their words in every round and the round is only as long
as the payload makes it. Then S = 0.192 S + 186, or S = 230 cycles. The payload
then gets 64 words per 230 cycles, 0.278 per cycle, above its 0.2625.

A word waits at most the rest of the round it arrived in and one more round,
460 cycles, which gives the largest backlogs.

- The header holds at most 0.1536 x 460 + 14 = 85 words.
- The decisions hold at most 0.0384 x 460 + 4 = 22 words.
- The payload runs arrive at 0.4 words per cycle against 0.278 served,
  after a first wait of 230 cycles. The backlog peaks where a run turns
  into the average rate, min(0.4 t, 124 + 0.2625 t) - 0.278 (t - 230) = 174
  words at t = 902, and one claimed burst of 64 words that is not yet
  written makes 238.

These backlogs count published words. The published words follow the
written ones by at most one record and never faster than one word per core
cycle, so the arrival figures above hold for them. The words written but not
yet published add at most one record to each buffer, 2 words for the header
and the decisions and 31 for the payload.

=========  =========  ==========  ===========  =========  ==========
Stream     Rate       Bound       Buffer       Block RAM  Bench peak
=========  =========  ==========  ===========  =========  ==========
header     0.1536     87 words    1,022 words  2          22 words
decision   0.0384     24 words    511 words    1          5 words
payload    0.2625     269 words   511 words    1          77 words
=========  =========  ==========  ===========  =========  ==========

The decision buffer would fit in LUT RAM, but the shell is short of LUT RAM
sites and not of block RAM, so it takes one block RAM like the others. For
the same reason the readout prefetch buffer is 512 words deep, which maps it
to one block RAM in place of 16 LUT RAM cells and their read multiplexer.
Its write side refuses a word at 31 words held, as a buffer of 32 words
does, so it never holds more than 31 and the controller reads the low six
bits of its level. The store uses five block RAMs in all, and the
subsystem side uses one more.

Results
~~~~~~~

``make -C tb/unit/tracestore lint test faults`` runs the store with
``sdram_io``, the ECP5 cell models and the SDRAM model, with the delays of
the nominal case above, the core clock at 50 MHz and ``gtx`` at 125 MHz. The
streams follow the specification's full load, with two line ports that have
a slot every 20.48 core cycles, two header records and one decision per slot
and port, and a 508-unit payload service whose bucket fills in a pause of 180
of every 1,200 cycles and then empties in 124 words back to back. Every
register access goes through the shell block port as the host bridge makes
it, and every READ and WRITE of the run is checked against the model's
timing rules and again by the bench's own checker, which also measures the
refresh spacing.

=================================================  ================================
Check                                              Result
=================================================  ================================
registers with the gtx side in reset               0xBAD0BAD0 or the core value,
                                                   answered in 1 cycle
READ_DATA before the memory is set up              0xBAD0BAD0 after 98 cycles,
                                                   address kept
power-up                                           initialized 103.0 µs after the
                                                   gtx reset
full load, 500 µs, readout of 1,600 words during   every word read back equal,
capture                                            pointers equal to the words
                                                   offered, nothing dropped
full load, write bandwidth                         1.845 Gb/s, 58.6% of cycles
                                                   with a command
READ_DATA under load                               at most 22 core cycles
overfed streams (header every cycle, payload and   header and decision words
decisions one word per core cycle), 40 µs          dropped and counted, stored
                                                   records whole and in order
saturated efficiency                               92.9% of cycles carry a word,
                                                   3.72 Gb/s
readout across the top of the memory               wraps from 0xFFFFFF to 0
gtx reset during capture                           store set up again, writing
                                                   disabled, next capture exact
subsystem reset during capture                     store keeps running, next
                                                   capture exact
decision ring wrap, 1,053,576 words                pointer 0x80001388, newest
                                                   words at the region start
READ_ADDRESS written twice under full load, 840    every word from the second
pairs 0 to 20 core cycles apart, then 40           address, READ_ADDRESS 40
READ_DATA reads                                    beyond it
400 subsystem resets of 1 to 3 cycles with         the words recorded since each
overfed streams, then full load                    reset directly below the
                                                   pointers, in order
disable at the end of each capture, nine times     ``STORE_STATUS`` bit 1 (writing
                                                   enabled) clear once bit 2 is set
whole run, 30 ms                                   no timing error, no bus
                                                   contention, longest refresh
                                                   interval 7.600 µs, no readout
                                                   word refused by a full
                                                   prefetch
=================================================  ================================

At full load the payload words reach the controller one per core cycle, so
payload bursts are often shorter than a record and change rows more often,
which raises the share of cycles with a command. The payload stream lost no
word in the overfed run. Its cap gives it 64 of the 160 words of a full
round, 0.37 words per cycle at that efficiency, against the 0.4 that the
taps can bring, and its buffer took up the difference for the 40 µs.

``make -C tb/unit/tracestore faults`` builds seven copies of the controller
with one fault each and requires the bench to fail on each. A column one
cycle early after ACTIVE fails on tRCD, a refresh requested 50 cycles later
on the refresh interval, bursts that run 8 words past the page end on the
payload words read back, an arm that does not wait for pending WRITEs on
the arm check, write masks that ignore the reset count on the stream
buffer resets, a plan that takes the port's reset count at the pick
instead of the offer's on the double READ_ADDRESS write, and a disable that
leaves writing enabled on the status read after the first drain.

The store was synthesized alone with ``synth_ecp5 -nowidelut`` and placed
and routed out of context with ``nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context`` at 167 MHz on ``gtx`` and 67 MHz on ``clk``
(``make -C tb/unit/tracestore synth``).

=================  ===========  ====================================================
Resource           Count        Where most of it goes
=================  ===========  ====================================================
LUT4               2,163        controller decision and planner, register read
                                multiplexer, buffer pointers
CCU2C              482          the six 32-bit tallies, plan addresses, the pointer
                                incrementer, buffer levels
TRELLIS_FF         2,333        pipeline and offer registers, tallies, the held
                                buffer heads (128)
DP16KD             5            stream buffers (4), prefetch buffer (1)
LUT sites          3,127        LUT4 + 2 x CCU2C
TRELLIS_COMB       3,433        packed by nextpnr, of 83,640 in the device
=================  ===========  ====================================================

==========  =========  =========
Seed        gtx (MHz)  clk (MHz)
==========  =========  =========
1           168.04     154.92
2           168.15     155.79
3           179.50     156.25
4           166.67     153.37
5           187.02     150.01
==========  =========  =========

The prefetch buffer, the plan pointers and the stream pointers were
reorganized to save LUT sites, as described above. Before that the store
took 3,480 LUT sites (2,332 LUT4, 526 CCU2C and 16 DPR16X4, which count 6
sites each) and 3,802 TRELLIS_COMB, and ``gtx`` reached 165.37 to 170.50 MHz
on the same seeds. The worst ``clk`` path now starts at the prefetch block
RAM output (4.10 ns) and ends in the READ_DATA answer register, which leaves
``clk`` far above its 67 MHz.

The requirements estimate 3,500 LUTs for the trace capture and its
controller together. The store alone takes 3,127 LUT sites, and the taps in
the subsystem take 2,796 more.

What is not done or weak:

- ``gtx`` misses its 167 MHz on seed 4 (166.67 MHz) and meets it on the
  other four. On seed 4 the worst path is a header buffer block RAM output
  into its first register, 4.26 ns of clock to output and about 1.74 ns of
  route, with no logic in between. Three changes (two offer stages,
  registered pop selects, a registered decision decode) moved the worst
  path from the controller's logic to this one. Yosys does not map the
  block RAM's output register, and using it would need the DP16KD cell in
  the shell and a model of it for the testbenches.
- Every ECP5 and board figure of the I/O budget is assumed, and the read
  setup margin of 0.4 ns rests on them.
- The top-level testbench connects the memory with the nominal delays only,
  so the margins of the I/O budget are not exercised there.
- The refresh interval is measured in the unit bench and at top level, and
  its bound of 951 cycles is argued above, not proven.
- A buffer reset during capture leaves masked holes in the rings, which the
  bench checks only by the capture after it.
