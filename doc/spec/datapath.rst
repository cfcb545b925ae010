Datapath
========

The datapath takes one four-antenna vector at a time from the rx crossing,
combines it into two streams, subtracts the residual coupling of the relayed
streams, scales, spreads and probes the result, and pushes it into the tx
crossing. In the same pass it adapts the canceller taps and updates the leakage
matrix of the vector's subband. Six units share the work:

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Memories
   * - ``fbc_sched``
     - slot counter, stage records, every strobe of the schedule, frame
       counter, probe bits, rx pop, tx push and drop count, park
     - none
   * - ``fbc_lanes``
     - ``LANES`` complex multiply-accumulate lanes
     - none
   * - ``fbc_spatial``
     - received vector, weight operands, rounding of y and t, probe, relayed
       streams for the spread, weight write arbiter
     - ``u_weights``
   * - ``fbc_canceller``
     - tap and history operands, r and e, LMS write-back, history pointers,
       tap clearing
     - ``u_taps0`` to ``u_taps3``, ``u_history``
   * - ``fbc_tracker``
     - leakage update, refresh engine leak reads, diagonal level
     - ``u_leak0``, ``u_leak1``
   * - ``fbc_gain``
     - relay gain z = g e, frame sums, ``rf_gain``
     - none

Every unit answers register-port accesses to its own memories only after its
own initialisation, and ``dp_init_done`` is the AND of the three memory
owners.

Operation
---------

A vector costs 48 complex products: 8 for the receive combine, 16 for the
residual FIR, 8 for the transmit spread and 16 for the LMS update. The lanes
run one product per lane per cycle, so the initiation interval is 24 cycles at
two lanes and 16 at three. The interval is split into two halves. In the first
half the lanes work on the combine and FIR of the newest vector, and in the
second half on the spread and LMS of the vector popped two intervals earlier,
because the spread needs z, which needs both sums of the first half. A vector
therefore stays in flight for three intervals.

The scheduler counts slots 0 to II-1 once every memory is initialised. In the
last slot it pops the head of the rx crossing, if there is one, into stage 0,
and every stage record moves on by one. A stage record holds the subband, the
frame start flag, the probe bits and three flags sampled at the pop:
``lms_enable`` and not tx down, ``tracker_enable`` and not tx down, and tx
down. Every action of a vector happens at a fixed cycle after its pop, decoded
from the stage number and the slot one cycle ahead and presented to the units
as a registered strobe. With ``rxs_valid`` held high a vector is accepted
exactly every II cycles (measured 24 at two lanes, 16 at three).

``rxf_ready`` is a register: the pop decision is taken in slot II-2 and
presented in slot II-1. A vector whose subband matches the vector in stage 0
or stage 1 waits until that vector has written its taps and history. This
happens only when the rx port restarts a frame within two vectors of the last
vector of the same subband, because subbands otherwise arrive in order.

Lanes
~~~~~

Each lane has an operand register and three stages. A complex product takes
three real products instead of four, from sums of the factors:

* a*b = (br (ar + ai) - ai (br + bi)) + j(br (ar + ai) + ar (bi - br))
* a*conj(b) = (br (ar + ai) - ai (br - bi)) + j(br (ar + ai) - ar (br + bi))

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - operands
     - a and b from the spatial unit or the canceller, kept as ar, ai, br and
       the three 17-bit factor sums of the form above, and the controls
       (conjugate b, start a new sum, accumulator 0 or 1)
   * - 1
     - the three 17x16 real products, 33 bits each, exact
   * - 2
     - the real and imaginary parts of the complex product, 33 bits each
   * - 3
     - accumulate into accumulator 0 or 1, or start from zero

A product whose operands are registered in cycle c is in its accumulator in
cycle c+3. The consumers read the accumulators in fixed cycles.

A part of a complex product of 16-bit factors lies in (-2^31, 2^31]. It
reaches 2^31 only with both factors at -32768 - 32768j (the imaginary part
of a*b, the real part of a*conj(b)). A sum of eight (the longest, in the
FIR) can therefore reach 2^34, so an accumulator keeps 36 bits and the lane
presents them as they are. Only
the spatial lane at three lanes ever selects accumulator 1, so the other
lanes have none and present zero in its place.

Schedule
~~~~~~~~

