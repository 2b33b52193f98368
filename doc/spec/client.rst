Client ports
------------

Every client port has two units on ``clk``. The ingress unit ``psx_client``
classifies each received frame by VLAN into a service, polices it against
the service rate, asks the queue manager to admit it and cuts it into
containers. The egress unit ``psx_reasm`` takes whole frames from the queue
manager, checks their sequence numbers and structure, and sends good frames
to the shell. Both units are instantiated once per client port ``c`` and see
only that port's signals.

Ingress ports
~~~~~~~~~~~~~

==========================  ======  ==========================================
Port                        Dir     Meaning
==========================  ======  ==========================================
clk                         in      core clock
rst_n                       in      subsystem reset, asynchronous assert
cli_rst_n                   in      receive side of this client in reset
cli_rx_valid/ready          in/out  frame word handshake
cli_rx_data[31:0]           in      frame bytes, earliest byte in bits 31:24
cli_rx_first/last           in      first and last word of a frame
cli_rx_keep[1:0]            in      bytes used in the last word, minus one
cli_rx_len[10:0]            in      frame length with FCS, valid with first
slot_tick[1:0]              in      slot tick of line port 0 and 1
pol_swap_valid[1:0]         in      rate swap, same cycle as its slot tick
pol_swap_service[1:0][7:0]  in      service that swaps
pol_swap_rate[1:0][10:0]    in      its new rate
seg_adm_*                   —       admission request, see internal interfaces
seg_ctn_*                   —       container ready for the write port, see
                                    internal interfaces
seg_word_lane[2:0]          in      lane of the segmenter bank owned this cycle
seg_word_valid              out     word for the lane owned in the last cycle
seg_word_row[3:0]           out     bank row of the word, ``{slot, beat}``
seg_word_data[31:0]         out     the word
cfg_req/we                  in      register access from the register block
cfg_addr[6:0]               in      register address
cfg_wdata[31:0]             in      write data
cfg_ack                     out     access done, one-cycle pulse
cfg_rdata[31:0]             out     read data, valid with ``cfg_ack``
==========================  ======  ==========================================

``slot_tick[p]`` and ``pol_swap_*[p]`` come from the framer of line port
``p`` (its ``pol_slot`` and ``pol_swap``). The register block decodes block
0x6 with ``cfg_addr[10:8]`` as the client port and ``cfg_addr[7]`` as the
unit (0 for ``psx_client``, 1 for ``psx_reasm``). Each unit gets its own
``cfg_req`` and the low seven address bits, and acks every access within
four cycles.

Classification
~~~~~~~~~~~~~~

The VLAN tag is read from frame bytes 12 to 15, which are word 3 of the frame
on ``cli_rx``. The TPID is ``data[31:16]`` and the VLAN ID is
``data[11:0]`` of that word. A frame is tagged when its TPID is 0x8100 or
0x88A8 and its VLAN ID is not zero. A tagged frame is looked up with its VLAN
ID. Untagged and priority-tagged frames (VLAN ID 0) are looked up with the
port default ``PVID``. Only the outer tag counts, and the frame is carried
unchanged.

The VLAN table has 4096 entries of 10 bits per client port.

=====  ========  ===========================================
Bits   Field     Meaning
=====  ========  ===========================================
9      valid     the VLAN is mapped to a service
8      line      line port of the service
7:0    service   service number on that line port
=====  ========  ===========================================

The entry gives the queue ``qid = {line, service}`` in SRAM 0 and the tag of
every container of the frame. A frame whose entry is not valid is dropped and
counted in ``UNCLASSIFIED``. A frame whose ``cli_rx_len`` lies outside 64 to
1522 is dropped and counted in ``LEN_ERRORS`` without a lookup.

Policer
~~~~~~~

Each client port has one policer entry for every queue ``{line, service}``,
512 in all. An entry holds the burst ``B`` (5 bits, in containers), the
rate ``n`` (11 bits), the bucket ``b`` (15 bits), the stamp ``s`` (16 bits)
and the sequence number ``q`` (16 bits) of the next container of that
service. The depth of the entry is ``D = 1152*B``. All entries are zero
after reset. A frame of ``k`` containers (``k = ceil(L/120)``) costs
``c = 1152*k``.

