Line framer and deframer
------------------------

The unit ``psx_line`` holds one framer and one deframer per line port, a
register block per port (0x4 west, 0x5 east) and the relay path between the
two ports. The framer builds the line frame of the common format from the
containers that the queue manager sends for each slot, and the deframer takes
the shell's block-aligned words apart again. Both run on ``clk``. Every
field of the block starts on a 16-bit boundary (848 = 53 × 16,
1024 = 64 × 16, 80 = 5 × 16), so both directions keep slot data as 16-bit
units in sixteen banks, unit ``i`` of every 256-bit beat in bank ``i``, and
move whole units between beats and words. The banks are LUT RAM, except four
receive banks in block RAM.

Ports
~~~~~

Signals toward the shell, the queue manager and the scheduler keep their
subsystem names and are indexed by line port (``[1:0]``). The register ports
are one ``cfg_*`` set per port.

=======================  =======  ==================================================
Port                     Dir      Meaning
=======================  =======  ==================================================
line_tx_valid/ready      out/in   80-bit line word handshake, valid held high once
                                  the first block starts
line_tx_word[79:0]       out      next word of the block
line_rx_rst_n            in       receive side in reset (line clock lost)
line_rx_lock             in       shell lanes deskewed, words usable
line_rx_valid/sob        in       word valid, first word of a block
line_rx_word[79:0]       in       received word
ltx_valid/first/idle     in       container beats for the requested slot
ltx_data[255:0]          in       beat data
lrx_valid/first          out      good data container, four beats back to back
lrx_data[255:0]          out      beat data
lrx_flush                out      lock lost (one cycle), or high while in reset
slot_req                 out      one request per slot, at least 19 cycles apart
slot_num[10:0]           out      multiframe slot the answer is sent in
slot_mf[15:0]            out      multiframe of that slot
slot_swap                out      swap of ``rc_service`` at this slot
rc_service[7:0]          out      service (tag) that swaps
rc_rate[10:0]            out      new rate ``n``
rc_acc[10:0]             out      accumulator to load before the slot is swept
pol_slot                 out      policer slot tick, same cycle as ``slot_req``
pol_swap                 out      policer page swap, same cycle as ``slot_swap``
pol_service[7:0]         out      service that swaps
pol_rate[10:0]           out      its new rate
cfg_*                    —        register port of the block
=======================  =======  ==================================================

The policer broadcast is one tick per slot of the port and, at the swap slot,
one swap pulse with the service and its new rate. A policer adds ``n`` to the
bucket of every service of that line port on each ``pol_slot`` and loads the
new rate of ``pol_service`` before the tick that carries ``pol_swap``.

Transmit
~~~~~~~~

The framer asks the scheduler for a decision with ``slot_req`` for every
slot, ahead of time. It keeps up to four containers buffered or requested,
and it issues a request when fewer than four are held and at least 19
cycles have passed since the last one. A container is released once its
last unit has gone into a finished word. Finished words wait in a block RAM
buffer of 52 words, and words are made whenever that buffer has room. In
steady state the buffer is full, so a request goes out about 90 words (the
buffer and three containers) before the first word that needs its answer,
far more than the 38 cycles the answer may take. An idle answer becomes an
idle container. The framer raises ``line_tx_valid`` only after the word
buffer holds 52 words and four containers are buffered, and from then on it
holds it high.

At the line rate ``line_tx_ready`` is high in 62.5% of the cycles. A shell
bridge that fills after reset gives a continuous ready instead, which drains
the framer by about 0.33 words per cycle, because one slot of 12.8 words can
be requested only every 19 cycles. The four containers and 52 words, about
as much as eight containers, cover a bridge of up to 64 words (tested), and
a 128-word bridge underruns (tested). The shell's bridge holds 16 words. A
word that cannot be sent in time is counted in ``TX_UNDERRUN`` and valid
drops for that cycle.

Slot data is counted in units from slot 0 of the block. A block carries
3,072 data units, a whole number of buffers, so slot 0 of every block starts
at container 0, and word 10 starts three units before it. A word takes five
consecutive units, which lie in five consecutive banks and at most two rows,
so each bank has its own read row. Exactly one of the five banks falls in
each residue class mod 5, counting a wrapped bank as bank + 16, so the word
is gathered with one 4-way pick per class and a rotation by five units. The
units of an idle container are replaced by the idle header and zeros as the
word is gathered.

The overhead of the next block is prepared while the current one is sent.
Preparation takes the block and multiframe numbers, the RDI state, the
message register and two snapshot entries read from the port's active table,
and computes the message and snapshot CRCs bit-serially (about 220 cycles of
the 1,000 that a block lasts). The BIP-8 is only known when the last word of
the previous block has been scrambled, so the OH CRC is computed over bits
160-191 during preparation and finished over the eight BIP bits as word 2
leaves. Words 0 and 1 are exactly the FAW and are sent unscrambled. Words 2
to 624 are scrambled with 80 keystream bits per word and feed the BIP-8.