Cycle 0 is the first cycle a vector spends in stage 0 (the pop is the clock
edge before it). A memory access in cycle X has its address, enable and data
registers loaded at the end of cycle X-1, and a read lands in its capture
register (no logic ahead of it) in cycle X+2. Every capture is used in exactly
cycle X+2, or one cycle later from a free-running copy, so other accesses to
the same memory cannot disturb it.

.. list-table:: Per-vector schedule (cycle after the pop)
   :header-rows: 1

   * - Action
     - LANES = 2
     - LANES = 3
   * - weight reads, receive words 0 to 3
     - 2, 3, 4, 5
     - 2, 4, 6, 8
   * - leakage reads, rows a = 0 to 3, leak0 then leak1
     - 2 to 5, 6 to 9
     - 2 to 5, 6 to 9
   * - leakage writes, rows 0 to 3, leak0 then leak1
     - 6 to 9, 10 to 13
     - 6 to 9, 10 to 13
   * - history reads d = 0 to 3 for the FIR
     - 6, 8, 10, 12
     - 2, 4, 6, 8
   * - tap reads for the FIR, memories j and 2+j at address 4s+d
     - 6 to 13
     - 2 to 9
   * - combine products conj(W_rx[a][k]) x_a
     - lanes 0 and 1 (k = lane), cycles 5 to 8, a = 0 to 3
     - lane 2, cycles 5 to 12, a = 0,0,1,1,2,2,3,3, k = 0,1 alternating
       into accumulator k
   * - FIR products h[k][j][d] zh_j[d]
     - lanes 0 and 1 (k = lane), cycles 9 to 16, (d, j) = (0,0), (0,1),
       (1,0) ... (3,1)
     - lanes 0 and 1, cycles 5 to 12, same order
   * - y rounded and held (end of cycle)
     - 11
     - 15
   * - r rounded (end of cycle), e formed (end of cycle)
     - 19, 19 (e straight from the sum)
     - 15, 16
   * - gain: z parts multiplied, z complete
     - 21 to 24, 27
     - 17 to 20, 23
   * - e and z copied for the second half (end of cycle)
     - 39
     - 27
   * - weight reads, transmit words 4 to 7
     - 38 to 41
     - 26, 28, 30, 32
   * - spread products W_tx[a][k] z_k
     - lanes 0 and 1 (k = lane), cycles 41 to 44, a = 0 to 3, the two lanes
       summed
     - lane 2, cycles 29 to 36, a = 0,0,1,1..., k = 0,1 accumulated
   * - t_a rounded with probe and saturated (end of cycle)
     - 44 to 47
     - 33, 35, 37, 39
   * - history reads d = 0 to 3 for the LMS
     - 42, 44, 46, 48
     - 26, 28, 30, 32
   * - LMS products e_k conj(zh_j[d])
     - lanes 0 and 1 (k = lane), cycles 45 to 52, (d, j) as the FIR
     - lanes 0 and 1, cycles 29 to 36
   * - tap reads of the old h, memories j and 2+j
     - 47 to 54
     - 31 to 38
   * - tap writes h', memories j and 2+j
     - 50 to 57
     - 34 to 41
   * - history push
     - 50
     - 33
   * - ``txf_valid``
     - 49
     - 41

Three intervals of overlapping vectors leave these memory slots (cycle modulo
II) free for other users:

.. list-table:: Slots given to other users
   :header-rows: 1

   * - User
     - LANES = 2
     - LANES = 3
   * - refresh engine weight write (8 words)
     - 6 to 13, grant in slot 4
     - 2 to 9 of an interval without a pop, grant in slot 0
   * - tap clearing (port B, addresses 4s to 4s+3)
     - 11 to 14
     - 11 to 14
   * - refresh engine leak reads (4 rows)
     - 14 to 17, grant in slot 13, data in 16 to 19
     - 14, 15, 0, 1, grant in slot 13, data in 0 to 3
   * - register port, weights
     - 20
     - 1
   * - register port, history
     - 14
     - 3
   * - register port, taps read (port A) and write (port B)
     - 16 and 16
     - 10 and 10
   * - register port, leakage memories
     - 18
     - 15, unless a refresh read has it

