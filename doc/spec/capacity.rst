Capacity envelope
-----------------

Each queue SRAM holds 512 containers and serves both line ports. The
requirements also ask for 256 services per line port. Both figures are
external, so both are kept. The tables, tags and schedulers cover 256
services per port, and the host library refuses any provisioning that the
512 containers cannot carry. This section derives that rule.

Per-service limit
~~~~~~~~~~~~~~~~~

A frame of ``L`` bytes fills ``c = ceil(L/120)`` containers, so a 1522-byte
frame fills 13. Every service gets a limit of at least two of its largest
frames in each SRAM it uses (26 containers for 1522 bytes). One frame is not
enough for a back-to-back stream at the service's rate:

- In SRAM 0 a 1518-byte frame from a gigabit client arrives every 30 slots
  (1538 bytes with preamble and gap, 12.3 µs, at 409.6 ns per slot). A
  service at the client rate (508 units) sends one container per 2.27 slots,
  so the last container of a frame leaves up to 29.5 + 4 = 33.5 slots after
  the frame arrived. The next frame is admitted while 13 containers are still
  counted, and a limit of 13 refuses it.
- In SRAM 1 the next frame's first container arrives 2.27 slots (0.93 µs)
  after the previous frame's last one, while reading a frame of 13 containers
  out takes at least 13 x 4 beats x 20 ns = 1.04 µs. The first-container
  reservation of 13 finds the previous frame still counted and is refused.

With two frames the next frame always fits, because the earlier of the two
has left before a third arrives.

Line-to-line reserve
~~~~~~~~~~~~~~~~~~~~

A line-to-line container cannot be held off, so the segmenters must never
take the entries it needs. Segmenter frames are admitted only while
``pool + k + L2L_RESERVE <= POOL0_SIZE``, and line-to-line containers only
need ``pool + 1 <= POOL0_SIZE``. The segmenters therefore hold at most
``POOL0_SIZE - L2L_RESERVE`` entries. A line-to-line queue below its limit
holds fewer than ``limit`` entries, so when

``L2L_RESERVE >= sum of limit0 over all line-to-line services``

the pool is below ``POOL0_SIZE`` whenever a line-to-line container asks, and
such a container is refused only by its own queue limit. The reserve is thus
the sum of the line-to-line limits, 26 per line-to-line service with 1522-byte
frames. The register resets to 64, which covers two such services.

Refusal rule
~~~~~~~~~~~~

For each service ``s`` with largest frame ``L(s)`` the host library sets
``c(s) = ceil(L(s)/120)`` and refuses the provisioning unless all of the
following hold:

- ``limit0(s) >= 2*c(s)`` for every service sent on a line (client-fed or
  line-to-line), and ``limit1(s) >= 2*c(s)`` with ``largest(s) = c(s)`` for
  every service delivered to a client,
- ``L2L_RESERVE = sum of limit0(s)`` over line-to-line services,
- ``sum of limit0(s)`` over client-fed services ``+ L2L_RESERVE <= POOL0_SIZE``,
- ``sum of limit1(s)`` over client-bound services ``<= POOL1_SIZE``.

Both pool sizes are 512. Both ports' services count against the same sums.

Resulting service counts
~~~~~~~~~~~~~~~~~~~~~~~~

===================  ==========  ===============  ======================
Largest frame        c(s)        Services per     Services per port,
                                 SRAM             both ports alike
===================  ==========  ===============  ======================
1518 or 1522 bytes   13          19               9
600 bytes            5           51               25
240 bytes            2           128              64
120 bytes or less    1           256              128
===================  ==========  ===============  ======================

Every line-bound service puts its ``limit0`` into the SRAM 0 sum exactly
once, a client-fed one directly and a line-to-line one through
``L2L_RESERVE``, so the count per SRAM is ``floor(512 / (2*c))`` whatever the
mix, and no reserve is counted on top. A port without line-to-line services
writes ``L2L_RESERVE = 0``. With 1518-byte frames 19 services need
19 x 26 = 494 containers and a 20th would need 520. Both ports alike get 9
each (468 containers), and the 44 entries left hold a 19th service on one
port. A line-to-line service takes one of these places. Only short frames
approach 256 per port, and only when one port carries all of them. With
120-byte frames a single port can have 256 services, or both ports 128
each.

Conflict
~~~~~~~~

256 services on each of the two ports with 1522-byte frames need
``2 x 256 x 26 = 13,312`` containers in each SRAM, 26 times the 512 that the
requirements give and more than the device's whole block RAM (3,744
containers). We keep both figures as specified and meet them only inside the
envelope above. The acceptance runs state their service counts, and a
provisioning request one service past the envelope is refused.