The bucket follows these rules.

- On every ``slot_tick[p]``, every entry of line port ``p`` does
  ``b = min(D, b + n)`` with its own depth ``D``.
- A ``pol_swap_valid[p]`` loads ``min(pol_swap_rate, 1152)`` into entry
  ``{p, pol_swap_service}`` before the gain of the tick that carries it.
- A frame whose first word is accepted in cycle ``a`` sees the bucket after
  every tick in cycles before ``a``. A tick in cycle ``a`` itself counts
  after the frame.
- The frame passes when ``b >= c``. A failed frame is dropped, counted in
  ``POLICED`` and pays nothing.
- A passed frame goes to admission. If it is admitted, ``b`` becomes
  ``b - c`` at cycle ``a`` and ``q`` grows by ``k``. A refused frame pays
  nothing.
- A host write of an entry's rate sets ``n`` and ``B`` and fills the bucket
  to the new ``D``. It is meant for a service that carries no traffic at
  the time.

The burst is written with the rate in ``POL_RATE``. A burst of 0, or above
26, gives 26 containers (``D = 29,952``), which holds two back-to-back frames
of 13 containers and is the depth of every entry written without a burst. A
stream is never policed when the cost of the frames it offers in any
interval is at most ``D`` plus ``n`` times the ticks in that interval. A
burst below the service's largest frame polices every such frame, and the
host library never writes one. The capacity envelope derives the SRAM 0
limit from each service's own burst.

A sweep over 512 entries per slot does not fit, so the RTL updates an entry
only when it touches it. Each line port has a 16-bit slot counter ``T[p]``
that counts ticks. An update at counter value ``t`` computes

``e = (t - s) mod 2^16``,  ``b = min(D, b + n*e)``,  ``s = t``

which gives exactly the per-tick result, because ``min(D, min(D, x + u) + v)``
equals ``min(D, x + u + v)`` for non-negative gains. The product ``n*e`` (11
by 16 bits, 27-bit result) comes from one multiplier. Any gain of 2^15 or
more fills the bucket, so the sum is formed from the low 15 bits of the
product, and a non-zero upper part sets ``b = D`` directly. The depth is
formed from ``B`` when the entry is read, and the last step compares the
16-bit sum ``b + n*e`` with ``D``. Depths and frame costs are multiples of
128, so this compare and the payment use only the bits above bit 6.
The bucket never exceeds its own depth, because only a rate write changes
``B`` and it also sets ``b = D``. The policer clears its table with the
index of the VLAN table clearing, which starts from the same reset. An
update takes six cycles from its start to its write. A swap first updates
the entry with the old rate at the counter value of its tick and then loads
the new rate. A
background sweep updates one entry every 64 cycles, and a sweep step waits at
most for one frame decision, so every entry is updated within about 40,000
cycles. Wrapping ``e`` takes
65,536 ticks, at least 1.2 million cycles.

The frame takes the counter value of cycle ``a``. A new frame is taken only
when the policer has no work pending, and from cycle ``a`` to the admission
answer no other update starts. Swaps that arrive meanwhile wait with the
counter value of their own tick, and the payment is written before them.
Every update therefore uses a counter value at or after the stamp it finds. A second swap on the same line port while the
first still waits is lost and sets ``SWAP_OVERRUN``. Only one rate change per
line port is in flight, so this does not occur in operation.

The policer keeps no standby rate of its own. The framer holds the standby
value and delivers it with the swap, so no frame is lost or charged twice
at a rate change. A swap loads only the rate and keeps the entry's burst.
A ``POL_RATE`` write while a change of the same service is pending takes
effect at once, with its rate, its burst and a full bucket, and the swap
then loads its own rate at the swap point and keeps the written burst. A
burst therefore changes only through a rate write, when the service is
created.

Admission and segmentation
~~~~~~~~~~~~~~~~~~~~~~~~~~