At three lanes the refresh engine's leak reads run into the first two slots of
the next interval, ahead of the next tracker read, and they take the leakage
slot of the register port, whose access then waits one interval. At three
lanes the weight reads also fall on every other slot, so there is no run of
eight free cycles. A granted weight write then costs one skipped pop, and the
pop interval is 32 cycles once per refreshed subband (measured 16 to 32).

Arithmetic
----------

All formats are two's complement. x is 14-bit I and Q, weights, taps, leakage
entries, y, r, e, z and t are 16-bit. sat16 clamps, and rnd_s(v) = (v +
2^(s-1)) >>> s.

* y_k = sat16(rnd14(sum over a of conj(W_rx[a][k]) x_a)), from the 36-bit
  accumulator.
* r_k = sat16(rnd14(sum over j, d of h[k][j][d] zh_j[d])), where zh_j[d] is
  stream j of the history entry d+1 places before the newest, zero after
  initialisation. e_k = sat16(y_k - r_k).
* z_k = sat16(rnd6(e_k g)), g = ``RELAY_GAIN`` unsigned. The gain unit forms
  it on one 16x8 multiplier, one part per cycle, in three stages (e g + 32,
  saturation, write).
* t_a = sat16(rnd14(sum over k of W_tx[a][k] z_k) + q_a). The probe is folded
  into the rounding sum as (sum + 2^13 + q_a 2^14) >>> 14, which is exact.
  The sum of the two products reaches 2^32, so it is kept in 34 bits.
* LMS: h' = sat16(h + rnd_{14+m}(e_k conj(zh_j[d]))), m = ``LMS_SHIFT``, from
  the history before this vector's push. The canceller computes w = p >>>
  (13+m), then h' = sat16((2h + w + 1) >>> 1), which equals the rounded form
  because floor division nests. The write-back reads h again from the tap
  memory, just before it writes h'.
* History push: {z_1, z_0} at the subband's write pointer, or zero while tx is
  down, and the pointer moves on.

The model of all of this is ``model/datapath.py``, and the unit testbench
compares the RTL with it bit for bit.

Arithmetic bounds
-----------------

Every product and sum of the datapath is sized for its worst operands, which
are the most negative values of the formats: -32768 - 32768j for weights,
taps, history, e and z, and -8192 - 8192j for x. Note that a part of a
complex product of two 16-bit numbers reaches +2^31 (the imaginary part of
a b, or the real part of a conj(b), at -32768 - 32768j), so 32 bits are one
short for it. The table gives each signal with its width in two's complement
unless it says unsigned. "Extremes case" is ``tests/unit_extremes.sh`` (see
Verification below).

