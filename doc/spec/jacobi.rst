Jacobi refresh engine
=====================

The refresh engine (``fbc_jacobi``) keeps a receive and a transmit eigenbasis
for each of the 64 subbands and refreshes them from the tracker's leakage
matrix G. For each subband it forms the warm-started covariances
A_rx = (V_rx^H G)(V_rx^H G)^H and A_tx = (G V_tx)^H (G V_tx), sweeps each side
once with the six rotations (0,1), (0,2), (0,3), (1,2), (1,3), (2,3), and
writes back both eigenbases and the weights of the two least-coupled columns of
each side. A pass refreshes subbands 0 to 63 in order, in about 10,500 cycles.

``model/jacobi.py`` is the bit-exact reference. ``refresh()`` takes G, both
eigenbases, the previous pairs and the pass number, and returns what the RTL
writes.

Operation
---------

A pass is a sequence of 161-cycle slots. In slot s the engine sweeps subband
s-1 and transforms subband s, so the transform is hidden behind the sweep:

* The transform unit (``fbc_jacobi_transform``) receives G through the leakage
  read and keeps it in registers. The eigenbasis words are not copied. They
  stream from the memories while B = V_rx^H G and B = V_tx^H G^H are formed on
  two complex multiply-accumulators (64 products per side), and each word is
  read four times, once for every column of G. Each complex product takes
  three real multiplications. B is block-normalized and the
  10 upper entries of A = B B^H follow (40 products per side). The transform
  also makes the orthonormality correction described below. It starts at
  tau 24 of the slot or later, issues over 130 cycles and is ready 133 cycles
  after the start. Both sides' A go to one next bank. The receive A is formed
  first and goes to the sweep at tau 137, when the receive sweep no longer
  needs its A, and the transmit A lands after that.
* The sweep unit (``fbc_jacobi_sweep``) holds the working A and V of both sides.
  The transmit side runs 12 cycles behind the receive side, and the two share
  one angle unit and one rotator. The transmit A is copied in at tau 12 of the
  next slot. Both eigenbases are loaded from the memories early in that slot,
  with the corrected columns put in.
* At the start of the slot after a sweep, the eight eigenbasis words of each
  side are written back and the chosen columns of both sides go to an
  eight-word weight queue. Both read the sweep's V through the row port of
  that side, which the rotator does not use then. The queue is written
  through the weight port while the next subband is swept.

Columns keep their position and phase. A rotation tends to the identity as its
pivot tends to zero, and no column is normalized in phase, so the weights of a
steady coupling do not move between refreshes.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - G from the leakage memories
     - int16, block-normalized: all 32 parts are shifted left by the common
       count of redundant sign bits (0 to 15)
   * - V in memory and in the sweep
     - Q1.14 int16
   * - B = V^H G
     - exact sum, rounded by 14 bits and saturated to 18 bits, then
       block-normalized to 16 bits by the shift that puts the largest part in
       [2^14, 2^15) (right shift at most 2 with rounding, left shift at most 4).
       Every part lies within the block's mask, so a left shift never
       overflows, and a rounded right shift that reaches 2^15 gives 2^15 - 1
   * - A = B B^H
     - exact sum, rounded by 10 bits and saturated to 24 bits; the diagonal is
       real
   * - Rotation coefficients c' = 1 - c and sigma
     - Q.16 in 17-bit signed
   * - MAC accumulators
     - 36 bits

The block normalizations make A's scale vary from subband to subband. Only the
ordering of one side's diagonal is used, so the scale does not matter.

Rotation
--------

For pivot a = a_pp, d = a_qq, b = a_pq, the rotation is
J = [[c, sigma], [-conj(sigma), c]] on columns p and q, with V' = V J and
A' = J^H A J. New entries are computed as u - rnd16(c' u + g w), where
g = conj(sigma) for column p and -sigma for column q. With c' = 0 and
sigma = 0 every entry is exactly unchanged. The rotator applies this to the two
rows of A outside the pivot and to the four rows of V, one complex entry per
cycle on five real multipliers. c' is at most 1 - 1/sqrt(2), which is 19,196
in Q.16, so it enters as 15 bits unsigned and c' u takes two 15 x 24
products. With g = g_r - j g_i, the complex product g w is formed exactly from
three, (g_r - g_i) w_re (18 x 24 bits), g_r (w_im - w_re) and
g_i (w_re + w_im) (17 x 25 bits each). The magnitude of sigma is at most
about 2^16 / sqrt(2), so these products stay below 2^40 in absolute value and
are kept in 41 bits. The two columns differ only in the sign of g_r (sigma_re for
column p, -sigma_re for column q), while g_i is sigma_im for both. The
rotator forms g_r once in the fetch cycle and uses it for both the common
coefficient g_r - g_i and the difference product, so each part of the new
entry is one sum for either column.

