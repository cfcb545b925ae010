Clocks, resets and crossings
============================

The block runs on four mutually asynchronous clocks: ``core_clk`` (8.51 ns),
``rx_clk`` and ``tx_clk`` (16.276 ns) and ``cfg_clk`` (40 ns). Each has its own
active-low reset pin. Everything that joins two domains sits in ``fbc_clkrst``,
the two stream crossings (``fbc_cdc_fifo``) and the request crossing of the
packet port (``fbc_cfg_cdc``). This page explains how these work and what a
reset or a clock stop of one domain does to the others.

Clocks and test muxes
---------------------

The rx, tx and cfg clocks each pass a test mux (``fbc_clock_mux``) at the root
of their domain. With ``test_mode`` = 1 the mux selects ``core_clk``, so the
whole block shifts on the core clock pin. The core clock passes one root gate
(``fbc_clock_gate``) and leaves ``fbc_clkrst`` as ``core_clk_g``, which clocks
every core flop except the always-on part. The gate is closed only by the
supervisor stop. Its test enable is ``test_mode`` or ``scan_en``, so it is
always open in shift.

The always-on part of ``fbc_clkrst`` runs on ``core_clk`` ahead of the gate. It
holds the core reset synchronizer, the regional release stages, the two clock
activity monitors, the domain holds and the stop handshake.

Resets and regional release
---------------------------

Every reset asserts asynchronously and releases through a two-flop
synchronizer (``fbc_reset_sync``) in its own domain. The core reset
synchronizer sits at the southwest corner with the clock root. Its output
clears one release flop per floorplan region, and each release flop drives
only the reset pins of its region.

.. list-table::
   :header-rows: 1

   * - Region
     - Output
     - Contents
   * - 0, west
     - ``core_rst_region_n[0]``
     - rx crossing core half, scheduler, spatial engine, registers
   * - 1, centre
     - ``core_rst_region_n[1]``
     - multiplier lanes, canceller
   * - 2, north
     - ``core_rst_region_n[2]``
     - Jacobi engine, tracker
   * - 3, east
     - ``core_rst_region_n[3]``
     - tx crossing core half, gain, request crossing core half

All four regions are cleared at once when ``core_rst_n`` falls and are released
together on the third ``core_clk`` edge after it rises (two synchronizer flops
and the release flop). Recovery is therefore timed from a flop inside each
region rather than across the die. In test mode a mux after each release flop
passes the pin straight to the region, because the release flop is itself a
scan flop and a 0 shifted through it would otherwise clear its region.

The rx and tx domain resets are ``rx_rst_sync_n`` and ``tx_rst_sync_n``. Each is
the synchronized release of the pin AND NOT the domain hold, so a hold asserts
the domain reset asynchronously, even with the domain clock stopped, and
releases it on the domain clock. In test mode the hold is ignored and the
synchronizer passes the pin.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - All core logic restarts and initializes its memories (512 cycles). Both
       clock monitors restart in the stopped state, so rx and tx are held in
       reset until each has shown 16 clock edges, about 40 core cycles after
       the release. Both crossings flush. The rx port then resynchronizes at
       the next ``rxs_sof`` and the tx port starts at the next frame start.
       Packet requests are answered 0x02 until initialization is done. The
       stop handshake keeps its state, so a core reset during a stop leaves the
       gate closed and the acknowledge high.
   * - ``rx_rst_n``
     - The rx port and the write half of the rx crossing restart.
       ``rxs_ready`` is low from the reset until three cycles after it ends.
       The core half sees its peer down, flushes, and raises ``rxf_peer_down``,
       on which the scheduler closes out its partial frame. The rx port
       accepts and discards vectors until the next ``rxs_sof``.
   * - ``tx_rst_n``
     - The tx port and the read half of the tx crossing restart, and
       ``txs_valid`` is low. The core half flushes and raises
       ``txf_peer_down`` ("tx down"), so history records zeros and LMS and
       tracker pause. Vectors offered meanwhile are dropped and counted in
       TX_DROPS. After the reset the tx port drops vectors until the next
       frame start.
   * - ``cfg_rst_n``
     - The packet port and the cfg half of the request crossing restart.
       ``pkt_in_ready`` and ``pkt_out_valid`` are low. A request in progress is
       abandoned, its core access (if started) completes, and its answer is
       discarded. The stop handshake is reset too, which reopens the core gate
       and releases the holds if a stop was in force.

The rx and tx toggles of the clock monitors are reset by their own pins as
well, so a long rx or tx pin reset also looks like a stopped clock and adds
the hold. This changes nothing at the ports.

Clock-stop detection
--------------------