The keystream of a word is taken from the last 120 keystream bits. The
generator squared three times gives ``x[n] = x[n-112] ^ x[n-120]``, so every
keystream bit is one XOR of two stored bits. Word 2 uses the fixed first 80
bits from seed 0x7FFF, and the 40 bits that would precede the seed are loaded
with it. The deframer descrambles in the same way.

The snapshot of a block shows the active table as it stands at the first
slot of that block, so the framer writes a swapping change into its active
table when it prepares the swap block.

After ``rst_n`` every tag of the active table holds rate 0 and phase 0, so no
service exists. The framer writes these values from the first cycle with
``rst_n`` high (cycle 0), one tag per cycle from tag 0, and skips every cycle
in which it takes a host access to ``TX_TABLE_DATA``. Tag ``r`` is written in
the ``(r+1)``-th cycle without such an access. Host accesses are taken at
most every other cycle, so the clear ends within 512 cycles. A host write to
a tag that the clear has already written is kept, and a write to a later tag
is overwritten. A host that provisions the table right after a reset
therefore writes tags 0, 1, 2 and so on in turn, or waits 512 cycles. A read
of a tag that the clear has not yet written returns the old contents. Block
0 reads tags 0 and 1 in cycles 1 and 2, after the clear has written them,
and every later snapshot read trails the clear, so each snapshot carries
rate 0 and phase 0 for a tag that has not been written since the reset.
Traffic does not wait for the clear.

RDI is set in every block prepared while the port's own deframer has no
block lock.

Receive and block lock
~~~~~~~~~~~~~~~~~~~~~~

The deframer counts words from the shell's ``line_rx_sob``. A block start is
confirmed when words 0 and 1 carry the FAW. Lock is gained when the FAW is
found at the expected word (625 words after the last one) in 3 consecutive
blocks, and the third block is already processed. A miss while hunting
restarts the search at the next ``line_rx_sob``. In lock the deframer ignores
``line_rx_sob`` and checks the FAW at its own word count. Lock is lost after
4 consecutive misses, which pulses ``lrx_flush`` and counts in
``LOCK_LOSSES``. ``line_rx_rst_n`` low, or ``line_rx_lock`` low, drops lock at
once and holds ``lrx_flush`` high while reset lasts, and is not counted in
``LOCK_LOSSES``.

In lock every word from 2 on is descrambled. Words 2 to 4 hold the fields,
and the OH, message and snapshot CRCs are checked bit-serially once word 4
has arrived, by one CRC register in turn. The OH and message sweeps run on
over their own CRC fields and must end at zero, which happens exactly when
the field equals the CRC of the bits before it. The snapshot CRC field is
compared. The sweep reads only the top word of the capture, and the capture
turns by one word after every 80 bits and once more at the end, so the
fields are back in place for the checks that follow. BIP-8 is computed over
the received scrambled words 2 to 624 and compared with the field of the
next block. The errored bits (0 to 8 per block) add to ``BIP_ERRORS``. The
first block after lock is gained is not compared. Each descrambled slot word
is rotated by its first bank mod 5 and written into five consecutive banks
of a four-container receive buffer laid out like the transmit buffer. Banks
4 to 7 never wrap, so they are always written at the same row, and they are
held two to a block RAM with a byte enable per bank. The block RAMs are read
one cycle ahead, at the row of the next beat. A container is read only once
it is complete and the writer has moved on to another container, so a read
never meets a write of its row. The header of a container is taken from
banks 0 to 3 as its first row is written and is judged in the next cycle. A
kept container is read out one row per beat. A container with a bad hcs, or
with type 2 or 3, is dropped and counted in ``HDR_DROPS``. Idle containers
are dropped and counted in ``IDLE_DROPS``. Good data containers go out on
``lrx_*`` as four beats on consecutive cycles. A container that is cut by
lock loss is dropped without a count. A container already going out on
``lrx_*`` is finished first, so the flush pulse can come up to three cycles
after the lock loss, and containers still waiting in the buffer are dropped
with it.

The received position is the pair (multiframe, block) of the block being
processed. It is loaded from every block with a good OH CRC and advanced by
one block when the OH CRC is bad. Until the first good OH CRC after lock is
gained the position is unknown, and the message of such a block is ignored.

Rate change
~~~~~~~~~~~

Every service rate change on a line goes through this protocol. The host
writes the port's change registers (change number, tag, new rate, new
calendar phase, the accumulator to load at the swap slot, and the swap
multiframe and block) and then commits. The framer holds at most one change
in flight. From the first block prepared after the commit, the message is
sent in every block, and it stays in every block until the next commit
replaces it. It is never withdrawn. A message with rate 0 removes the
service.