The rotator has two stages. In the fetch cycle the operands are read from the
register files, and g_r, g_r - g_i and the sums of w are formed. The products
are registered at the end of the next cycle. In the cycle after that the new
entry u - rnd16(c' u + g w) is formed, saturated to 16 bits for V or 24 bits
for A, and written into the register file at the end of the cycle. The
rounding and the subtraction are one sum, since for any integer P,
u - floor((P + 2^15) / 2^16) = floor((2^16 u - P + 2^15 - 1) / 2^16), so the
rotated entry is bit for bit that of the model. After the rotation a_pq is
set to zero, and the diagonal moves by t\|b\|, with a_pp down and a_qq up
for x = d - a >= 0.

The angle unit (``fbc_jacobi_angle``) takes the pivot in the cycle it is read
and gives the coefficients 10 cycles later, in a fixed sequence. It holds one
pivot at a time: pivots come 12 cycles apart. The x square has a multiplier
of its own (15 x 15 bits), and two multiplier-adders serve every other
product, each taking its operands from registers loaded in the cycle before.
The first multiplies 18 x 18 bits and the second 17 x 18 bits. The steps are:

#. x = d - a. x and b are normalized by one common shift to 16 bits.
#. r = sqrt(x^2 + 4\|b\|^2) comes from a 96-entry table rounded up, and
   h = 2 / (\|x\| + r) from a 64-entry table rounded down, so t = \|b\| h <= 1.
#. t^2 = \|b\|^2 h^2 in Q.18, and c = 1 / sqrt(1 + t^2) is interpolated from a
   65-entry table. The table holds each entry less 2^17, in [-38391, 0], so
   the interpolation gives c - 2^17.
#. sigma = sign(x) b h c and c' = 1 - c are rounded to Q.16.

The arithmetic is unchanged from the earlier engine, which took 18 cycles;
the sequence is shorter by the rearrangements listed with the schedule below,
each of which gives the same bits. Two facts of the formats keep it short.
u = \|x\| + r lies in [2^15, 2^17) for every pivot that is not forced to the
identity, since r >= \|x\| and r >= 2\|b\| and the largest root is 98,304, so
the exponent e of h is 15 or 16 and the reciprocal index is a two-way choice
of bits of u. And h takes only the 64 values of its table, so a second table
of the same index gives the top 17 bits of h^2 exactly.

The cosine is carried as c - 2^17, which fits 17 bits signed, while c itself
reaches 2^17. h c is formed as h (c - 2^17) with h 2^17 added, which is exact
and keeps the second multiplier-adder at 17 x 18 bits, and c' is
(1 - (c - 2^17)) / 2 with the low bit dropped.

Because sigma is b h c and c^2 (1 + t^2) = 1 by construction,
c^2 + \|sigma\|^2 = 1 to the table interpolation (2e-5 at worst) and the final
rounding. The table error only changes the angle, by up to about 1%. That
leaves a residue of the pivot, which the next refresh removes, since each
refresh continues from the stored V. If a_pq == 0 exactly, or b normalizes to
zero, the coefficients come out zero and the diagonal is left unchanged.

Keeping V orthonormal
---------------------

Rounding V to Q1.14 after every rotation makes V^H V drift from I like a random
walk. The engine corrects it with one first-order Bjorck step per pass,
V <- V (I - E/2) with E = V^H V - I, restricted to one column pair of one side.
The engine counts its passes modulo 12 from reset, apart from the 16-bit
``passes`` counter, and that count selects the side (bit 0) and the pair (the
rest, in sweep order). The transform keeps columns p and q of that side from
the stream, computes \|v_p\|^2, \|v_q\|^2 and v_p^H v_q (12 products) and
corrects the two columns in place (16 products). When the sweep loads that
eigenbasis in the next slot, the corrected columns take the place of the
stored ones. The covariance is formed from V before the correction. An exact
identity gives E = 0 and is left as it is.

Each kept column is a ring of its four rows. The stream pushes the rows in,
and the rings turn once a cycle for the Gram terms, every other cycle in the
correction and after each odd word of the sweep's load of that side. The
operands and the load therefore always read entry 0, and no row needs a read
multiplexer. In the correction the unchanged entry u of a row stands at
entry 3, and its corrected entry is written into entry 2 two cycles later.
Both multiply-accumulators negate their products P and start the sum from
2^16 u + 2^15 - 1, so by the identity used in the rotator the rounded sum is
the corrected entry u - rnd16(P) itself, saturated to 16 bits. Every pass
leaves row 0 at entry 0.

.. list-table:: Model study (8 subbands x 600 refreshes, slowly changing coupling)
   :header-rows: 1

   * - Figure
     - With correction
     - Without
   * - Largest entry of V^H V - I
     - 8.5e-4
     - 7.2e-3 and growing

Arithmetic bounds
-----------------

The engine's words are at their worst with -32768 in every 16-bit field of
G and V, and with -2^23 in every 24-bit part of A. A product of two such
complex numbers has a part of +2^31, so every sum of four reaches 2^33. The
multiply-accumulators keep 36 bits, and the results are read from bits 34
down, so a finished sum must stay below 2^34 in magnitude. The angle unit
sees its pivot normalized to 16 bits, and sigma stays within 46,341
(2^16 / sqrt(2)) apart from the table error. A search of the model over
300,000 random pivots and about 1,000 edge pivots gives at most 46,275 in either part
and 19,179 for c'.

.. list-table:: Engine bounds
   :header-rows: 1

   * - Unit
     - Signal
     - Operands
     - Width
     - Worst magnitude
     - Proof
   * - MAC
     - ``x_sum``, ``sum_a``, ``sum_b``
     - two 16-bit parts
     - 17
     - 2^16
     - -2^16 is the 17-bit minimum
   * - MAC
     - ``p_common``, ``p_a``, ``p_b``
     - 16-bit part x 17-bit sum
     - 33
     - 2^31
     - 2^15 x 2^16 = 2^31 < 2^32
   * - MAC
     - ``acc_re``, ``acc_im``
     - start word and up to four complex product parts
     - 36
     - see the sums below
     - each part of a complex product is at most 2^31
   * - transform
     - B = V^H G, and V^H G^H
     - four products, 16-bit V and G, start 2^13
     - 35 read of 36
     - 2^33 + 2^13
     - 4 x 2^31 + 2^13 < 2^34, then rounded by 14 and saturated to 18 bits
   * - transform
     - ``normalize_b``
     - 18-bit B, shift -4 to 2
     - 16
     - 2^15 after a rounded right shift
     - the mask bounds every part, and 2^15 is clamped to 2^15 - 1
   * - transform
     - A = B B^H
     - four products of 16-bit B, start 2^9
     - 35 read of 36
     - 2^33 + 2^9 (diagonal at -32768 - 32768j)
     - 4 x 2^31 + 2^9 < 2^34, then rounded by 10 and saturated to 24 bits
   * - transform
     - norms \|v_p\|^2 - 2^28
     - four \|v\|^2 of 16-bit V, start 2^12 - 2^28
     - 35 read of 36
     - 2^33 - 2^28 + 2^12
     - below 2^34, then rounded by 13 and saturated to 16 bits
   * - transform
     - cross term v_p^H v_q
     - four products of 16-bit V, start 2^12
     - 35 read of 36
     - 2^33 + 2^12
     - below 2^34
   * - transform
     - corrected entry, 2^16 u + 2^15 - 1 - P
     - 16-bit u, k v (16 x 16) and h conj(v) (16 x 16)
     - 35 read of 36
     - 2^31 + 2^15 + 2^30 + 2^31
     - below 2^33, then shifted by 16 and saturated to 16 bits
   * - transform
     - ``round_result``
     - bits 34 down of the accumulator
     - 25
     - 2^19 (B), 2^23 (A), 2^20 (norms)
     - below 2^24 signed, before ``clamp_result``
   * - angle
     - ``difference``, ``reverse`` (d - a)
     - two 24-bit parts
     - 25
     - 2^24 - 1
     - below 2^24
   * - angle
     - ``abs_re``, ``abs_im``
     - 24-bit part
     - 24 unsigned
     - 2^23
     - below 2^24
   * - angle
     - ``square_x``
     - 15-bit unsigned x
     - 30 unsigned
     - (2^15 - 1)^2
     - below 2^30
   * - angle
     - b_re^2, b_im^2 on both multiplier-adders
     - 16-bit b
     - 31 of 36 and 37
     - 2^30
     - below 2^31 unsigned
   * - angle
     - ``qb``, ``q`` (\|b\|^2 and x^2 + 4\|b\|^2)
     - squares above
     - 32, 34 unsigned
     - 2^31, and 2^30 + 2^33
     - below 2^32 and 2^34
   * - angle
     - ``u`` = \|x\| + r
     - 15-bit x, root up to 98,304
     - 18 unsigned
     - below 2^17
     - the root of the largest q is 98,304
   * - angle
     - qb_top h^2, qb_top h
     - 17-bit qb_top, 17-bit h^2, 12-bit h (at most 4,032)
     - 34, 29 unsigned
     - below 2^34, and below 2^17 x 4,032
     - 4,032 < 2^12, so the second product is below 2^29
   * - angle
     - cosine interpolation, step x fraction + 2^12 entry
     - 11-bit step, 12-bit fraction, 17-bit entry
     - 17 read of 36
     - 38,391 x 2^12 + 2^22
     - below 2^28
   * - angle
     - h c, h (c - 2^17) + 2^17 h
     - 12-bit h, 17-bit c - 2^17
     - 17 read of 37
     - 4,032 x 2^17
     - below 2^29
   * - angle
     - sigma, +-b hc + 2^(f-1)
     - 17-bit +-b (2^15 at most), 17-bit hc
     - 17 read
     - 46,275 seen
     - below 2^16, shown by the angle unit testbench at full-scale parts
   * - angle
     - ``delta_magnitude``, ``delta_signed``
     - qb_top h shifted right by 1 or more
     - 29 unsigned, 30
     - below 2^29
     - the shift 25 + f - top - qb_shift is at least 1
   * - rotator
     - ``sigma_re_signed``, ``p_coefficient`` (sr - si)
     - 17-bit sigma
     - 17, 18
     - 46,275, and 2 x 46,341
     - below 2^16 and 2^17
   * - rotator
     - ``p_other_sum``, ``p_other_difference``
     - two 24-bit parts
     - 25
     - 2^24
     - -2^24 is the 25-bit minimum
   * - rotator
     - ``m_cu_re``, ``m_cu_im`` (c' u)
     - 15-bit unsigned c', 24-bit u
     - 39
     - 19,196 x 2^23
     - below 2^38
   * - rotator
     - ``m_common`` ((sr - si) w_re)
     - 18-bit coefficient, 24-bit w
     - 41
     - 92,682 x 2^23
     - below 2^40
   * - rotator
     - ``m_difference``, ``m_sum``
     - 17-bit sigma part, 25-bit sum of w
     - 41
     - 46,341 x 2^24
     - below 2^40
   * - rotator
     - ``total_re``, ``total_im``
     - 2^16 u, c' u, two products, 2^15 - 1
     - 46
     - 2^39 + 2^38 + 2 x 2^40
     - below 2^42
   * - sweep
     - ``diag_p_wide``, ``diag_q_wide`` (a -+ delta)
     - 24-bit diagonal, 30-bit delta
     - 31
     - 2^23 + 2^29
     - below 2^30, then saturated to 24 bits

G at -32768 - 32768j is part of the engine unit case (its "extreme"
subbands), but V starts from the identity there, so the sums of four
full-scale products rest on the proofs above.

Schedule and cycle budget
-------------------------

The requirements allow one rotation at most 24 core cycles from its pivot
read to the write-back of its rotated rows and eigenvectors. A rotation whose
pivot is read in cycle t runs as follows. "Registered at n" means the value
is captured at the end of cycle t+n and can be read in cycle t+n+1.

.. list-table:: One rotation, pivot read in cycle t
   :header-rows: 1

   * - Cycle
     - Work
   * - t
     - Pivot read: a_pp, a_qq and a_pq leave the register file into the angle
       unit; x = d - a, its sign and the mask of \|x\|, \|b_re\| and
       \|b_im\| are registered at 0
   * - t+1
     - Common shift (leading one of the mask) and normalization of x and b to
       16 bits
   * - t+2
     - The three squares x^2, b_re^2 and b_im^2
   * - t+3
     - \|b\|^2 and q = x^2 + 4\|b\|^2; leading one of q and of \|b\|^2;
       root table index and shifts
   * - t+4
     - r from the root table, u = \|x\| + r, and h and the top 17 bits of h^2
       from their tables, indexed by u
   * - t+5
     - \|b\|^2 h^2 and \|b\|^2 h
   * - t+6
     - t^2 shifted and limited to Q.18; cosine table entry, its step and the
       fraction; the diagonal step \|b\|^2 h is shifted and signed
   * - t+7
     - Diagonal written (a_pp down, a_qq up, a_pq zero); c - 2^17 = entry +
       step x fraction / 2^12 (floor), as one product with 2^12 times the
       entry added
   * - t+8
     - h c / 2^12, as h (c - 2^17) with h 2^17 added, and c' from c - 2^17
   * - t+9
     - sigma = round(+-b h c / 2^e) on both multiplier-adders, the rounding
       constant in the sum: for a negative x the product is formed with -b,
       in 17 bits since b can be -2^15, and the constant 2^(e-1) - 1, which
       gives exactly -round(b h c / 2^e); coefficients registered at 9
   * - t+10 to t+21
     - Twelve rotator fetches, one entry a cycle: first the two rows of A that
       the next pivot of the side reads (4 entries), then V rows 0 to 3,
       columns p and q (8 entries). Each fetch registers the coefficients
       with its operands, so the next pivot's coefficients, which arrive at
       t+22, never meet a product of this rotation. The last rotation of a
       sweep has no rows of A to update and fetches V only, in t+10 to t+17
   * - t+12 to t+23
     - Each entry written two cycles after its fetch: A entries at t+12 to
       t+15, eigenvector entries at t+16 to t+23

The last write of a rotation comes 23 cycles after its pivot read, so the
rotation occupies the 24 cycles t to t+23, and the next pivot of that side,
at t+24, finds every entry written. The A entries it reads are written by
t+15 and the diagonal at t+7. No value is passed around the register file.

The budget, against the earlier 35 cycles from pivot read to last write:
pivot read and normalization 2 cycles (earlier 3), squares 1 (3), root and
reciprocal 2 (4), the rest of the angle 5 (9), no cycle of coefficient hold
(1), 12 fetches (12), and the last write 2 cycles after its fetch (4).

Entries of A are stored for i < j only. The rotator reads a_ri for r > i as
the conjugate of the stored a_ir and writes its result back conjugated, as the
model does, so the rule for g above holds for every entry.

Both sides share the angle unit and the rotator. The receive side reads its
pivots at tau 1 + 24k and the transmit side at tau 13 + 24k (k = 0..5), as
before, so the angle unit takes one pivot every 12 cycles, and the rotator
fetches for the receive side in tau 11 + 24k to 22 + 24k and for the
transmit side in 23 + 24k to 34 + 24k: never both in one cycle.

Each side's V has one row port, which the rotator and the write-back share.
The write-back and weights read the receive side at tau 0 to 11 and the
transmit side at tau 12 to 23, and the rotator fetches no V row of a side
then: the receive side's first rotation fetches V rows from tau 15, the
transmit side's from tau 27. The unit testbench checks that the two never
meet on one port.

The eigenbasis of the slot's subband must be loaded before its first
rotation fetches V. A word read at tau n is written into the sweep's V at
tau n+3 and can be fetched from n+4. The receive side reads its eight words
at tau 9 to 16, so row r can be fetched from tau 14 + 2r; its first rotation
fetches row r at 15 + 2r. The transmit side reads at tau 22 to 29, two cycles
earlier than before, so row r can be fetched from 27 + 2r; its first rotation
fetches row r at 27 + 2r. The transmit weights read the old rows at tau 20 to
23, and the first new word replaces row 0 at tau 25. The transmit memory is
written back at tau 12 to 19 and read from 22. The transform streams the
transmit eigenbasis 55 cycles after its start, which is at tau 24 or later.

The last rotation of the receive side (pivot at tau 121) writes its diagonal
at 128 and its last eigenvector entry at 140. The receive pair is taken at
tau 137. The next receive A is copied in then, or as soon as the transform of
the next subband has formed it if a long leakage grant wait has delayed that
transform; the slot boundary waits for it. The last rotation writes no A entries. The
last rotation of the transmit side (pivot at 133) writes its last eigenvector
entry at 152, inside the slot, before the transmit write-back at tau 12 of
the next slot.

.. list-table:: Slot of 161 cycles (cycle tau from the boundary), sweep of s-1, transform of s
   :header-rows: 1

   * - tau
     - Receive side
     - Transmit side
   * - 0 to 7
     - write back V of s-2
     -
   * - 8 to 11
     - weights of s-2 queued
     - pair of s-2 taken at 11
   * - 9 to 16
     - read V of s-1, loaded at 12 to 19
     -
   * - 12
     -
     - copy in next A (s-1)
   * - 12 to 19
     -
     - write back V of s-2
   * - 20 to 23
     -
     - weights of s-2 queued, weight request at 24
   * - 22 to 29
     -
     - read V of s-1, loaded at 25 to 32
   * - 1 + 24k, k = 0..5
     - pivot of rotation k
     -
   * - 13 + 24k, k = 0..5
     -
     - pivot of rotation k
   * - from 24
     - the transform of s streams V of s for 32 cycles from its start
     - and for 32 cycles from 55 cycles after its start
   * - 137
     - pair of s-1 taken, next A (s) copied in
     -
   * - 160
     - boundary: waits for the transform of s and a free weight queue
     -

.. list-table:: Pass budget
   :header-rows: 1

   * - Item
     - Cycles
   * - First slot (reads and transform of subband 0 only)
     - 161
   * - 64 slots with sweeps
     - 10,304
   * - Last write-backs and the weight write of subband 63
     - about 34 plus the weight grant wait
   * - Measured in the unit testbench, pass 1 with random grant waits
     - 10,545
   * - Pass 2, where four leakage grants also wait 200 cycles
     - 11,060
   * - Every grant at its worst wait (see Grant waits below)
     - 10,729
   * - Requirement
     - 11,750

The leakage read of subband s is requested 92 cycles into the transform of
s-1, and the transform of s must start by tau 27 to end by the boundary. The
weight write of a subband is requested at tau 24 and must end by tau 160.
Measured in the unit testbench, the slot boundary is never held while every
leakage grant waits at most 61 cycles and every weight grant at most 127.
Each cycle beyond that holds the boundary of that slot by one cycle, so the
pass grows by the excess summed over its grants.

Grant waits
-----------

Both arbiters are fixed slots of the datapath's schedule (:doc:`datapath`,
"Arbitration"), which repeats every initiation interval of 24 cycles at two
lanes (16 at three) whether a vector is popped or not. The slot in which a
grant can come depends only on the phase of the interval. A wait is counted
from the first cycle of the request to the cycle in which the grant is high,
so a grant one cycle after the request waits 1. The figures below are for two
lanes, with three lanes given where they differ.

The packet port takes no slot from the refresh. It handles one request at a
time, so at most one memory access is pending, and the leakage and weight
memories serve it in a slot of its own (18 and 20), which no grant condition
looks at. The eigenbasis memories serve it only in a cycle the engine leaves
free. The register port therefore never lengthens a grant wait, whatever its
request rate.

Leakage read. The tracker grants the read in the cycle after ``leak_go``,
which the scheduler raises in slot 12 of every interval, and the four rows
are read in slots 14 to 17. The tracker's own updates of a vector (reads of
leak0 in slots 2 to 5, writes of leak0 with reads of leak1 in 6 to 9,
writes of leak1 in 10 to 13) have fixed slots as well, so no vector,
tracker update or register access can move or take the grant. A request
that is up in slot 12 is granted in slot 13 after 1 cycle. One that rises
in slot 13, just too late, waits for the next slot 13.