A passed frame raises ``seg_adm_req`` with ``seg_adm_qid = {line, service}``
and ``seg_adm_count = k``, held until ``seg_adm_ack``. A frame answered
without ``seg_adm_ok`` is dropped whole and counted in ``REFUSED``.

Words are written into the unit's four container slots of the segmenter
bank (see the queue manager section) while the decision is pending. The
container count ``k`` is found by subtracting 120 from the
length once a cycle, so it is known at most 12 cycles after the first word,
and the VLAN lookup starts only when both ``k`` and word 3 are in. The unit
stops taking words when the first container is full, or the frame has ended,
before the decision is known. A dropped frame is read
to its last word and never leaves the buffer.

Each word goes to the bank lane of its place in the beat (container word
``w`` to lane ``w mod 8`` of beat ``w div 8``), and the unit may write a lane
only in the cycle that the bank gives it on ``seg_word_lane``. Words wait for
their lane in a queue of four, in lane order, so that once the first has
gone the rest follow one a cycle. ``cli_rx_ready`` falls while the queue is
full.

Container ``i`` of an admitted frame (``0 <= i < k``) has the header below,
sealed with ``header_seal``.

=====  ============================================================
Field  Value
=====  ============================================================
tag    service
seq    ``(q + i) mod 2^16``, with ``q`` read before the payment
len    120, or ``L - 120*(k - 1)`` for the last container
sof    ``i == 0``
eof    ``i == k - 1``
type   1 (data)
=====  ============================================================

Payload byte ``j`` of container ``i`` is frame byte ``120*i + j``, FCS
included. The ``w``-th frame word carried in a container therefore lands in
container bytes ``8 + 4*w`` to ``11 + 4*w``, and bytes past ``len`` are
zero. The unit writes no padding. It reports the last word it wrote in
``seg_ctn_last``, and the queue manager sends the words after it as zero.
The sealed header is queued for lanes 0 and 1 of beat 0 after the decision.
The container asks for the write port with ``seg_ctn_req`` once the second
header word is in the bank, and it keeps its slot until the fourth cycle
after the grant, when the queue manager has read beat 3. Containers leave
in frame order.

``cli_rx_len`` governs the container count and the len fields. Words past
the length are discarded up to ``cli_rx_last``. When ``cli_rx_last`` comes
before the length is filled, the rest of the frame is sent as zero bytes.
Both cases count in ``LEN_ERRORS``. The shell never produces either.

Ingress reset
~~~~~~~~~~~~~

After ``rst_n`` the unit clears the VLAN table in 4096 cycles and the policer
table in 512 cycles. ``cli_rx_ready`` stays low and ``INIT_BUSY`` reads 1
until both are done. Table writes from the host during this time are
ignored.

While ``cli_rst_n`` is low the unit takes no word, empties its word queue,
drops the frame in progress and every buffered container that has not had
its grant, and raises no request. A pending ``seg_adm_req`` falls in the
cycle after ``cli_rst_n`` falls. An admission answer in a cycle with
``cli_rst_n`` low is ignored, because the queue manager records that
admission and releases it with the client's other unused reservations. A container whose grant has
come, also in the first cycle of the reset, keeps its slot until its beats
are read. The queue manager discards such a container when ``cli_rst_n`` is
low during its reads. A payment that was decided before the reset is
still made. ``ABORTED`` grows by one when ``cli_rst_n`` falls while a frame is
between its first word and the end of its handling (its last container
buffered, or its last word read when it is dropped). A frame whose decision
was still open is counted in no drop counter. Tables and counters are kept.

Egress ports
~~~~~~~~~~~~

==================  ======  ===============================================
Port                Dir     Meaning
==================  ======  ===============================================
clk                 in      core clock
rst_n               in      subsystem reset, asynchronous assert
rsm_space           out     room for one more whole container
rsm_valid           in      container beat valid
rsm_first           in      beat 0 of a container
rsm_qid[8:0]        in      SRAM 1 queue of the container, valid with first
rsm_word_lane[2:0]  in      lane of the reassembler bank owned this cycle
rsm_rd_en           out     read of the lane owned in the last cycle
rsm_rd_row[3:0]     out     bank row of the read, ``{slot, beat}``
rsm_rd_data[31:0]   in      word read, two cycles after ``rsm_rd_en``
cli_tx_valid/ready  out/in  frame word handshake
cli_tx_data[31:0]   out     frame bytes, earliest byte in bits 31:24
cli_tx_first/last   out     first and last word of a frame
cli_tx_keep[1:0]    out     bytes used in the last word, minus one
cfg_*               —       register port, as for the ingress unit
==================  ======  ===============================================