.. list-table:: Datapath bounds
   :header-rows: 1

   * - Unit
     - Signal
     - Operands
     - Width
     - Worst magnitude
     - Proof
   * - lanes
     - ``a_sum``, ``b_second``, ``b_third`` (ar + ai, br + bi, br - bi)
     - two 16-bit parts
     - 17
     - 2^16 (-2^16 at -32768 - 32768j)
     - -2^16 is the 17-bit minimum, and br - bi stays within 2^16 - 1
   * - lanes
     - ``product_first``, ``product_second``, ``product_third``
     - 17-bit sum x 16-bit part
     - 33
     - 2^31
     - 2^16 x 2^15 = 2^31 < 2^32
   * - lanes
     - ``s2_re``, ``s2_im`` (complex product part)
     - difference of two 33-bit products
     - 33
     - +2^31
     - each part is a sum of two real products of at most 2^30, and the
       difference of two products wraps to that exact part
   * - lanes
     - ``sum0``, ``sum1`` (accumulators)
     - up to eight complex product parts
     - 36 (35 in release 1.1)
     - +2^34, in the FIR
     - 8 x 2^31 = 2^34 < 2^35, shown by the FIR case
   * - spatial
     - y sum, ``y0_re`` to ``y1_im``
     - four products conj(W) x, 16-bit W, 14-bit x
     - 33 of the accumulator
     - 2^31
     - 4 x 2 x 2^15 x 2^13 = 2^31 < 2^32, shown by the extremes case
       (subband 42, second frame)
   * - spatial
     - y rounding, ``round_sat14``
     - y sum + 2^13
     - 33
     - 2^31 + 2^13
     - below 2^32
   * - spatial
     - spread sum, ``spread_re``, ``spread_im``
     - two products W z, both 16-bit
     - 34
     - +2^32
     - 2 x 2^31 = 2^32 < 2^33, shown by the extremes case (subband 42, first
       frame), which failed at the former 33 bits
   * - spatial
     - ``probe_re``, ``probe_im``
     - +-L 2^14, L unsigned 8-bit
     - 23
     - 255 x 2^14
     - below 2^22
   * - spatial
     - ``sum_re``, ``sum_im`` (spread, probe and 2^13)
     - 34-bit spread, 23-bit probe
     - 34
     - 2^32 + 255 x 2^14 + 2^13
     - below 2^33
   * - canceller
     - FIR sum, from ``acc0`` of lanes 0 and 1
     - eight products h zh, both 16-bit
     - 35
     - +2^34
     - 8 x 2^31 = 2^34 wraps at 35 bits. Widened by one bit in release 1.2
   * - canceller
     - r rounding, ``round_sat14``
     - 36-bit FIR sum + 2^13
     - 36
     - 2^34 + 2^13
     - below 2^35
   * - canceller
     - e = y - r, ``sat_difference``
     - two 16-bit values
     - 17
     - 2^16 - 1
     - 32767 + 32768 < 2^16
   * - canceller
     - LMS product, bits 31 to 13 of ``acc0``
     - one product e conj(zh), both 16-bit
     - 19 (32 of the accumulator)
     - +2^31
     - 2^31 reads as negative in 32 bits. Widened by one bit in release 1.2
   * - canceller
     - ``tap_update`` total 2h + w + 1
     - 16-bit h, 20-bit step
     - 22
     - 2^16 + 2^18 + 1
     - below 2^21
   * - gain
     - ``m1_product``, e g + 32
     - 16-bit e x 8-bit unsigned g
     - 25
     - 32768 x 255 + 32
     - below 2^23
   * - gain
     - ``residual_sum``
     - four \|e\| parts per vector, 64 vectors per frame
     - 26 unsigned
     - 64 x 4 x 2^15 = 2^23
     - below 2^26, shown by the extremes case (e = -32768 - 32768j)
   * - gain
     - ``leak_sum``
     - 19-bit ``leak_level``, 64 vectors per frame
     - 26 unsigned
     - 64 x 2^18 = 2^24
     - below 2^26
   * - gain
     - ``frame_bits``, ``raw``
     - two 5-bit bit lengths
     - 6 unsigned, 9
     - 52, then 255 - 208 = 47
     - 26 + 26 < 2^6, and raw never goes negative
   * - tracker
     - ``x_sum``, ``x_difference`` and their negations
     - two 14-bit parts
     - 16
     - 2^14 (-16384, and +16384 negated)
     - below 2^15, shown by the extremes case (subband 50, x = -8192 -
       8192j)
   * - tracker
     - ``difference`` c - G
     - 16-bit c and G
     - 17
     - 16384 + 32768
     - below 2^16
   * - tracker
     - ``g_new``, G + ((c - G) >>> k)
     - 16-bit G, 17-bit step
     - 16
     - 2^15
     - G' lies between G and c
   * - tracker
     - ``level_next``
     - eight \|part\| of 16 bits
     - 19 unsigned
     - 8 x 2^15 = 2^18
     - below 2^19

A frame holds at most 64 vectors, because it ends after subband 63 and
subbands arrive in order. ``count`` (7 bits) would allow 127, and even then
both frame sums stay below 2^25.

Probe
-----

The frame counter f (10 bits) counts up at every popped vector with its frame
start flag set, before the vector takes its frame number. f is 0 after a
core reset, so the first frame after it is frame 1. The scheduler
computes P(f, s) in cycle 0 and P(f - d, s) in cycle 1, with the
shift register sequence (v = {f, s} ^ 16'hACE1, v ^= v << 7, v ^= v >> 9, v
^= v << 8, P = v[7:0] ^ v[15:8]). Bit 2b of P is the sign of antenna b's I
chip and bit 2b+1 the sign of its Q chip (1 means -1), and q_b = (+-L, +-L)
with L = ``PROBE_LEVEL``.

Tracker
-------