.. list-table:: Longest leakage wait
   :header-rows: 1

   * - Cycle from the request
     - Slot
     - Event
   * - 0
     - 13
     - request rises, one cycle after ``leak_go``
   * - 23
     - 12
     - ``leak_go``, the request is up
   * - 24
     - 13
     - grant
   * - 27 to 30
     - 16 to 19
     - the four rows arrive

The worst leakage wait is therefore 24 cycles (16 at three lanes, where
``leak_go`` comes every 16 cycles). After a core reset the first request
rises about when the scheduler starts its intervals, so it waits no longer.

Weight write. The scheduler checks the request in slot 2 and opens the window
if no vector of that subband lies between its pop and its last tap write
(offset 57). The grant follows in slot 4 and the eight words are written in
slots 6 to 13. In slot 2 the three vectors in flight are at offsets 2, 26
and 50, all within 57, so each vector closes the window at the three checks
after its pop. Within a frame the three vectors in flight are three
consecutive subbands, and a subband comes back only 64 vectors later, so at
most one vector can stand in the way of a request. The longest wait comes
when the request rises one cycle after a check and the vector of its
subband is popped at the end of that interval.

.. list-table:: Longest weight wait, frames of 64 vectors
   :header-rows: 1

   * - Cycle from the request
     - Slot
     - Event
   * - 0
     - 3
     - request for subband s rises, one cycle after the check
   * - 20
     - 23
     - vector of subband s popped
   * - 23, 47, 71
     - 2
     - checks find the vector at offsets 2, 26 and 50, window closed
   * - 95
     - 2
     - the vector is past its last tap write (offset 74), window open
   * - 96
     - 3
     - ``wt_go``
   * - 97
     - 4
     - grant, words written in slots 6 to 13