Each of rx and tx has an activity toggle, a flop in the domain that inverts on
every edge. It is reset only by the domain's own pin through its own reset
synchronizer, never by the hold, so it keeps toggling while the domain is held.
The monitor (``fbc_clock_monitor``) synchronizes the toggle with two flops on
``core_clk``, compares it with a third flop, and counts core cycles since the
last change. Sixteen cycles without a change declare the clock stopped. While
stopped, it counts changes, and sixteen changes without such a gap declare it
running again.

The latency from the last rx edge to the domain reset is at most:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Toggle sampled, two synchronizer flops and the edge flop
     - 3
   * - Cycles without an edge
     - 16
   * - Monitor state flop
     - 1
   * - Hold flop, then asynchronous assertion of the domain reset
     - 1
   * - Total
     - 21

The limit is 64. The unit testbench stops each clock at random phases and
measured a worst case of 21 cycles. A running clock at 61.44 MHz changes the
toggle every 1.9 core cycles, so it can never be mistaken for a stopped one.
A clock slower than about 7 MHz would be. After a restart the domain is
released about 40 core cycles later (16 toggle changes, the hold flop and two
domain cycles).

Stream crossings
----------------

Both stream crossings are eight-entry asynchronous FIFOs with 4-bit Gray
pointers. The entries live in the write half, each on its own gated clock
that opens only for the push into that entry, because the kit has no flop
with an enable and a multiplexer per bit would double the storage. The gates'
test enable is ``scan_en``, so every entry shifts in scan. The pointer
synchronizers have three flops and the up-flag synchronizers two.

Each half has an up flag beside its pointer and runs only while its own flag
and the peer's synchronized flag are both up. A reset of a half clears its
flag and its pointer together. The other half sees the flag drop one cycle
before it could see the pointer jump, and its empty or full test is gated by
the synchronized flag in the same cycle, so a jumped pointer is never used.
In the first cycle in which it sees the peer down it stops, drops its own
flag and clears its own pointer. A half that is down raises its flag again
only after its pointer has been cleared for 32 of its own cycles. It then runs
as soon as it sees the peer's flag up. ``wr_peer_down`` and ``rd_peer_down``
are 1 whenever the half is not running, that is while the peer is down or the
flush is still in progress.

The 32-cycle wait must cover the peer's reaction and the crossing of the
cleared pointer. With T the half's own period and P the peer's, the peer
notices a dropped flag within 3P, and its cleared pointer and dropped flag
cross back within 3T. The wait of 32T covers 3T + 3P with a margin of two
cycles for any ratio P/T up to 9. The ratios in this block are 1.9 and 0.52.
The same wait is longer than the 21-cycle clock-stop detection, so a core half
restarting beside a stream clock that has just stopped always meets either a
peer that saw the flag drop or one that is held in reset.

A reset of the write half clears the entries asynchronously, and the read
half may be taking one of them just then. The read half therefore moves an
entry into an output register and offers it (``rd_valid``) only two cycles
later, and only while the writer's flag is still seen up. An entry taken
before the writer's reset is dropped, because the flag drop reaches the read
half within those two cycles. The read side delivers at most one entry every
three cycles, which is well above the one vector per 36 core cycles that the
stream needs.

What a half does when its domain is in reset is simple: ``wr_ready`` and
``rd_valid`` are 0. Vectors in a crossing when either half resets are lost,
and all others are delivered once, in order and intact. The unit testbench
checks exactly this under random clock ratios (up to 4), random loads, resets
of either half, overlapping resets and clock stops.

The crossing assumes that a half whose clock stops for longer than its peer's
32-cycle flag drop is reset before its clock runs again. The clock monitors
guarantee this for rx and tx, and the supervisor stop holds rx and tx in reset
for the whole time the core clock is stopped.

Request crossing
----------------

``fbc_cfg_cdc`` carries one register or memory request at a time. The cfg half
holds the request fields and inverts a request toggle. The core half sees the
toggle through three flops, copies the fields, waits two cycles, and if the
cfg flag is still up it performs the access on the register bus. It then
stores the answer and inverts its answer toggle, which the cfg half sees
through three flops. The cfg half copies the answer, waits two cycles and
returns it if the core flag is still up. The two waits play the same part as
the output register of the stream crossings, since the held fields of either
half are cleared by that half's reset at any time.

Each half has an up flag with the same flush as the stream crossings. The core
half raises its flag only while ``core_ready`` (all initialization done) is 1
and it has no access in flight. The cfg half answers status 0x02 itself,
without touching the core, when a request arrives while the core flag is not
seen up, and when the core flag drops while a request waits. A core access
that has started always runs to its acknowledge. If the cfg half went down in
the meantime its answer is dropped.