For each vector of a subband, unless paused, the tracker updates the four rows
a of that subband one memory word per cycle. It reads the rows of leak0 in
cycles 2 to 5 and writes them back four cycles later. Each of those write
cycles also reads the same row of leak1, and the leak1 rows follow through the
same four-entry datapath four cycles behind. For transmit antenna b it uses the
delayed probe u_b = s_I + j s_Q from P(f - d, s), d = ``PROBE_DELAY``:

* c[a][b] = x_a conj(u_b), so Re c = x_I s_I + x_Q s_Q and Im c = x_Q s_I -
  x_I s_Q. Every part is one of +-(x_I + x_Q) and +-(x_I - x_Q), so the
  tracker forms the sum and the difference once per row and picks from them.
* G' = G + ((c - G) >>> k), k = ``TRACK_SHIFT``, floor shift, kept to 16 bits.
  G' always lies between G and c, so nothing is lost.

The tracker pauses (no read, no write) for a vector popped while
``tracker_enable`` = 0 or ``txf_peer_down`` = 1. It also sums |Re G'[a][a]| +
|Im G'[a][a]| over the four rows of each update into ``leak_level`` (19 bits),
taking rows 0 and 1 from leak0 and rows 2 and 3 from leak1. ``leak_level``
takes the new sum in cycle 14 and holds its value while the tracker pauses.
It is 0 after a core reset.

Gain
----

The gain unit keeps two sums per frame, both reset at each frame end:

* the residual sum R, the sum over the frame's vectors of |Re e_0| + |Im e_0|
  + |Re e_1| + |Im e_1|,
* the leakage sum L, the sum over the frame's vectors of ``leak_level`` as it
  stands after the vector's own tracker update (or its last value if the
  tracker paused).

A frame ends after its vector with subband 63, just before a vector with the
frame start flag when vectors have been summed since the last end (a frame cut
short by the rx port's resynchronisation), and at a close-out (below) when
vectors have been summed. At each frame end

  rf_gain = min(GAIN_LIMIT, 255 - 4 (bitlength(L) + bitlength(R)))

where bitlength(0) = 0 and bitlength(v) is the position of the highest set bit
plus one. The result never goes below 47, because both sums fit 26 bits.
``rf_gain_valid`` is high for one cycle when ``rf_gain`` takes the new value,
six cycles after the frame's last error term (cycle 27 after the pop of
subband 63 at two lanes, 23 at three). A loud leakage or a poor cancellation therefore lowers the RF
gain by 4 steps per doubling. Both sums are totals, not means, so a short frame
gives a higher value.

Arbitration
-----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Rule
     - Outcome
   * - refresh weight write against vector weight reads
     - granted in slot 4 (slot 0 with a skipped pop at three lanes) when no
       vector of that subband is between its first weight read and its last
       tap write (stages whose offset is at most 57, or 41 at three lanes)
     - a vector of the subband popped before the grant uses only old weights
       and taps, every later one only new ones. The request waits one
       interval per conflicting vector.
   * - tap clearing against LMS writes
     - the clear runs in slots 11 to 14 of the grant's interval, on port B,
       where no LMS write of any vector falls
     - the subband has no vector in flight during the window, so no LMS
       update can write back a cleared tap. The next vector of that subband
       reads its taps in the next interval at the earliest.
   * - refresh leak reads against tracker updates
     - granted in slot 13, reads in slots 14 to 17 (14, 15, 0 and 1 at three
       lanes), while the tracker uses slots 2 to 13 only
     - every update is complete before any refresh read, so the four rows
       are never torn. They include every vector popped before the grant.
   * - register-port access against the datapath
     - each memory has its own slot per interval (table above). The tap
       slots fall where neither port of a tap memory is in use and no LMS
       update is between reading a tap and writing it back.
     - the answer comes within II + 3 cycles, or 2 II + 3 for a leakage
       memory at three lanes when a refresh read takes its slot. A write
       lands between two vectors' accesses to that word. A vector in flight
       may have read the old value for its FIR and the new one for its LMS
       write-back, which then overwrites a written tap with its update of
       the written value.
   * - pop against a vector of the same subband in flight
     - the pop waits one interval per conflicting stage
     - no hazard on taps, history or leakage

Initialisation
--------------