Without a vector of that subband in flight a weight grant waits at most 25
cycles, and gaps in the traffic only lengthen the distance between vectors of
one subband. The worst weight wait is therefore 97 cycles. At three lanes
the check is in slot 14 with the vectors at offsets 14, 30 and 46, and only
the first two are within the last tap write at 41, so a vector closes two
checks and the worst is 49 cycles.

A frame can also end early, by an order error, an rx reset or an rx clock
stop, and a vector with ``rxs_sof`` on subband 0 always starts a new frame.
If a frame ends after subband 0, 1 or 2 and the next one follows at once, a
subband comes back within three vectors. The scheduler pops it only once the
earlier vector of the subband is in its last interval in flight (offsets 48
to 71), so 72 cycles after the first at the earliest, just when the earlier
one stops closing the window. The window then stays closed for three more
checks, and the
weight grant of that subband waits up to 169 cycles. At three lanes the
second vector can pop only after the first has passed the checks, so the
worst stays at 49.

Each further such frame in a row adds 72 cycles at two lanes. A channelizer
that sends only frames of one to three vectors keeps a vector of subband 0,
1 or 2 in flight at every check, and the refresh waits for that weight
window without end. The interface defines a frame as 64 vectors, but the
receive port accepts these short frames, so this case is not covered by the
bound.

