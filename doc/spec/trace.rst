Trace records
-------------

The trace taps in the subsystem write three record streams: container
headers, scheduler decisions and the payload of one selected service. Each
stream has its own buffer into the ``gtx`` domain and its own region of the
64 MB SDRAM, which it fills as a ring. Time is the 48-bit count of ``clk``
cycles since ``rst_n`` was released. A header or decision record carries
only the low 16 bits of that count, and a full timestamp record goes ahead
of the first record of its stream in every span of 65,536 cycles (1.31 ms).
Payload records carry no time and are matched to the header stream by their
seq. The reference model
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

Idle containers with a good hcs are not recorded. A TX header record is
written in the cycle of beat 0 on ``ltx`` and carries the ``slot_num`` of
the decision that the container answers. An RX header record is written in
the cycle of beat 0 on ``lrx``, and for a container with a bad hcs in the
cycle in which the deframer drops it. It carries the received multiframe
slot (``48*block + k``) or 2047 while the received position is unknown. A
decision record is written in the cycle of ``deq_valid``.

Records of one stream that fall in the same cycle are written in port order,
and a line TX record goes before a line RX record of the same port.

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
trace_stopped           out    the post-trigger depth has passed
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
starts full. A container that finds at least 1152 in the bucket costs 1152
and is written whole. Otherwise an overflow record is written in its place
and the bucket is not charged. A selected service of up to 508 units
therefore never overflows, and a faster one shows exactly which containers
are missing from the capture.

Triggers and capture depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

Capture runs from the host's start command. A trigger fires once, on the
first record that matches any enabled condition.

==========  ===================================================================
Condition   Fires on
==========  ===================================================================
service     a decision for the selected port and service
tag         an RX header record with a good hcs for the selected port and tag
gap         an RX header record with a good hcs whose seq is not one more than
            the last one seen for the same port and tag
breach      a decision with lateness above four slots
==========  ===================================================================

The record that fires is kept. After the trigger, capture continues for the
programmed post-trigger depth in cycles, and records later than the trigger
cycle plus that depth are not written to any stream. Each ring then holds
the post-trigger records with as many earlier records as its region has
room for, which is the pre-trigger depth. The host reads every region back
from its stop pointer.

Registers
~~~~~~~~~

Block 0x8. Counters are 32 bits, saturate, and clear with a start.

=======  ============  ===  ===================================================
Address  Name          Acc  Contents
=======  ============  ===  ===================================================
0x000    STATUS        r    0 running, 1 triggered, 2 stopped
0x001    CONTROL       w    0 start (clears the trigger, the counters and the
                            stream times), 1 stop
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
0x00D    PAY_RECORDS   r    payload records written
=======  ============  ===  ===================================================

A start also refills the payload bucket and forgets the last seq of every
port and tag, so the gap trigger needs two RX records of a tag before it can
fire.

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

Model
~~~~~

The reference model writes the records of all three streams from the same
transactions that it checks (``ltx`` and ``lrx`` containers, containers
dropped with a bad hcs, and slot requests), and applies the triggers and the
post-trigger depth. A capture that the host reads back must equal the
model's records from the stop point backward, word for word, for as long as
the region holds them.