After every core reset each memory owner writes its memories before raising
its own ``init_done``: the weights with columns 0 and 1 of the identity for
both sides (words i and i+4 of a subband hold 1.0 = 16'h4000 in re W[0][0] and
re W[1][1]), the taps, the history and the leakage matrices with zeros. This
takes 512 cycles for the weights and 256 for the others, and the history
pointers reset to 0 with their flops. The scheduler's slot counter starts only
when ``init_all_done`` is 1, so no vector is popped, no refresh request is
granted and no register-port access is answered before then.

Transmit and receive down
-------------------------

``txf_peer_down`` is sampled at each pop. A vector popped while tx is down is
processed and offered to the tx crossing as usual, but its history entry is
zero, its LMS write-back is suppressed and the tracker skips it. A vector met
by ``txf_ready`` = 0 in its ``txf_valid`` cycle is dropped and counted in
``tx_drops`` (saturating at 65535), and the pipeline never waits for the tx
side.

While ``rxf_peer_down`` is 1 the scheduler pops nothing. If the frame in
progress has vectors (a vector other than subband 63 was the last popped), it
inserts a close-out marker into stage 0 at the next interval. The marker
travels like a vector without any memory access and ends the frame in the gain
unit when it reaches the error cycle.

Park
----

While ``park_req`` is 1 the scheduler keeps popping until the rx port stops.
It raises ``sched_parked`` once ``rx_parked`` (synchronized into the core) is
1, the rx crossing has been empty for four consecutive cycles since, and no
stage holds a vector or a close-out marker. It does not wait for a frame start
or for subband 63, so an idle or held rx side parks at once (the unit testbench
checks it within 20 cycles). ``sched_parked`` drops with ``park_req``, and no vector is
popped while it is 1.

Verification
------------

``tests/unit_datapath.sh`` generates a 300-vector case with the model (setting
changes between phases, LMS and tracker pauses, four vectors with tx down, a
close-out, two weight writes with and without tap clearing and two refresh
leak reads under traffic, 5% of tx cycles not ready), runs it at both lane
counts and reads back every word of the datapath memories through the register
port. It ends with a weight request that rises in the slot after the window
decision, for the subband of a vector in flight, and fails if a weight word of
that subband is written inside the vector's window. It prints one line ``N
passed, M failed`` per lane count and fails on any miss.

``tests/unit_extremes.sh`` runs the same testbench on the committed case in
``tests/cases/datapath_extremes``, which ``model/gen_datapath_extremes.py``
writes from the model. Subband 42 has -32768 - 32768j in every weight. Its
first vector gives y = e = z = -32768 - 32768j, so the spread sum reaches
2^32, and its second sums the combine to exactly 2^31. Subband 50 takes x =
-8192 - 8192j on every antenna. The generator fails if the case misses
either extreme or reaches the FIR or LMS corner that release 1.2 widens.
Before the spread was widened to 34 bits, the case failed at both lane
counts on vector 42, whose imaginary parts came out as 16'h8000 instead of
16'h7FFF. It now gives 4955 passed, 0 failed at each lane count.

.. list-table:: Unit test result
   :header-rows: 1

   * - LANES
     - Checks
     - Pop interval, sustained
   * - 2
     - 4956 passed, 0 failed
     - 24
   * - 3
     - 4956 passed, 0 failed
     - 16 (32 at a weight write)

``tests/unit_tap_slots.sh`` streams whole frames with LMS on and the
tracker off, at LMS_SHIFT 0 to 4 and RELAY_GAIN 32 to 80, and writes word 4s
of taps0 or taps2 at every offset from 1 to 96 cycles after the pop of the
vector before subband s. It reads the word back once that subband's vector
has written its taps. ``model/check_tap_slots.py`` follows every landing that
the table in Arbitration allows between a write's request and acknowledge,
and fails unless one of them matches every transmit vector, gain word and
read-back, and at the end every tap and history word. The testbench also
fails on any cycle in which a tap memory reads and writes one word. It then
clears subband 60's taps with a register-port read of each taps0 word of
that subband at every offset up to two intervals after the grant, and each
read must return the written word or zero. The case is
``tests/cases/tap_slots``, written by ``model/gen_tap_slots.py``, and the test
gives 3,395 and 4,849 passed at two lanes and 3,075 and 4,849 passed at
three (testbench and model), none failed.