.. list-table:: Worst grant waits in cycles, two lanes (three lanes)
   :header-rows: 1

   * - Traffic
     - Leakage wait
     - Weight wait
   * - Frames of 64 vectors, any rate up to one vector per interval, any
       register-port traffic
     - 24 (16)
     - 97 (49)
   * - One frame ended after subband 0, 1 or 2 just before the request
     - 24 (16)
     - 169 for subbands 0 to 2 (49)
   * - Frames of three vectors or fewer without end
     - 24 (16)
     - unbounded for subbands 0 to 2 (49)

With every leakage grant at 24 cycles, every weight grant at 97 and those of
subbands 0 to 2 at 169, the pass takes 10,729 cycles, 1,021 under the
requirement. The leakage waits stay below the 61 cycles at which a slot
boundary is held, and the weight waits of subbands 3 to 63 below 127. The 42
cycles by which each of the three long weight waits exceeds 127 are the only
growth over the 10,603 cycles of a pass with 97 on every weight grant. With
the other waits as above, every leakage grant could wait 77 cycles, or every
weight grant 143, before the pass exceeds 11,750. The 1,021 spare cycles
also absorb 14 further short frames ahead of the weight writes of subbands 0
to 2 in one pass.

Pair choice and tap clearing
----------------------------

After the sweep, the two columns with the smallest diagonal entries form the
pair, with the lower index first on ties and c_0 < c_1. Each subband keeps a
3-bit pair record per side in registers, {0,1} after reset. If either side's
pair differs from its record, ``jac_wt_clear_taps`` is set for that subband's
weight write, and the records are updated. The records stand in a ring
that turns every cycle, so that no record needs a hold multiplexer, beside a
6-bit phase count: the record of subband s is at the head when the count
equals s. It is read in the slot that sweeps s, from tau 24 on, and replaced
at its next turn after the weights of s are requested. With G = 0 every pivot is zero, V
stays I and the pair stays {0,1}, so nothing is cleared.