At the swap point the framer sets ``slot_swap`` and ``pol_swap`` with the
request for slot 0 of the swap block, with ``rc_service`` the tag,
``rc_rate`` the new rate and ``rc_acc`` the accumulator from the change
register. The host computes the accumulator as ``(p + n*48*b) mod 1152`` for
new phase ``p``, rate ``n`` and swap block ``b``. The change is then no longer
in flight and a new commit is allowed.

Positions are compared with wrapping multiframe numbers. For positions
``a = (ma, ba)`` and ``b = (mb, bb)`` let ``d`` be ``(ma - mb) mod 2^16``
read as a signed 16-bit number. Then ``a`` is later than ``b`` when ``d > 0``,
or when ``d = 0`` and ``ba > bb``. The distance from ``b`` to ``a`` in blocks
is ``24*d + ba - bb``.

A commit is refused, counted in ``CHG_REFUSED`` and leaves the change state
and the message untouched, when any of these holds (the sticky reason bits
of ``CHG_REFUSED`` say which):

* a change is pending or a relay is armed on the port (busy);
* the swap point is less than 8 blocks after the block being prepared, or
  more than 16,383 multiframes after it (lead);
* the change number equals the number of the last committed change on the
  port (number);
* the rate is above 1152, the phase or the accumulator above 1151, or the
  swap block above 23 (range).

After reset no number counts as committed or accepted, so the first change
may carry any number, 0 included. ``RX_LAST_CHANGE`` reads 0 until a change
is accepted.

With a lead of at least 8 blocks the message is sent in at least 7 blocks
before the swap.

The deframer keeps a per-tag table of rate and phase (``RX_TABLE``), one
pending change, and the number of the last change it accepted. These three
are reset only by ``rst_n`` and survive ``line_rx_rst_n``, so a pulled line
clock keeps them. After ``rst_n`` the deframer writes rate 0 and phase 0 into
the table, tag ``r`` in cycle ``r``, long before block lock lets it check a
block. A read of a tag that the clear has not yet written returns the old
contents. For each processed block the deframer works in this order:

#. it updates the received position;
#. it applies the pending change if the position is at or after its swap
   point;
#. if the message is valid, its CRC is good, the position is known and its
   change number differs from the last accepted one, it accepts the message.
   A pending change still held is applied first, because a new number means
   the sender has passed the old swap. The new change is applied at once when
   its swap point is at or before the position, otherwise it becomes pending;
#. it writes both snapshot entries into the table if the snapshot CRC is
   good.

A message with a bad CRC is ignored and counted in ``MSG_CRC_ERRORS``.
Snapshot entries carry the sender's active values at that block, so they can
never undo an applied change. The receive table of every tag agrees with the
sender's active table within 128 blocks (2.56 ms) of the first good block,
even when every message was lost.

Direct writes to the transmit active table (``TX_TABLE``) are for
provisioning before a service carries traffic. A direct write does not send a
message, and the far end learns it from the snapshot.

Relay of line-to-line changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transit node never takes a rate on its outgoing line that nobody checked.
The host library checks the outgoing calendar in advance and arms the
outgoing port's change with ``CHG_COMMIT`` bit 1, and can drop an armed
change again with bit 2. An armed change holds the outgoing tag, rate, phase,
accumulator and swap point, and the incoming change it waits for: number,
tag and rate from ``RELAY_MATCH`` and the incoming swap point from
``RELAY_SWAP``, in the numbering of the incoming link. ``RELAY_MATCH`` bit 31
marks a decrease. Arming takes the port's one change in flight and follows
the commit rules. The armed change is not sent.

When the deframer of the other port accepts a message for the armed tag,
the armed port compares number, rate and swap point. If any of them differs,
the message is counted in ``RELAY_UNMATCHED``, the change stays armed and
nothing reaches the outgoing port. Messages for other tags do not concern
the relay.

The two links are numbered independently, and at 100 ppm their multiframe
counters drift one block apart every 0.2 s, so the two swap points can only
be compared as distances at the match. The relay takes the distance in
blocks from the block being prepared on the outgoing port to the armed swap
(``D_out``), and from the block being received on the incoming port to the
incoming swap (``D_in``). It keeps the armed swap when all of these hold:

* the armed swap has the 8-block lead;
* ``D_out`` is less than 1,536 blocks (64 multiframes);
* for an increase ``D_out <= D_in - 2``, for a decrease ``D_out >= D_in + 1``.

Otherwise the change swaps at once or is dropped, and ``RELAY_LATE`` counts
it with a reason bit:

=================================================  ====================================
Match                                              Outcome
=================================================  ====================================
armed swap kept                                    pending, swaps at the armed block
increase, armed swap not kept                      swaps at once (bit 16), and bit 17
                                                   is set when ``D_in < 3``
decrease with ``D_in <= 0``, armed swap not kept   swaps at once (bit 16)
any other decrease                                 dropped, the port returns to idle
                                                   (bit 18)
=================================================  ====================================

A swap at once lands on slot 0 of the block after the one being prepared.
Its message goes out first in that block, with that block as its swap
point, so the far end applies it on arrival. The framer works the
accumulator out again for the new block ``b`` as ``(p + 48*n*b) mod 1152``,
by 48 additions of the rate and then ``b`` additions of that step, which
ends within 75 cycles of the decision. The request for slot 0 of the new
block comes at least 540 words of the framer's output later, which is 540
cycles even while the word buffer fills at one word per cycle, and the
testbench flags any swap requested while the sum is still being formed. A
swap at once gives up the lead, so a far end that loses the first copy of
the message applies it a block late. The host library's swap check assumed
the armed block, so the jitter bound is not checked at a swap at once.

A dropped decrease leaves the outgoing line at the higher rate, which only
drains the queue. The host library then starts a fresh change. An increase
is never dropped once it matches, because an outgoing line left at the old
rate would overrun the queue.

An armed relay that sees no match is dropped once ``RELAY_WAIT`` blocks have
been prepared on the outgoing port since the arm, and ``RELAY_LATE`` bit 19
records it. The value is taken at the arm.

The distances are formed in three register stages from the armed change,
the block being prepared and the received position of the other port, and
the incoming swap is taken from the arm because a match must carry it. A
match is therefore decided once four cycles have passed with no block
start, offered change or host operation, which is at most 10 cycles after
the offer. The time-out and any host operation wait until the decision, so
a disarm that meets a match finds it decided and does nothing.

The margins follow from the timing of the two ends. The relay decides 227
to 260 cycles after the first word of the received block arrived (five
words, the 216-cycle CRC sweep and the settling above). The request for
slot 0 of the outgoing swap block comes between 69 cycles before and 1,008
cycles after ``D_out`` whole blocks from the decision, because the block
being prepared runs up to a block ahead of the words being made and
requests run four slots ahead. With the margins above the outgoing swap of
an increase comes at least 732 cycles before the first incoming block at
the new rate, and that of a decrease at least 1,158 cycles after it.
Within the 64-multiframe reach, 100 ppm of drift moves the two swaps at
most 154 cycles. These figures are derived from the framer's request rule
and the deframer's check sequence, not measured.

Line outage
~~~~~~~~~~~

A lost line clock resets only the receive side of that port. The framer of
the same port keeps sending and sets RDI, so its own pending change swaps at
its point as usual. The deframer keeps its table, its pending change and its
last accepted number. When lock returns, the first good OH gives the
position, a pending change whose swap has passed is applied at once, and the
repeated message and the snapshot bring the table back into line. An armed
relay waits through the outage until its time-out. A matching message that
arrives after the armed swap has lost its lead is relayed at once by the
rules above.

The comparison of positions is exact while the receiver is less than 2^15
multiframes (15.7 s) from a pending swap point. After a longer outage a
pending change can be judged as still ahead. The snapshot then restores the
table within 128 blocks, and the late application of the same change writes
the same values again.

Model check
~~~~~~~~~~~

The message protocol is checked in Murphi (``model/murphi/rate_change.m``,
``make -f model/murphi/line.mk model``) before the RTL. The model has a
source A, a relay R and a sink B, two tags (tag 0 line to line, tag 1 local
to each sender), two host changes in all (commits or relay arms), and
faults of three kinds (a corrupted message, a corrupted snapshot or a
pulled line clock that stays away up to two blocks). Positions wrap at 16
and are compared as signed numbers with the rule above. Lead is one block in
the model.

Each link has its own numbering, link 1 starting five blocks ahead of link
0, and one link may fall a whole block behind the other while a relay is
armed. That slip stands for the drift since the host of R read the two
positions. The host of R translates the incoming swap with the positions it
sees at the arm and arms one block beyond the relay's margin. It may also
arm on the translated swap, with the other direction's margin, or expecting
another incoming swap point. The relay follows the rules of the RTL: the
match on number, rate and swap point, the margins of two blocks nearer and
one farther counted from the block whose overhead it has built, a swap at
once on the next block, the drop of a decrease, and a time-out, here of
three blocks.

Every block checks that the receiver's table equals the rates the sender
uses in that block, once three good blocks have passed since the last fault
on that link. The one exception is the swap block of a change sent at once
whose first copy is lost. At every block the relay must not send tag 0
slower than it receives it while a matching relay is in flight on a
fault-free link, and an armed relay must not outlast its time-out. Deadlock
is checked too.

