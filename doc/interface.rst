Interface
=========

``jijiga_fbc`` takes four-antenna receive vectors on ``rx_clk``, cancels the
feedback of the relayed signal on the core clock and sends four-antenna
transmit vectors on ``tx_clk``. A byte-wide packet port on ``cfg_clk`` reaches
the registers and the memories, and the supervisor can stop the core clock by
a request and acknowledge. This page specifies what is seen at the ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 8.51 ns
   * - ``rx_clk``
     - in
     - 1
     -
     - receive stream clock, 16.276 ns
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit stream clock, 16.276 ns
   * - ``cfg_clk``
     - in
     - 1
     -
     - packet port and supervisor clock, 40 ns
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rx_rst_n``
     - in
     - 1
     - asynchronous
     - rx domain reset, active low
   * - ``tx_rst_n``
     - in
     - 1
     - asynchronous
     - tx domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - cfg domain reset, active low
   * - ``rxs_valid``
     - in
     - 1
     - ``rx_clk``
     - receive vector valid
   * - ``rxs_ready``
     - out
     - 1
     - ``rx_clk``
     - receive vector accepted on an edge with ``rxs_valid``
   * - ``rxs_sof``
     - in
     - 1
     - ``rx_clk``
     - frame start, on subband 0
   * - ``rxs_subband``
     - in
     - 6
     - ``rx_clk``
     - subband of the vector
   * - ``rxs_data``
     - in
     - 112
     - ``rx_clk``
     - antenna a (0 to 3): I in bits 28a+13 to 28a, Q in bits 28a+27 to 28a+14, 14-bit signed
   * - ``txs_valid``
     - out
     - 1
     - ``tx_clk``
     - transmit vector valid
   * - ``txs_ready``
     - in
     - 1
     - ``tx_clk``
     - transmit vector taken on an edge with ``txs_valid``
   * - ``txs_sof``
     - out
     - 1
     - ``tx_clk``
     - frame start, on subband 0
   * - ``txs_subband``
     - out
     - 6
     - ``tx_clk``
     - subband of the vector
   * - ``txs_data``
     - out
     - 128
     - ``tx_clk``
     - antenna a: I in bits 32a+15 to 32a, Q in bits 32a+31 to 32a+16, 16-bit signed
   * - ``pkt_in_valid``
     - in
     - 1
     - ``cfg_clk``
     - request byte valid
   * - ``pkt_in_data``
     - in
     - 8
     - ``cfg_clk``
     - request byte
   * - ``pkt_in_ready``
     - out
     - 1
     - ``cfg_clk``
     - request byte taken on an edge with ``pkt_in_valid``
   * - ``pkt_out_valid``
     - out
     - 1
     - ``cfg_clk``
     - response byte valid
   * - ``pkt_out_data``
     - out
     - 8
     - ``cfg_clk``
     - response byte
   * - ``pkt_out_ready``
     - in
     - 1
     - ``cfg_clk``
     - response byte taken on an edge with ``pkt_out_valid``
   * - ``sup_stop_req``
     - in
     - 1
     - ``cfg_clk``
     - supervisor stop request, level
   * - ``sup_stop_ack``
     - out
     - 1
     - ``cfg_clk``
     - stop acknowledge, level
   * - ``rf_gain``
     - out
     - 8
     - ``core_clk``
     - gain word to the RF front end, 0 from a core reset until the first frame end
   * - ``rf_gain_valid``
     - out
     - 1
     - ``core_clk``
     - ``rf_gain`` updated
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: all domains on ``core_clk``, resets from the pins
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``core_clk``
     - scan chain outputs

Every output except ``scan_out``, which is tied low until the scan chains are
stitched, is driven straight from a register.

Streams
-------

Both streams are valid/ready. A transfer happens on a clock edge with valid
and ready both high. The source holds its vector and valid until then, and
the block does the same on ``txs_*``.

A frame is 64 vectors with subbands 0 to 63 in order and ``rxs_sof`` = 1 on
subband 0 only. The receive port passes in-order vectors on to the core. A
vector out of order ends the frame, and the port then accepts and discards
vectors until the next vector with ``rxs_sof`` and subband 0, which starts a
new frame. The same resynchronization follows every rx reset, clock stop and
supervisor stop. A vector with ``rxs_sof`` and subband 0 always starts a new
frame, even in the middle of one.