Interfaces and outcomes
-----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Behaviour
   * - Leakage read
     - ``jac_leak_req`` with ``jac_leak_subband`` until ``leak_jac_grant``; the
       request drops the next cycle. The four rows are taken whenever
       ``leak_jac_valid`` arrives after the grant. The next subband is requested
       as soon as the transform has finished with G, 92 cycles after it starts.
   * - Weight write
     - ``jac_wt_req`` with subband and clear flag until ``wt_jac_grant``; then
       eight cycles of ``jac_wt_valid`` with words 0 to 7, from the cycle after
       the grant. Any wait is tolerated.
   * - Eigenbasis memories
     - The refresh uses each memory 48 cycles per slot (8 loads, 8 write-backs
       and 32 streamed reads) and always has priority. Reads land in a capture
       register at the macro's output.
   * - Register port (sel 3, 4)
     - Served in any cycle the refresh leaves that memory free. ``mem_ack``
       comes 3 cycles after the access is issued, with ``mem_rdata``, which is
       zero in every other cycle. A word index of 512 or more is acknowledged
       with zero and nothing is accessed. Nothing is answered before
       ``init_done``.
   * - ``jac_wb``
     - One-cycle pulse with ``jac_wb_subband`` when the write-back of a side
       starts, so two pulses per subband.
   * - ``refresh_enable``, ``refresh_once``
     - A pass starts when the engine is idle and either is set. A
       ``refresh_once`` pulse during a pass is kept and runs one more pass.
       Clearing ``refresh_enable`` lets the running pass finish.
   * - ``passes``, ``pass_cycles``
     - ``passes`` counts completed passes and wraps at 16 bits.
       ``pass_cycles`` holds the cycles from start to end of the last pass,
       saturating at 65,535.