With relay arms, drift and two faults an earlier form of the model took 299
million states and 14 minutes on all fifteen threads, and was stopped after
16 minutes and 132 million states on four. The model therefore runs in two
configurations, each within five minutes on four threads. The relay run
allows one fault, and the protocol run has no relay arm and no drift and
allows two faults.

=================================  ==========  ==================================
Run                                Result      States (rules fired), time
=================================  ==========  ==================================
rate_change (relay, one fault)     no error    34,987,184 (88,929,240), 171 s
rate_change_protocol (two faults)  no error    2,354,176 (6,945,424), 17 s
keep_state mutant                  caught      ends disagree on a rate
repeat_snapshot mutant             caught      ends disagree on a rate
relay_on_accept mutant             caught      relay sends slower than incoming
relay_order mutant                 caught      relay sends slower than incoming
late_drop mutant                   caught      relay sends slower than incoming
no_timeout mutant                  caught      armed relay held past its time-out
=================================  ==========  ==================================

The two protocol mutants run on the protocol configuration and the four
relay mutants on the relay configuration. The whole target, with the
compiles, took 4 min 42 s.

What the model found, and what we decided:

* When the relay commits at the incoming swap, its outgoing swap can no
  longer be earlier, so an increase leaves the outgoing line slow. The relay
  therefore commits on acceptance.
* Without the order check, an arm on the translated swap, or one the links
  have slipped against, commits an increase after the incoming swap. The
  relay therefore compares the two distances at the match.
* With the relay's margins counted from the next block it prepares, a slip
  after the match moved the outgoing swap of an increase behind the
  incoming one. The RTL limits an armed swap to 64 multiframes ahead, which
  holds drift after the match below a sixth of a block, so the model lets a
  link slip only while the relay is armed.
* When a late increase is dropped, as in the first design, the outgoing line
  stays slow until the host acts. The relay therefore swaps at once.
* A change sent at once has no lead, so if its first copy is lost, the far
  end applies it one block late. We accept that for a late match and count
  it in ``RELAY_LATE``.
* Without a time-out an arm whose incoming change never comes holds the
  port's one change for good.
* Two changes on one port during an outage replace the first message before
  the receiver returns. Only the snapshot brings that first tag back, so it
  cannot be left out even with a repeated message.
* Without the repeated message and the snapshot, a clock pull across the
  swap leaves the ends on different rates for good.
* The source must leave one block beyond the lead for the relay's own delay.
  With exactly the lead, the relay commit comes one block late when R has
  already prepared the block.
* With 8 positions the rule that a new change number applies the pending
  change first met a pending swap that looked ahead after an outage. The
  model then had outage plus lead near half the position space. On the line
  that space is 2^15 multiframes against a 10 ms outage, and the long-outage
  case is covered above.
* The pending change, the last accepted number and the table are kept
  together through a receive reset. Keeping the number without the pending
  change would make the receiver drop the repeated message.

The model leaves out drift as a rate (a link slips one whole block, once,
and only while a relay is armed), the 64-multiframe reach and the
accumulator of a swap at once, relay arms together with two faults, the
3-block lock acquisition (a returning clock relocks at once, which only
shortens the outage), one snapshot entry per block instead of two, direct
writes to the transmit table, outages longer than half the position space,
and the scheduler and policer. Its block steps are coarser than the cycle
timing from which the margins are derived above, so it checks the form of
the rule and not those figures. A run with three host changes did not
finish in five minutes (over 200 million states) and was cut to two.

Each counterexample is a directed case of the unit testbench
(``tb/unit/line``): a pulled clock across a swap (pull), two changes during
an outage (outage), an increase that must swap on the outgoing line no
later than on the incoming one (relay), an arm the links have slipped
against (drift for an increase, decrease for a decrease), a late match
(late) and an arm that never matches (timeout).

Unit testbench
~~~~~~~~~~~~~~

The testbench (``tb/unit/line``, ``make -C tb/unit/line all``) chains three
``psx_line`` instances A, R and B. A east feeds R west and R east feeds B
west, the reverse directions close each pair, and the two free ports loop
back to themselves. A link model takes words at the line rate (five cycles
in eight), delays them by 7 cycles and marks every 625th word as a block
start, as the shell's FAW search would. Each queue manager model answers a
request 6 to 30 cycles later, makes every fifth decision idle and numbers its
data containers. Every received container is compared with the far end's
sequence of data containers, in order and bit for bit. After reset or a
flush the comparison may skip ahead once to resynchronize.

