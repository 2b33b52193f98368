Resets
------

Every clock domain has its own reset, asserted asynchronously and released
by a three-flop synchronizer on the domain clock (``rst_sync``). The sources
are the board reset, the lock of the PLL that drives the domain, the start-up
order of the line edge clocks, the clock-loss detectors of the RGMII receive,
line receive and USB clocks, and the soft reset bits of the shell registers.

Every ``rst_sync`` carries a keep attribute. Without it synthesis merges
synchronizers that share a clock and a source, so one flop reset the gtx
side of all eight transmit FIFOs and its reset net crossed the top of the
device (93 MHz on gtx in the full device). The synthesized netlist holds one
chain per instance. ``make merges`` in ``tb/unit/shellline`` synthesizes the
shell and fails if any flop holds registers of two units (two client ports,
say), and its script ``check_merge.py`` also reads the netlist of the whole
design. Before the attribute it found 12 such flops in the shell and 16 in
the whole design, all in the reset and active-flag synchronizers of the
client ports. Now it finds none in either.

A speed bridge is reset on both sides whenever either side's domain is in
reset. Each side stays not ready until it has seen the other side leave
reset, so no bridge takes or offers a word in the first cycle after its reset
ends, and no stale word is read again after a one-sided reset.

Domains and sources
~~~~~~~~~~~~~~~~~~~

=====================  ============  ==================================================
Domain                 Clock         Reset sources
=====================  ============  ==================================================
shell control          core          board reset, west PLL lock
core and subsystem     core          shell control, soft bit 0, SOFT_PULSE
gtx                    gtx           board reset, west PLL lock, soft bit 1
trace store, gtx side  gtx           shell control only, so that a client port reset
                                     keeps the capture and the memory refresh
RGMII receive ``c``    RXC ``c``     shell control, RXC ``c`` lost, soft bit ``2 + c``
USB                    USB           shell control, USB clock lost
line TX SCLK ``p``     TX SCLK       shell control, PLL lock of port ``p`` and edge
                                     clock restarted, soft bit ``10 + p``
line RX SCLK ``p``     RX SCLK       shell control, received clock lost or its edge
                                     clock not yet restarted, soft bit ``12 + p``
=====================  ============  ==================================================

The shell control domain holds the clock-loss detectors, the edge-clock
start-up, the host bridge and the shell registers. The PHY reset pin follows
it too, so no soft reset stops the RGMII receive clocks. The soft reset bits
are the low 14 bits of the soft reset register of the shell registers (block
0xF). The shell registers are on the shell control reset, so a soft reset bit
holds its domain until the host clears it. SOFT_PULSE holds the subsystem for
a set number of cycles and releases it by itself. The clock-loss thresholds are 128
core cycles for a line clock, 1,024 for an RGMII clock (so that 10 Mb/s links
at 2.5 MHz are not taken for lost) and 64 for the USB clock, and a clock
counts as back after 1,024 probe edges.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The table says what a reset of the row's domain alone does to every other
domain. A domain that is not named keeps running untouched.

=====================  ===========================================================
Domain reset alone     Effect on the other domains
=====================  ===========================================================
core and subsystem     Every bridge is cleared on both sides. The MAC receive
                       sides drop arriving frames until their bridges are ready
                       again. The gtx side sends idle. The line transmit
                       gearboxes send zeros, flagged as underrun, until the
                       framer restarts, so the far ends lose block lock. The
                       line receive lanes stay trained and aligned. The host
                       bridge holds a subsystem access until the release, for
                       at most 128 cycles.
gtx                    The MAC transmit bridges are cleared on both sides, so
                       ``cli_tx_ready`` is low until both sides are ready. The
                       trace store keeps capturing and refreshing the SDRAM.
                       The core keeps running.
RGMII receive ``c``    Client ``c``'s receive bridge is cleared on both sides and
                       ``cli_rst_n[c]`` is low, so the subsystem releases the
                       client's unused reservation. Other clients are untouched.
USB                    The USB side of the host bridge restarts and the
                       register crossing restarts on both sides, so no access
                       reaches the subsystem. The shell registers keep their
                       values.
line TX SCLK ``p``     Port ``p``'s transmit bridge is cleared on both sides and
                       ``line_tx_ready[p]`` is low until both sides are ready.
                       The far end loses block lock and retrains. The receive
                       side and the other port are untouched.
line RX SCLK ``p``     Port ``p``'s receive bridge is cleared, ``line_rx_rst_n[p]``
                       and ``line_rx_lock[p]`` are low and no word is offered.
                       The deframer holds and purges the port's partial frames.
                       After the reset the lanes retrain. The transmit side, the
                       other port and the core are untouched.
shell control          Every domain of the shell except the line clock domains'
                       probe counters is reset, as at power-up.
=====================  ===========================================================

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ==================================================
Port                   First cycle after its domain's reset ends
=====================  ==================================================
line_tx_ready[p]       low, the write side waits two cycles for the read
                       side's release before it accepts a word
line_rx_valid[p]       low, the bridge has no word until a block start is
                       found and at least one word has crossed
line_rx_lock[p]        low until the lanes are trained and deskewed
cli_rst_n[c]           released by the MAC bridge once both sides are ready
reg_req                low, an access held across the reset is asserted
                       in the next cycle
=====================  ==================================================

The line port unit test releases each line reset in mid-traffic (a pulled
clock for the receive side, a soft reset for the transmit side) and checks
that neither bridge takes or offers a word in the first cycle after each
release.

A register command that waits across a subsystem reset must reach
``reg_req`` in the first cycle that the port may use, the second cycle with
``rst_n`` high. The host starts the reset with a SOFT_PULSE write of N cycles
and sends the command while the pulse runs. The crossing holds it and issues
it as soon as it sees ``sub_ready``. Counted in core cycles from the edge
that loads the pulse:

=========  ==========================================================
Edge       Event
=========  ==========================================================
0          SOFT_PULSE loaded, ``rst_n`` of the subsystem falls at once
N          pulse ends, the three-flop ``rst_sync`` starts to release
N + 3      ``rst_n`` rises
N + 4      first edge with ``rst_n`` high, the crossing leaves its hold
N + 5      ``reg_req`` seen by the subsystem, one cycle after the release
=========  ==========================================================

The hold lasts at most 128 cycles, so the command must reach the crossing
with no more than 125 pulse cycles left. An earlier command is refused with a
bus error. The host reads SOFT_PULSE for the cycles left and times the
command from it, allowing for the answer and the request bytes, which took
about 23 core cycles together in the top-level run.

The top-level ``soft_core`` case uses a 500-cycle pulse in mid-traffic. A
subsystem read sent at once is refused after the bound. SOFT_PULSE then
reads 288, and the host sends the next read 96 cycles before the count
would reach zero. That read enters the hold at edge 427 and waits 77 cycles,
and ``reg_req`` follows at edge 505, cycle 1 after the release. The monitor
bound to ``psx_subsys`` fails the case if the first access comes later. With
the ``late_read`` plant the host sends the read 96 cycles after the pulse
ends, the access comes in cycle 116 and the check fails.

A shell control reset also resets the host bridge, which cuts every command
in flight, and the crossing then starts no access for 128 cycles so that a
late ``reg_ack`` cannot answer a new access. The first subsystem access after
that reset therefore comes at least 128 cycles after the release, not in
cycle 1, and no top-level case sends one across it.