When requests meet:

* A register-port read of an eigenbasis never delays the refresh. The
  write-back goes ahead, and its ``jac_wb`` pulse arrives at the register
  block before any read that could see the new words is acknowledged, so the
  register block can mark the read torn.
* A register-port write to an eigenbasis is overwritten by the next
  write-back of that subband. If it lands between the transform's reads of
  the subband and the sweep's load in the next slot, the sweep starts from
  the written word, while A was formed from the old one.
* A register-port access that finds its memory busy waits for the next free
  cycle. The longest wait is 32 cycles, during the transform's stream.

Initialisation
--------------

After every reset the engine writes the identity into all 512 words of both
eigenbasis memories (512 cycles, both at once) and then asserts ``init_done``.
The pair records reset to {0,1}. No refresh starts and no register-port access
is answered before ``init_done``.

Register files
--------------

The register files of the engine load through integrated clock gates
(``fbc_clock_gate``) instead of a hold multiplexer per bit, 78 gates in all.
Every gate takes the engine's ``test_enable``, which the top ties to
``test_mode``, and forces its clock on in test mode. Only the pair records
run on the ungated clock, since their ring turns every cycle.

.. list-table::
   :header-rows: 1

   * - Register file
     - Bits
     - Clock gates
     - Written from
   * - Sweep diagonal, 4 entries per side
     - 8 x 24
     - one per entry
     - the next A, or the diagonal step of p or q
   * - Sweep upper entries, 6 per side
     - 12 x 48
     - one per entry
     - the next A, or one bus that carries zero when the pivot is cleared and
       the rotated entry otherwise
   * - Sweep eigenvectors, 16 per side
     - 32 x 32
     - one per entry
     - four buses, one per half of the rows and column parity, each with the
       loaded word or the rotated entry
   * - Transform G
     - 16 x 32
     - one per row
     - the leakage read
   * - Transform B, a shift register per row
     - 16 x 36
     - one per half of the rows
     - the accumulators, one column at a time, and turning in the A phases
   * - Transform kept columns p and q, rings of four rows
     - 8 x 32
     - two per column, one of them for entry 2
     - the stream at entry 3, the correction at entry 2
   * - Transform next A
     - 384
     - one per result slot (5)
     - the accumulators
   * - Transform block masks of G and B, correction coefficients
     - 15, 17 and 64
     - one each (4)
     - the leakage read, the B results, the Gram terms
   * - Weight queue
     - 8 x 64
     - one
     - the sweep's row port, and turning on each sent word
   * - Capture and write-data words of both eigenbasis memories
     - 4 x 64
     - one each
     - the memories, the write-back, the identity, the register port
   * - ``passes``, ``pass_cycles`` and the correction count
     - 36
     - one
     - the end of a pass
   * - Old pair record
     - 6
     - one
     - the head of the pair-record ring

The sweep shares its read ports where the schedule keeps their users apart.
The diagonal has two read ports, addressed by the pivot read and, 7 cycles
later, by the diagonal step. Pivots come every 12 cycles, so the two never
meet. The upper entries have two read ports per side, each choosing one of
six entries, followed by a choice of side. A pivot read takes the first port
of its side. The rotator fetches a side's A 10 to 13 cycles after that side's
pivot read and the side's next pivot comes 24 cycles after it, so in a pivot
cycle the rotator reads only the other side's ports or V.

The write buses are shared in the same way. A pivot is cleared 7 cycles after
its read and rotated A entries are written 12 to 15 cycles after it, so a
clear and an A write never fall in one cycle and the upper entries take both
from one bus. A load of V and a rotator write can land in one cycle, but the
load then writes row r + 2 while the rotator writes row r, so they never
meet on the bus of one half of the rows.