``rsm_space`` counts a container as held from its beat 0. The queue manager
may start one container for each cycle in which it sees ``rsm_space`` high,
and after starting one it looks at ``rsm_space`` again no earlier than the
cycle after that container's beat 3. The unit holds four containers, which
the queue manager writes into the unit's slots of the reassembler bank in
turn. The unit counts containers from ``rst_n`` to find the slot, so
container ``n`` after reset sits in slot ``n mod 4``.

The unit asks for the words of a container in lane order, header first,
whenever it owns the lane of the next word. The length is known only when
the header is back, so up to four words past the container's end are asked
for and dropped on arrival. Arrived words wait in a queue of four, and a
word is asked for only while the queue and the reads in flight hold fewer
than four, which is just enough for one word a cycle with the three-cycle
return. The container is checked in the cycle its second header word is
taken, and the next container is asked for from the cycle in which the last
word of the previous one is asked for, so that its header takes the very
next lane.

Reassembly
~~~~~~~~~~

Containers are checked in arrival order against a per-reassembler frame
state (idle, open or skipping) and a per-queue table of 512 entries, each a
valid bit and the expected next sequence number. The table is cleared in 512
cycles after ``rst_n``, during which ``rsm_space`` is low. Clearing writes a
zero valid bit and leaves the number undefined, because a number is compared
only when its valid bit is set. A container with
header ``h`` and queue ``qid`` is handled as follows.

1. A container that is not of type data, has a len of 0 or above 120, or is
   not the last of its frame and has a len other than 120, is malformed. It
   is dropped and counted in ``ORPHANS``. An open frame is discarded and
   counted in ``BROKEN``, and the state becomes skipping.
2. A container with sof discards an open frame (``BROKEN``). When the table
   entry of ``qid`` is valid and its sequence number differs from
   ``h.seq``, ``GAPS`` grows by one. The container opens a new frame.
3. A container without sof extends an open frame when its ``qid`` is the
   frame's, its ``h.seq`` is the frame's next number and the frame holds
   fewer than 13 containers. Otherwise an open frame is discarded
   (``BROKEN``) and the state becomes skipping. In the skipping and idle
   states the container is dropped.
4. A container with eof that opened or extended a frame completes it. The
   frame is queued for the client and counted in ``FRAMES``.

The idle and skipping states behave alike. Every dropped container counts in
``ORPHANS``, while the containers of a discarded frame that had already
joined it do not. Every container that is not malformed writes
``{1, h.seq + 1}`` into the table entry of its ``qid``. A gap between frames
therefore does not discard the frame that follows it, while any gap inside a
frame does. While a frame is open, the entry of its queue holds the frame's
next number, so the check compares ``h.seq`` with the entry once for both
the gap and the extension.

The egress unit is reset only by ``rst_n``, since ``cli_rst_n`` concerns the
receive side of the client.

The payload of an open frame is written into a ring of 512 words of 36 bits
(one block RAM) as it arrives. The read register of the ring drives
``cli_tx`` directly, and a new word is read only when the current one is
taken or absent. A discarded frame rewinds the write pointer to the end of
the last completed frame, and a completed frame moves the commit pointer. The client side reads only committed words, so a broken frame never
reaches ``cli_tx``. A frame is at most 381 words, so the ring always has room
for the open frame once the completed frames ahead of it have left.

Good frames leave on ``cli_tx`` in completion order, four bytes a word with
the earliest byte in bits 31:24, ``cli_tx_first`` on the first word and
``cli_tx_last`` with ``cli_tx_keep = (L - 1) mod 4`` on the last. The carried
FCS is sent unchanged. The words of a frame follow each other as fast as
``cli_tx_ready`` allows.