Every test runs from reset, provisions 16 services in the transmit tables
of A east and R east, and requires block lock on every port after 8 blocks.
Every test ends with the traffic checks (more than 100 containers received,
none out of order or damaged, requests at least 19 cycles apart with slot
numbers counting up, no swap requested while a framer is still forming its
accumulator, and no transmit underrun). Two relay tests stall one link for
6,000 cycles by holding its ready low, which moves the block numbers of the
two links apart as drift would.

==========  ===========================================================  ======
Test        What it checks                                               Checks
==========  ===========================================================  ======
traffic     received position, idle drops counted, no BIP or OH CRC      17
            errors, receive table filled by the snapshot
bridge      the traffic test behind a 64-word bridge that drains at the  17
            line rate, so ready stays high while it fills
frame       two transmitted blocks rebuilt bit by bit: FAW per lane, a   24
            bit-serial PRBS15, block and multiframe numbers, OH,
            message and snapshot CRCs, snapshot rotation, BIP-8 over
            the line bits of the previous block, zero reserved bits,
            all 48 slots against the containers answered for them
bip         three bits flipped in reserved overhead give exactly three   14
            BIP-8 errors and keep lock
drops       a container with a bad hcs is dropped and counted            13
lock        three broken FAWs keep lock, four lose it with one flush,    16
            lock returns
change      swap at slot 0 of the swap block with service, rate and      25
            accumulator, policer swap with its tick, receiver applies
            at the same block, a busy commit, short lead, repeated
            number and out-of-range rate are refused with their reason
            bits
pull        receive reset across the swap, table kept while down, both   16
            ends agree 8 blocks after the clock returns
outage      two changes while the receiver is away, the last comes from  14
            the repeated message and the replaced one from the snapshot
relay       increase armed three blocks nearer commits on acceptance,    22
            swaps at the armed block, no later than the incoming change
            is applied, B agrees at R's swap block, nothing is late
drift       R east falls six blocks behind after an increase is armed:   19
            the relay swaps at once, ahead of the incoming swap, with
            the accumulator of its new block, B agrees, counted late
swapmatch   a change whose swap point differs from ``RELAY_SWAP`` is     15
            counted unmatched, the relay stays armed and sends nothing
decrease    A east falls six blocks behind after a decrease is armed:    16
            no outgoing swap, the relay is dropped and counted
timeout     an arm with a 20-block time-out stays armed at 17 blocks,    16
            is free and counted at 23, and the next commit is taken
late        the match comes after the armed swap has passed: the relay   19
            swaps at once with the accumulator of its new block, B
            agrees, counted late
unmatched   a change with another rate is counted, the relay stays       16
            armed and sends nothing, disarm
reset       every tag of every active table written, then ``rst_n``      37
            with no write after it: 128 blocks of snapshots carry rate
            0 and phase 0 for all 256 tags, every receive table reads 0
reach       relays with ``D_out`` 1,520 (multiframe difference 64 and    34
            63) are kept and swap at the armed block, ``D_out`` 1,536
            swaps at once and is counted late
order       an increase that misses the order rule with ``D_in`` 1 to    40
            4 in one multiframe: ``RELAY_LATE`` bit 17 only below 3
==========  ===========================================================  ======

Each check was seen to fail once. ``make plants`` runs a test with one planted
fault and requires it to fail: payload bits flipped on the line (data), a
128-word bridge (bridge), a
wrong PRBS seed in the reference (frame), no flipped bits (bip), no bad hcs
(drops), only three broken FAWs (lock), the swap block expected one later
(change), the pending change forced away during the receive reset (pull),
the snapshot wait cut to 20 blocks (outage), a relay match with another rate
(relay), the swap expected at the armed block (drift), a matching swap
point (swapmatch), an outgoing swap expected (decrease), the port read 18
blocks after the arm (timeout), the relay expected still armed (late), a
matching rate in the unmatched test, a tag written after the reset (reset),
the first relay armed at 1,536 blocks (reach) and bit 17 expected clear for
``D_in`` 2 (order).

The tests drift, swapmatch, decrease, timeout and late fail on the RTL
before the relay rules above (3, 3, 3, 3 and 4 failed checks), with the
one testbench line that reads the new accumulator state taken out.

The testbench covers a subsystem reset only in the reset test, with the
snapshot and the tables checked after it. It does not cover drifting clocks
between the ends (the stalls above move block numbers, not clock rates),
irregular ``line_tx_ready`` patterns other than those above, a line outage
longer than 30 blocks, ``D_out`` from 1,521 to 1,535 blocks, or a relayed
decrease whose incoming swap has passed. The last is covered in the model
tests only.

Size and timing
~~~~~~~~~~~~~~~

We size the unit with ``synth_ecp5 -nowidelut`` and time it alone with
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67``
(default seed). LUT sites count LUT4 + 2 × CCU2C + 6 × DPR16X4, because a
carry cell takes two LUT sites and a 16 × 4 LUT RAM takes four LUTs and two
RAMW sites.