Verification and size
---------------------

``tests/unit_jacobi.sh`` builds ``tb/unit/jacobi_tb.sv`` with the simulator and
runs it from the repository root. The testbench checks the identity after
reset. It runs two single passes with random leakage and weight grant waits and
random register-port reads, and compares every eigenbasis word, weight word and
tap-clear flag with ``tests/cases``. Those files are written by
``model/gen_jacobi_cases.py`` and include zero couplings, near-equal
eigenvalues, full-scale entries and ten subbands whose pair changes in pass 2.
In the second pass four leakage grants wait 200 cycles, so those transforms
start at a held slot boundary. It measures every rotation from its pivot read
to its last write (FIGURE ``rotation_cycles``, at most 24) and checks that
the write-back never reads a row port in a cycle where the rotator fetches V
from it. Finally the testbench reads both eigenbases back through the
register port. After a second reset it runs pass 1 again with every grant at
its worst wait from Grant waits (leakage 24, weight 97, subbands 0 to 2 at
169) and compares it with the same files. Every pass must end within 11,750
cycles. The current result is 1302 checks passed and none failed, with a
worst rotation of 23 cycles and passes of 10,545, 11,060 and 10,729 cycles
(FIGURE ``pass_cycles_worst_wait``). With every leakage grant at 78 cycles
the worst-wait pass takes 11,785 cycles and fails, and so it does at 11,796
with every weight grant at 144.

The same script runs ``tb/unit/jacobi_grants_tb.sv``, which puts the
scheduler, the tracker and the spatial unit under the heaviest traffic: a
vector waiting at the receive crossing in every interval, a register-port
access to leak0, leak1 or the weights pending in every cycle, and leakage and
weight requests at random phases, half of the weight requests for the
subband that the crossing offers next. It fails on every grant that waits
longer than the bound above and also checks that the longest wait seen
reaches the bound, at two and three lanes, with frames of 64 vectors and
with frames that end after subband 0 to 2 (FIGURE ``leak_grant_wait`` and
``weight_grant_wait``: 24 and 97, 24 and 169 with short frames, 16 and 49 at
three lanes). Run by hand with ``+short_percent=100 +short_repeat``, every
frame is short, and at two lanes the run ends with a weight request of
subband 0 open since cycle 2,144.

``tests/unit_angle.sh`` runs ``tb/unit/angle_tb.sv`` on 4,000 pivots from
``model/gen_angle_cases.py``, which takes them through the model's
``angle()``: random pivots and the edge cases (b zero or normalizing to zero,
x zero and of both signs, full-scale parts, a part at -2^15 after the shift
with x < 0, both exponents, the top cosine interval). Pivots come 12 cycles
apart or more, with the inputs valid only in the pivot read cycle, and the
bench checks the diagonal step at t+7, the coefficients at t+10 and that they
hold until the next ones. The current result is 12,001 checks passed.

The engine was reworked for area after release 1.0, with the schedule and
every result unchanged. The register files load through clock gates, the
sweep shares its diagonal read ports, splits its upper-entry read ports by
side and writes its entries from shared buses, the rotator and the angle
unit take narrower operands, B is normalized without general saturation, the
kept columns turn in rings, and the correction subtracts inside the
multiply-accumulators.

The table gives the cells at commit d13cf56, from synthesis of the whole block
at the slow corner with its modules kept, with each clock gate counted in the
module that holds it. The release 1.0 column was counted on the engine
synthesized alone. The same run as the new column counts 58,563 cells for the
release 1.0 engine, with 8,248 in the angle unit and 11,014 in the rotator, so
both of these shrank in the rework, although the table shows them larger. Flat,
synthesis counts 76,884 cells for the whole block at d13cf56, against 89,176 in
release 1.0, and the estimate meets 8.51 ns with 0.27 ns to spare.

.. list-table:: Cells by module (slow corner, each module's own logic and clock gates)
   :header-rows: 1

   * - Module
     - Release 1.0
     - d13cf56
   * - Transform, without its multiply-accumulators
     - 12,671
     - 7,659
   * - Two multiply-accumulators
     - 8,058
     - 8,840
   * - Angle unit
     - 7,676
     - 8,144
   * - Rotator
     - 10,069
     - 10,314
   * - Sweep, without angle unit and rotator
     - 11,843
     - 8,296
   * - Control, memory ports and weights
     - 4,934
     - 3,462
   * - Engine
     - 55,251 (6,401 flip-flops)
     - 46,715 (6,393 flip-flops, 78 clock gates)

The plan allowed about 13,000 cells for the refresh engine, and the block's
ceiling is 63,000 ("Size" in the specification), so the block is still 13,884
cells over it. Most of the engine is in the multipliers and in the register
files. The multipliers are six of 16 x 17 bits in the multiply-accumulators,
five in the rotator (two of 15 x 24, one of 18 x 24 and two of 17 x 25) and
three in the angle unit (15 x 15, 18 x 18 and 17 x 18). The register files hold
the working V of both sides (1,024 bits), the working A of both sides and the
next A (768 and 384 bits), G and B (512 and 576 bits), the weight queue and the
pair records.