Registers
~~~~~~~~~

Ingress unit, ``cfg_addr[7] = 0``. Counters hold at ``2^32 - 1`` and are
cleared only by ``rst_n``. A counter read includes every event up to the
cycle before the access.

=======  ============  ====  =================================================
Address  Name          Mode  Meaning
=======  ============  ====  =================================================
0x00     STATUS        RO    bit 0 ``INIT_BUSY``, bit 1 ``POL_BUSY``,
                             bit 2 ``SWAP_OVERRUN`` (held until ``rst_n``)
0x01     PVID          RW    bits 11:0, VLAN used for untagged frames
0x02     VLAN_ADDR     RW    bits 11:0, VLAN table index
0x03     VLAN_DATA     RW    table entry at ``VLAN_ADDR`` in bits 9:0. A
                             write also steps ``VLAN_ADDR`` by one
0x04     POL_ADDR      RW    bits 8:0, policer entry ``{line, service}``. A
                             write updates the entry to the current slot and
                             loads it into the snapshot
0x05     POL_RATE      RW    write: rate of the entry at ``POL_ADDR`` (bits
                             10:0) and its burst in containers (bits 20:16,
                             0 for 26), fills its bucket. Read: snapshot
                             rate
0x06     POL_BUCKET    RO    snapshot bucket, bits 14:0
0x07     POL_SEQ       RO    snapshot sequence number, bits 15:0
0x10     RX_FRAMES     RO    frames whose first word was taken
0x11     UNCLASSIFIED  RO    frames without a valid VLAN entry
0x12     POLICED       RO    frames dropped by the policer
0x13     REFUSED       RO    frames refused by admission
0x14     ADMITTED      RO    frames admitted
0x15     CONTAINERS    RO    containers sent to the queue manager
0x16     ABORTED       RO    frames cut by ``cli_rst_n``
0x17     LEN_ERRORS    RO    frames with a bad or inconsistent length
=======  ============  ====  =================================================

The burst cannot be read back, but the bucket snapshot of an idle entry
shows its depth once the bucket has refilled. ``POL_BUSY`` is set from a
write of ``POL_ADDR`` or ``POL_RATE`` until the
policer has carried it out, at most a few hundred cycles under full traffic.
A second such write while ``POL_BUSY`` is set is ignored. Other addresses
read zero.

Egress unit, ``cfg_addr[7] = 1``.

=======  ============  ====  =================================================
Address  Name          Mode  Meaning
=======  ============  ====  =================================================
0x00     STATUS        RO    bit 0 ``INIT_BUSY``
0x01     FRAMES        RO    frames completed and queued for the client
0x02     BROKEN        RO    open frames discarded
0x03     GAPS          RO    sequence gaps found at a frame start
0x04     ORPHANS       RO    containers dropped
0x05     CONTAINERS    RO    containers received
=======  ============  ====  =================================================

Sizes and margins
~~~~~~~~~~~~~~~~~

A gigabit client delivers a 64-byte frame every 84 byte times (672 ns, 33.6
cycles) and a 1518-byte frame every 12.3 µs (615 cycles), 0.63 words a
cycle. Each unit moves one word a cycle through its bank once it has its
lane. The ingress unit takes a 64-byte frame in 16 word cycles, two header
words and the wait from the last payload lane round to lane 0 (6 cycles for
a 64-byte frame), and the next frame's first word follows the header. The
decision (VLAN read 3 cycles, policer update 6 cycles, admission answer)
runs while the words are written. The four container slots let the words of
the next container arrive while the last one waits for its write grant.

The egress unit reads a full container in 32 cycles, which is 1.6 Gb/s, and
the next container's header follows in the next lane. A container that ends
early leaves a wait until lane 0 comes round. Four slots let the queue
manager send the containers of a frame back to back while the oldest one is
copied. The ring holds 512 words against 381 for the largest frame.

The unit testbench measured the rates below with an immediate
``cli_tx_ready`` and a queue manager that grants within four cycles. The
figures before the shared banks were 22.4, 19.2 and 422.9 cycles.