=====================  ======  =====  =======  =========  =====  ====  =========
Design                 LUT4    CCU2C  DPR16X4  LUT sites  FF     BRAM  fmax
=====================  ======  =====  =======  =========  =====  ====  =========
framer, first version  2,894   107    128      3,876      1,033  1     —
framer                 1,895   89     72       2,505      908    3     —
deframer, first        2,110   65     64       2,624      1,132  1     —
deframer               1,488   51     64       1,974      984    1     —
``psx_line``, first    10,365  648    384      13,965     5,036  4     88.0 MHz
``psx_line``           7,538   369    280      9,956      4,268  8     89.3 MHz
framer, relay rules    2,142   146    72       2,866      1,041  3     —
deframer, relay rules  1,498   51     64       1,984      1,005  1     —
deframer, before cut   1,528   50     64       2,012      1,017  1     —
deframer, cut          1,447   48     48       1,831      985    3     —
``psx_line``, relay    8,282   494    280      10,950     4,654  8     91.6 MHz
``psx_line``, before   8,318   464    280      10,926     4,668  8     80.4 MHz
``psx_line``, trimmed  8,064   388    264      10,424     4,346  10    75.8 MHz
=====================  ======  =====  =======  =========  =====  ====  =========

The first version shifted 320-bit queues by five unit offsets in both
directions, kept eight containers in a 32-row LUT RAM and counted with twelve
adders per port. We replaced it with the following, a saving of 29%:

* banked unit buffers, with a 4-way pick and a five-unit rotation on the
  80-bit side only, in place of both gearboxes;
* four transmit containers and a 52-word block RAM word buffer in place of
  eight containers, which removes half of the transmit LUT RAM and its row
  select;
* the scrambler and descrambler keystream from a 120-bit window, at one XOR
  of two bits per keystream bit;
* idle substitution on the five units of a word in place of 256 bits;
* one shared adder for the twelve counters of a port, in a 16 × 16 LUT RAM;
* one lead check in the framer and one swap comparison in the deframer, each
  shared between the two cases that use it.

Per port that is still about 5,000 LUT sites against the plan's 2,500 for a
line port with its shell gearing and deskew, so the unit does not meet the
plan's budget. What is left was measured by removing one part at a time:
the word rotation is about 280 LUT4 in each direction, the bit-serial CRC
selection about 150 in the framer and 195 in the deframer, the framer's
change and relay logic about 260, the header check about 100 and the receive
table writes about 115. The LUT RAM (1,584 sites) is at its floor, because
sixteen banks of 16-bit units need 64 LUT RAMs per buffer at any depth up to
16 rows. A shared word select for the CRC sweep, tried in both directions,
saved nothing and was dropped.

The relay rules add 994 LUT sites (10%) and 386 flip-flops to the unit.
Each framer takes 361 LUT sites of them: the match on the swap point, the
two distances in three register stages, the accumulator of a swap at once
(an 11-bit adder with its modulo step) and the 12-bit time-out. Each port
adds the ``RELAY_SWAP`` and ``RELAY_WAIT`` registers and the reason bits.
The first version decided a match in the cycle of the offer, with the other
port's position and swap feeding two subtractions in series, and reached
only 58.9 MHz. Registering the distances moved the worst path back into
the deframer's slot buffer and cost 91 LUT sites per framer. Before that,
signs and equalities in place of constant comparisons, a 12-bit time-out
and one shared select of the swap block had saved 83 per framer.

The complete design filled 85% of the LUT sites and did not route, so we cut
the deframer from 2,012 to 1,831 LUT sites per port with the same behaviour
at its ports (row "deframer, cut"; "before cut" is the deframer measured
again just before, with ``-cmp2softlogic``). One CRC register served the
three checks in turn, and banks 4 to 7 of the slot buffer, which never wrap,
shared two block RAMs per port. The cut was taken back, because the complete
design routed only once its block RAM use came down from 207 to 195
(``runs/08-full-pnr``), and the deframer is again the one of "before cut".

Each port holds five block RAMs: its two rate tables (one each) and its word
buffer (three, because an 80-bit word is wider than two 36-bit block RAM
ports). Before the relay rules
the worst path (11.2 ns) ran from the framer's unit pointer through the
word gather and the scrambler into the keystream window. With them it runs
from the deframer's write unit into a bank of its slot buffer (10.9 ns).

The last two rows of the table come from a later pass that took LUT sites
out of the framer and the port's registers without changing the cycle
behaviour at any port. They were measured with ``--placer static --router
router2``, so their fmax is not comparable with the rows above. On its own,
``psx_line_port`` went from 5,684 to 5,281 packed LUT sites (TRELLIS_COMB,
7.1%) and from 75.4 and 78.2 MHz to 78.3 and 81.1 MHz on seeds 1 and 2.
With seed 2, ``psx_line`` reaches 77.1 MHz before and 78.5 MHz after, so
the lower fmax of the default seed lies within the spread of seeds. The
pass made these changes:

* the word buffer keeps all 80 bits in block RAM, which removes the 64 × 8
  LUT RAM of the low byte (eight DPR16X4) at the cost of a third block RAM;
* the word buffer's block RAM drops its read-during-write logic, because a
  row is written only while fewer than 52 words wait and read only while
  one waits, so a read never meets the write of its own row;
* the CRC sweep selects from the fields in sweep order, which saves the
  index subtraction, and bits that no CRC covers (the message CRC among
  them) are left out of the select;
* the lead check subtracts the blocks once and compares the difference
  with two constants;
* a table gives the residue mod 5 of the first bank;
* the pending counts of single events step without a carry chain, and only
  the BIP count keeps its adder;
* the register decode compares the low six address bits and tests the
  upper six once;
* the framer's last change number and its flag, always equal to the
  message's, and the port's table-busy flags, always equal to the table
  requests, were removed.

Two changes that should have saved LUTs came out larger after mapping and
were dropped: the held, complete and word counts narrowed to their bounds
(51 more LUT4) and the accumulator's modulo step as a 4-bit subtraction of
9 × 128 (28 more LUT sites).

Registers
~~~~~~~~~

Counters are 16 bits, saturate, and clear on any write. The twelve counters
of a port share one adder, which visits one counter per cycle and adds the
events gathered since its last visit. A count therefore appears up to 12
cycles after its event, and one round later for each host access to a
counter register in between. A refused commit is counted before the write
to ``CHG_COMMIT`` is acknowledged.

=======  ================  ===  ================================================
Address  Name              Acc  Contents
=======  ================  ===  ================================================
0x000    STATUS            r    0 block lock, 1 far-end RDI, 2 receive reset,
                                5:4 change state (0 idle, 1 armed, 2 pending),
                                8 receive change pending, 9 position known
0x002    CHG_ID            rw   7:0 change number, 15:8 tag
0x003    CHG_RATE          rw   10:0 new rate, 26:16 new phase
0x004    CHG_SWAP          rw   15:0 swap multiframe, 20:16 swap block
0x005    CHG_ACC           rw   10:0 accumulator at the swap slot
0x006    CHG_COMMIT        w    0 commit, 1 arm as relay, 2 disarm
0x007    RELAY_MATCH       rw   7:0 incoming change number, 15:8 incoming tag,
                                26:16 incoming rate, 31 decrease
0x008    CHG_REFUSED       r    15:0 count, 16 busy, 17 lead, 18 number,
                                19 range (sticky, cleared with the count)
0x009    RELAY_UNMATCHED   r    count
0x00A    RELAY_LATE        r    15:0 count, 16 swapped at once, 17 order
                                missed, 18 dropped, 19 timed out (sticky,
                                cleared with the count)
0x00B    BIP_ERRORS        r    errored BIP-8 bits
0x00C    OH_CRC_ERRORS     r    count
0x00D    MSG_CRC_ERRORS    r    count
0x00E    SNAP_CRC_ERRORS   r    count
0x00F    LOCK_LOSSES       r    count
0x010    HDR_DROPS         r    bad hcs or reserved type
0x011    IDLE_DROPS        r    idle containers
0x012    TX_UNDERRUN       r    count
0x013    RX_POSITION       r    15:0 multiframe, 20:16 block
0x014    RX_LAST_CHANGE    r    7:0 last accepted number, 15:8 pending tag
0x015    TX_POSITION       r    15:0 multiframe, 20:16 block being prepared
0x016    RELAY_SWAP        rw   15:0 incoming swap multiframe, 20:16 block
0x017    RELAY_WAIT        rw   11:0 arm time-out in blocks (reset 4,095)
0x020    TX_TABLE_ADDR     rw   7:0 tag
0x021    TX_TABLE_DATA     rw   10:0 rate, 26:16 phase of the active table
0x022    RX_TABLE_ADDR     rw   7:0 tag
0x023    RX_TABLE_DATA     r    10:0 rate, 26:16 phase of the receive table
=======  ================  ===  ================================================

Other addresses read as zero. Most accesses are acknowledged in the cycle
after ``cfg_req``. A write to ``CHG_COMMIT`` is acknowledged only once the
commit has been taken or refused and counted, so a read of ``STATUS`` or
``CHG_REFUSED`` after the acknowledge shows its outcome. Accesses to the two
table data registers are acknowledged when the table has answered, which
takes at most four cycles plus the preparation's use of the transmit table
(at most three cycles).