Supervisor stop
---------------

The stop is a four-phase handshake on ``sup_stop_req`` and ``sup_stop_ack``,
shaped after the halt-and-release protocol in "Design of Self-Timed
Reconfigurable Controllers for Parallel Synchronization via Wagging",
Section III-D. There a request reserves a mutual exclusion element, the
circulating token is halted when it reaches that point, the change is made,
and an acknowledge releases it. Here the frame boundary plays the part of the
halting point, since it is the one place where the stream may stop without
splitting a frame.

The request is synchronized into the always-on part, and the sequence is:

#. ``park_req`` rises. The rx port stops accepting at once if it is between
   frames, resynchronizing or just out of reset, and otherwise after the next
   vector with subband 63. It then raises ``rx_parked``.
#. The scheduler parks once it sees ``rx_parked_core``, its input crossing has
   been empty for four cycles since and its pipeline is empty, or at once if
   the rx domain is held. It raises ``sched_parked``.
#. The always-on part waits 32 cycles and then until the tx port reports idle
   (crossing read side and output register empty, synchronized) or tx is
   down. The 32 cycles let the last vector written by the scheduler reach the
   tx port before its idle flag is believed. That takes at most three tx
   cycles of pointer synchronizer, one of meta-stability, one to load the
   output register, two of the read-side wait and two to update and send the
   idle flag, 9 tx cycles or 17.2 core cycles, plus three core cycles of
   synchronizer. This holds for any ``tx_clk`` faster than about 37 MHz.
#. Both rx and tx holds are asserted.
#. When both core halves report their peers down, the root gate closes.
#. The acknowledge rises and is synchronized to ``sup_stop_ack``.

When the request drops, the gate opens, ``park_req`` drops, the holds are
released and the acknowledge drops, one core cycle apart. Both streams then
rejoin at the next frame start. If the request drops before the acknowledge,
the same release steps run from wherever the sequence was.

The handshake is reset by ``cfg_rst_n``, not by the core reset. Because the
sequence drives the root gate's enable, which may change only in step with
``core_clk``, we clear it synchronously. The reset synchronizer on
``core_clk`` catches every cfg reset, and its output passes two more flops
before it clears the sequence. The handshake's input synchronizers have no
reset, since that clear lasts past their first two cycles.

A core reset during a stop keeps the gate closed until the supervisor drops
its request. The handshake reads ``sched_parked``, ``rxf_peer_down`` and
``txf_peer_down``, which the core reset clears asynchronously, only through
two-flop synchronizers, and the gate is closed only in the ACK and STOPPED
states. A core reset in any phase of a stop therefore lets the stop complete.
A request over the packet port while the core clock is stopped waits until
the restart.

Synchronizer failure rate
-------------------------

Data synchronizers have two flops, and pointer synchronizers three. "Design of
Self-Timed Reconfigurable Controllers for Parallel Synchronization via
Wagging", Section II-B, gives the mean time between failures of a master-slave
flip-flop synchronizer as

.. math::

   \mathrm{MTBF} = \frac{e^{t/\tau}}{T_w \, f_c \, f_d}

with t the resolution time, tau the resolution time constant, T_w the
metastability window, f_c the sampling clock rate and f_d the data rate.

The worst case is a two-flop synchronizer on the core clock. Of the 8.51 ns
period, clock-to-output and setup of the flops take about 1.1 ns, which leaves
t = 7.4 ns. The fastest data is a pointer of a stream crossing written from the
rx side, which changes at most once per two rx cycles, f_d = 30.7 MHz, with
f_c = 117.5 MHz. The PDK gives no tau or T_w, so tau = 50 ps and
T_w = 100 ps are taken. These two are estimates for a 130 nm flop at the slow corner,
not measured figures.

.. list-table::
   :header-rows: 1

   * - tau (estimate)
     - T_w (estimate)
     - MTBF of one synchronizer
   * - 50 ps
     - 100 ps
     - 5e58 s
   * - 100 ps
     - 100 ps
     - 4e26 s (1e19 years)

Even with tau doubled and about thirty synchronizer bits in the block, the
failure rate is negligible. The third flop of the pointer synchronizers is
there for ordering against the flag, not for the failure rate.

Packet port
-----------

``fbc_pkt_port`` registers every input byte at the pins, collects one request,
passes it to the request crossing and sends the response bytes from a
registered output. It refuses input from the cycle after the last byte of a
request until the last response byte has been taken, so only one request is
ever in flight. Bytes, commands and status codes are specified in
:doc:`../interface`.