The receive port accepts at most one vector every two ``rx_clk`` cycles. When
the core falls behind, ``rxs_ready`` stays low until there is room again, and
no vector is lost. ``rxs_ready`` is low while the rx domain is in reset and
for three cycles after, and during a core reset and about 40 core cycles after
it. While the core initializes the crossing fills, and ``rxs_ready`` then stays
low until initialization is done.

Transmit vectors keep the subband and frame start of the receive vector they
come from. After every tx reset, clock stop and supervisor stop the tx port
starts with a vector that has ``txs_sof`` = 1. When the transmitter holds
``txs_ready`` low for long, the tx crossing fills and later vectors are dropped
inside the block and counted in TX_DROPS, so the core never stalls.

Example. The channelizer sends subbands 0 to 40 of a frame, then subband 42.
Subbands 0 to 40 pass, 42 ends the frame and is discarded, and so is the
rest of that frame up to 63. The next frame passes whole.

Packet protocol
---------------

Requests and responses are byte streams on ``pkt_in_*`` and ``pkt_out_*``.
Multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - Request
     - Request bytes
     - Response bytes
   * - write
     - 0x57, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8], data[7:0]
     - 0x77, status
   * - read
     - 0x52, addr[15:8], addr[7:0]
     - 0x72, status, data[31:24], data[23:16], data[15:8], data[7:0]
   * - anything else
     - the one byte, which is discarded
     - 0x3F, 0x01

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - bad command
   * - 0x02
     - core unavailable: the core is in reset or initializing, nothing was accessed, read data 0
   * - 0x03
     - unmapped address: nothing was written, read data 0