===========================  ======================  ========
Case                         Cycles per frame        Needed
===========================  ======================  ========
ingress, 64-byte frames      24.0                    33.6
egress, 64-byte frames       24.3                    33.6
egress, 1518-byte frames     412.0                   615.2
===========================  ======================  ========

Each unit alone, synthesized with ``synth_ecp5 -nowidelut -cmp2softlogic``
and placed out of context for the 85k device at speed grade 8, with the
lower fmax of seeds 1 and 2:

==========  =====  =====  =======  ====  ======  =====  ==========
Unit        LUT4   CCU2C  DPR16X4  FF    DP16KD  MULT   fmax (MHz)
==========  =====  =====  =======  ====  ======  =====  ==========
psx_client  1,007  96     22       798   5       1      93.3
psx_reasm   332    53     17       268   2       0      92.1
==========  =====  =====  =======  ====  ======  =====  ==========

Before the shared banks the units had 991 and 524 LUT4, 75 and 72 DPR16X4
and 994 and 401 flip-flops, at 96.4 and 113.2 MHz. The banks are counted with
the queue manager.

The ingress block RAMs are three for the VLAN table and two for the 63-bit
policer entries. The egress unit has one for the ring and one for the
sequence table. The multiplier is the policer's product, one
``MULT18X18D`` on the FPGA.

We count the logic of a port in LUT sites as LUT4 + 2 × CCU2C + 6 × DPR16X4,
because a carry cell fills two sites and a 16 × 4 distributed RAM takes four
RAM LUTs and two write-port sites. A port comes to 1,331 sites for the
ingress unit and 540 for the egress unit, 1,871 in all. After packing,
TRELLIS_COMB plus two sites for each TRELLIS_RAMW gives 1,433 and 612.

The container buffers were the largest single item, 64 DPR16X4 or 384 sites
in each unit, because every beat of the 256-bit side reads or writes all 64
cells at once. They now sit in the two shared banks. What stays in the units
is a queue of four words in each and the ingress unit's container record,
all in distributed RAM.

Packed sizes before and after the last reduction, with the ports unchanged
cycle for cycle. The sites are the same on both seeds.

==========  ============  ============  =============  =============
Unit        Sites before  Sites after   MHz before     MHz after
==========  ============  ============  =============  =============
psx_client  1,533         1,433         92.4, 102.1    93.3, 100.5
psx_reasm   774           612           109.3, 108.5   92.1, 94.8
==========  ============  ============  =============  =============

The changes were these.

- The word queue of the ingress unit (40 bits) and the word FIFO of the
  egress unit (33 bits) are 4-entry distributed RAMs with an asynchronous
  read instead of flip-flops and a four-way multiplexer. An entry is read
  only while the count shows it written, so it needs no reset. The egress
  FIFO marks the first header word with one bit instead of carrying the
  word's index, because the reader looks for nothing else.
- The egress ring and sequence table set the wrapper's ``NO_COLLISION``
  parameter, which drops the read-during-write logic. Ring reads stay below
  the commit pointer and writes at or above it, and a full ring takes no
  write. The sequence table is not read while it is cleared or in the
  cycle of a check, which is the only other cycle that writes it. The
  policer table sets the parameter too, but synthesis had already found its
  reads and writes apart, so that saves nothing.
- The egress check shares one sequence compare between the gap and the
  extension and keeps no copy of the frame's next number. It holds the
  index of a container's last word, ``(len - 1) / 4``, instead of the word
  count, and the request limit of an accepted container is that index plus
  two.
- The policer compares ``b + n*e`` with ``D`` rather than forming ``D - b``
  first, uses only the upper bits of depths and costs, and picks the
  counter value per line port before it picks the port. Its own clearing
  index has gone.
- A counter read returns the bank's write data without a separate gate for
  the clearing round, since that data is zero while the bank is cleared.

The egress unit lost about 15 MHz out of context, because its longest path
now runs from the sequence table's read port through the shared compare to
the event counts. Both units stay well above the 67 MHz that a unit must
reach alone.

Narrow counters with a load or a hold, and comparisons against constants,
are written as plain logic, because a carry chain costs more sites there.