One request is handled at a time. ``pkt_in_ready`` is 0 from the cycle after
the last request byte is taken until the last response byte has been taken.
In normal operation the first response byte is offered at most 14 cfg cycles
after the last request byte is taken for a register, 19 for a memory other
than eig_rx and eig_tx, and 21 for those two. After a cfg reset, or while the
core is in reset or initializing, the answer (then possibly "core
unavailable") comes within 126 cfg cycles. The crossing waits up to 32 cycles
for its link to come up and 31 more before it calls the core unavailable,
and a core reset that drops the link just as it comes up starts that wait
once more. These bounds hold with ``core_clk`` at 117.5 MHz.
``pkt_in_ready`` and ``pkt_out_valid`` are 0 while the cfg domain is in reset.
A request in progress when the cfg domain is reset is abandoned. Its core
access, if started, completes and its answer is discarded. While the core
clock is stopped by the supervisor, a request waits until the restart.

Examples. Writing 0x20 to PROBE_LEVEL is ``57 00 03 00 00 00 20``, answered
``77 00``. Reading ID is ``52 00 00``, answered ``72 00 46 42 43 31``. Reading
address 0x000C is answered ``72 03 00 00 00 00``. A stray byte 0x11 is
answered ``3F 01``.

Registers
---------

Registers are 32 bits wide. Bits not listed read as 0 and ignore writes.
Writes to read-only registers are ignored and answered 0x00. Addresses 0x000C
to 0x0FFF are unmapped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ID
     - RO
     - [31:0] 0x46424331
     - 0x46424331
   * - 0x0001
     - CONTROL
     - RW
     - [0] refresh_enable, [1] refresh_once (write 1 for one pass, reads 0), [2] lms_enable, [3] tracker_enable
     - 0xD
   * - 0x0002
     - STATUS
     - RO
     - [0] init_done, [1] refresh_busy, [2] parked, [3] rx_down, [4] tx_down, [5] eig_read_torn
     -
   * - 0x0003
     - PROBE_LEVEL
     - RW
     - [7:0] probe level L
     - 8
   * - 0x0004
     - PROBE_DELAY
     - RW
     - [3:0] probe delay d in frames
     - 2
   * - 0x0005
     - TRACK_SHIFT
     - RW
     - [3:0] tracker shift k
     - 6
   * - 0x0006
     - LMS_SHIFT
     - RW
     - [3:0] LMS shift m
     - 8
   * - 0x0007
     - RELAY_GAIN
     - RW
     - [7:0] relay gain g, unsigned Q2.6
     - 64
   * - 0x0008
     - TX_DROPS
     - RO
     - [15:0] vectors dropped at a full tx crossing, saturating
     - 0
   * - 0x0009
     - PASSES
     - RO
     - [15:0] completed refresh passes
     - 0
   * - 0x000A
     - PASS_CYCLES
     - RO
     - [15:0] core cycles of the last completed pass, saturating
     - 0
   * - 0x000B
     - GAIN_LIMIT
     - RW
     - [7:0] ceiling of ``rf_gain``
     - 200

STATUS.parked is the scheduler's parked state, rx_down and tx_down are 1 while
the core half of that crossing is not running, and every register resets
with the core. refresh_busy is 1 while a pass runs. Between two passes that
run back to back (refresh_enable, or a refresh_once kept during a pass) it is
0 for one cycle, so count passes with PASSES.

Memory windows
--------------

Addresses 0x1000 to 0xAFFF reach the memories. Address bits [15:12] select the
memory (sel), bits [11:1] the word and bit [0] the half: 0 is bits 31:0 and 1
is bits 63:32. A word beyond the memory's size, and sel 11 to 15, are
unmapped.

.. list-table::
   :header-rows: 1

   * - sel
     - Window
     - Memory
     - Words
   * - 1
     - 0x1000
     - leak0
     - 256
   * - 2
     - 0x2000
     - leak1
     - 256
   * - 3
     - 0x3000
     - eig_rx
     - 512
   * - 4
     - 0x4000
     - eig_tx
     - 512
   * - 5
     - 0x5000
     - weights
     - 512
   * - 6 to 9
     - 0x6000 to 0x9000
     - taps0 to taps3
     - 256
   * - 10
     - 0xA000
     - history
     - 256

A write of half 0 of a 64-bit memory is held in the block and answered at
once. A write of half 1 then writes the word {half 1, held half 0}. The held
value is one register shared by all windows, so the two halves of a word must
be written one after the other. A core reset clears it and a cfg reset keeps
it. The taps memories are 32 bits wide, so a write
of half 0 writes the word at once, half 1 reads as 0 and a write to it is
ignored. A read of either half reads the word from the memory and returns that
half. A write of half 0 of a 64-bit memory and a write of half 1 of a taps
window are answered 0x00. Memory accesses are answered only after initialization, and each takes
as long as its owner needs to find a free cycle of the memory.

Example. To write 0x0123456789ABCDEF to weights word 9, write 0x89ABCDEF to
0x5012 and then 0x01234567 to 0x5013.

The word layouts per subband s, with 16-bit fields listed from bit 0 upward,
are:

.. list-table::
   :header-rows: 1

   * - Memory
     - Word address
     - Contents
   * - leak0, leak1
     - 4s+a, a = receive antenna 0 to 3
     - re G[a][b0], im G[a][b0], re G[a][b1], im G[a][b1], with b0, b1 = 0, 1 in leak0 and 2, 3 in leak1
   * - eig_rx, eig_tx
     - 8s+i, i = 0 to 7, row r = i>>1, columns c0 = 2(i&1), c1 = c0+1
     - re V[r][c0], im V[r][c0], re V[r][c1], im V[r][c1], Q1.14
   * - weights
     - 8s+i, receive weights of antenna i for i = 0 to 3, transmit weights of antenna i-4 for i = 4 to 7
     - re W[a][0], im W[a][0], re W[a][1], im W[a][1]
   * - taps p = 2k+j
     - 4s+d, d = 0 to 3
     - re h, im h, Q1.14 (32 bits)
   * - history
     - 4s+slot
     - re z0, im z0, re z1, im z1

W[:,k] is eigenvector column c_k of its side, with c_0 < c_1 the chosen pair.
After every core reset the memories hold V = I, the weights hold columns 0
and 1 of I for both sides, and leak, taps and history are zero.

Supervisor stop
---------------

The supervisor raises ``sup_stop_req`` and waits for ``sup_stop_ack``. The block
finishes the frame in flight at the receive port, empties its pipeline and the
transmit side, holds rx and tx in reset, closes the core clock gate and then
raises the acknowledge. The supervisor drops the request only after the
acknowledge has risen. The block then reopens the gate, releases rx and tx and
drops the acknowledge. Both streams rejoin at the next frame start, which is
the vector the channelizer has been holding.

The stop completes also when the channelizer is idle between frames, after
an rx reset and with the rx or tx clock stopped. It waits while the
transmitter holds ``txs_ready`` low, so the last vector before the stop is
always sent. A cfg reset drops the acknowledge at once and ends a stop within
three core cycles. A core reset during a stop leaves the clock stopped.

Reset behaviour at the ports
----------------------------

.. list-table::
   :header-rows: 1

   * - Reset, or stopped clock
     - Receive port
     - Transmit port
     - Packet port
   * - ``core_rst_n``
     - ``rxs_ready`` low, then resynchronizes, with back-pressure until the core has initialized
     - ``txs_valid`` low (tx is held with the core), then starts at a frame start
     - answers 0x02 until initialized
   * - ``rx_rst_n``, or ``rx_clk`` stopped
     - ``rxs_ready`` low, then resynchronizes
     - the frame in flight may end early, later frames are whole
     - unaffected
   * - ``tx_rst_n``, or ``tx_clk`` stopped
     - unaffected
     - ``txs_valid`` low, then starts at a frame start
     - unaffected
   * - ``cfg_rst_n``
     - unaffected (a stop in force ends)
     - unaffected (a stop in force ends)
     - ``pkt_in_ready`` and ``pkt_out_valid`` low, request abandoned

Clock stops of rx and tx are detected within 64 core cycles and handled as a
reset of that domain until the clock has run for 16 edges. Details are in
:doc:`spec/crossings`.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Weight write of a subband by the refresh, against the weight reads of vectors
     - The write waits until no vector of that subband is between its first
       weight read and its last tap write. Every vector uses the old or the
       new weight set entirely. Between different subbands the order is free.
   * - Refresh leak read against tracker updates on the leak memories
     - The refresh reads a subband's four words in consecutive cycles while no
       tracker update of that subband is in flight, so it sees G before or
       after each vector's update, never half of one.
   * - Packet read of an eigenbasis against its write-back
     - The write-back never waits. A read of word 0 half 0 of subband s (eig_rx
       or eig_tx) opens a read of s and clears STATUS.eig_read_torn. A
       write-back of s by either side while it is open sets the flag. The
       read stays open until the next such read. To read one basis
       consistently, read its words 8s to 8s+7 starting with word 8s half 0,
       then read STATUS, and repeat while eig_read_torn is 1. Do the same for
       the other side separately, since its first read reopens and clears
       the flag.
   * - Tap clearing against LMS tap writes
     - Clearing happens in the weight write window of the subband, which waits
       until no vector of that subband is between its first weight read and
       its last tap write. No LMS write of an older vector lands after the
       clear, and every later vector reads zero taps.
   * - Packet memory access against the datapath
     - The memory's owner serves the packet access in a free cycle, and its
       order against the datapath's accesses is free. A read returns the word
       as it was in some cycle between the request and the acknowledge. A
       packet write can be overwritten by the next datapath update of the
       same word (tracker, LMS, history push, refresh).
   * - Register write against vectors in flight
     - The order is free. A vector may use the old value of PROBE_LEVEL,
       PROBE_DELAY, TRACK_SHIFT, LMS_SHIFT, RELAY_GAIN or GAIN_LIMIT in some
       parts and the new value in others.
   * - Two packet requests
     - Cannot meet, since one request is handled at a time.

Datapath
--------

Per vector the block computes the receive combine y = W_rx^H x, the residual
filter over the last four relayed vectors of the subband, e = y - r, the
relayed streams z = g e, and the transmit spread t = W_tx z plus the probe,
with the rounding and saturation of the specification. LMS adapts the taps
while lms_enable is 1 and tx is not down. The tracker averages the leakage
matrix with shift TRACK_SHIFT at the probe delay PROBE_DELAY while
tracker_enable is 1 and tx is not down. While tx is down the history records
zeros. The arithmetic, the schedule and the gain word are specified in
:doc:`spec/datapath`.

Refresh engine
--------------

A refresh pass treats subbands 0 to 63 in order. With refresh_enable passes
run back to back, and a write of refresh_once starts one pass. For each
subband the engine reads the leakage matrix, sweeps both eigenbases from
their stored values, writes them back and writes the chosen pair of each side
to the weights, clearing the subband's taps if either pair changed
membership. A rotation with a_pq = 0 exactly leaves A and V unchanged.
PASSES counts completed passes and PASS_CYCLES gives the length of the last
one. The engine's formats and cycle budget are in :doc:`spec/jacobi`.
