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

* The transform unit (``fbc_jacobi_transform``) reads the eight eigenbasis
  words of each side into its own registers and receives G through the leakage
  read. On two complex multiply-accumulators it computes B = V_rx^H G and
  B = V_tx^H G^H (64 products per side), block-normalizes B and forms the 10
  upper entries of A = B B^H (40 products per side). It also makes the
  orthonormality correction described below. That is 120 issue cycles, and the
  result is ready 123 cycles after the start.
* The sweep unit (``fbc_jacobi_sweep``) holds the working A and V of both sides.
  At the slot boundary the receive side's next A and V are copied in. The
  transmit side follows 12 cycles later, so the two sides run 12 cycles apart
  and share one angle unit and one rotator.
* After the last rotation of a side, its eight eigenbasis words are written
  back. The chosen columns of both sides go to an eight-word weight buffer,
  which is written through the weight port while the next subband is swept.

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
       [2^14, 2^15) (right shift at most 2 with rounding, left shift at most 4)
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
cycle on six real multipliers (17 x 24 bits). After the rotation a_pq is set to
zero, and the diagonal moves by t|b|, with a_pp down and a_qq up for x = d - a
>= 0.

The angle unit (``fbc_jacobi_angle``) is an 18-stage pipeline:

#. x = d - a. x and b are normalized by one common shift to 16 bits.
#. r = sqrt(x^2 + 4|b|^2) comes from a 96-entry table rounded up, and
   h = 2 / (|x| + r) from a 64-entry table rounded down, so t = |b| h <= 1.
#. t^2 = |b|^2 h^2 in Q.18, and c = 1 / sqrt(1 + t^2) is interpolated from a
   65-entry table.
#. sigma = sign(x) b h c and c' = 1 - c are rounded to Q.16.

Because sigma is b h c and c^2 (1 + t^2) = 1 by construction, c^2 + |sigma|^2 = 1
to the table interpolation (2e-5 at worst) and the final rounding. The table
error only changes the angle, by up to about 1%. That leaves a residue of the
pivot, which the next refresh removes, since each refresh continues from the
stored V. If a_pq == 0 exactly, or b normalizes to zero, the coefficients are
forced to zero and the diagonal is left unchanged.

Keeping V orthonormal
---------------------

Rounding V to Q1.14 after every rotation makes V^H V drift from I like a random
walk. The engine corrects it with one first-order Bjorck step per pass,
V <- V (I - E/2) with E = V^H V - I, restricted to one column pair of one side.
The pass number mod 12 selects the side (bit 0) and the pair (the rest, in sweep
order). The transform computes |v_p|^2, |v_q|^2 and v_p^H v_q from the loaded V
(12 products) and rewrites columns p and q (16 products). The covariance is
formed from V before the correction. An exact identity gives E = 0 and is left
as it is.

.. list-table:: Model study (8 subbands x 600 refreshes, slowly changing coupling)
   :header-rows: 1

   * - Figure
     - With correction
     - Without
   * - Largest entry of V^H V - I
     - 8.5e-4
     - 7.2e-3 and growing

Schedule and cycle budget
-------------------------

A rotation whose pivot is read in cycle t has its diagonal written at t+12 and
its coefficients latched at t+19. The rotator fetches its outputs in cycles t+20
to t+31 and writes each three cycles after the fetch. The first output is the
entry of A that the next pivot of that side reads, so that pivot can be read at
t+24. A side therefore issues a rotation every 24 cycles. Its last eigenvector
entry is written at t+34 (t+30 for the last rotation, which has no A rows to
update).

.. list-table:: Slot of 161 cycles (cycle tau from the boundary)
   :header-rows: 1

   * - tau
     - Receive side, subband s-1
     - Transmit side
   * - 0
     - copy in next A and V
     - subband s-2: last entries land by tau 2
   * - 1 to 8
     - read V of subband s
     -
   * - 4 to 11
     -
     - write back V of subband s-2, weights of s-2 buffered, weight request
   * - 12
     -
     - copy in next A and V (subband s-1)
   * - 13 to 20
     -
     - read V of subband s
   * - 1 + 24k, k = 0..5
     - pivot of rotation k
     -
   * - 13 + 24k, k = 0..5
     -
     - pivot of rotation k
   * - 152 to 159
     - write back V of subband s-1
     -
   * - 160
     - boundary: waits for the transform of s and a free weight buffer
     -

.. list-table:: Pass budget
   :header-rows: 1

   * - Item
     - Cycles
   * - First slot (reads and transform of subband 0 only)
     - 161
   * - 64 slots with sweeps
     - 10,304
   * - Last transmit write-back and the weight write of subband 63
     - about 10 plus the weight grant wait
   * - Measured in the unit testbench with random grant waits
     - 10,498 and 10,515
   * - Requirement
     - 11,750

The leakage read of subband s is requested 92 cycles into the transform of
s-1, and that transform ends by cycle 147 of its slot. So a leakage grant can
wait about 70 cycles before the slot boundary is held. The weight write of a
subband is requested at cycle 5 and must end by cycle 160, so a weight grant
can wait about 145 cycles. A longer wait holds the slot boundary, and the pass
grows by that amount.

Pair choice and tap clearing
----------------------------

After the sweep, the two columns with the smallest diagonal entries form the
pair, with the lower index first on ties and c_0 < c_1. Each subband keeps a
3-bit pair record per side in registers, {0,1} after reset. If either side's
pair differs from its record, ``jac_wt_clear_taps`` is set for that subband's
weight write, and the records are updated. With G = 0 every pivot is zero, V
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
     - The refresh uses each memory 16 cycles per slot and always has
       priority. Reads land in a capture register at the macro's output.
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
* A register-port write to an eigenbasis between the refresh's read and
  write-back of that subband is overwritten by the write-back.
* A register-port access that finds its memory busy waits for the next free
  cycle. The longest wait is 8 cycles.

Initialisation
--------------

After every reset the engine writes the identity into all 512 words of both
eigenbasis memories (512 cycles, both at once) and then asserts ``init_done``.
The pair records reset to {0,1}. No refresh starts and no register-port access
is answered before ``init_done``.

Verification and size
---------------------

``tests/unit_jacobi.sh`` builds ``tb/unit/jacobi_tb.sv`` with the simulator and
runs it from the repository root. The testbench checks the identity after
reset. It runs two single passes with random leakage and weight grant waits and
random register-port reads, and compares every eigenbasis word, weight word and
tap-clear flag with ``tests/cases``. Those files are written by
``model/gen_jacobi_cases.py`` and include zero couplings, near-equal
eigenvalues, full-scale entries and ten subbands whose pair changes in pass 2.
Finally it reads both eigenbases back through the register port. The current
result is 1037 checks passed and none failed.

A quick count with the open synthesis tool, mapped to the kit's slow library
without scan, gives about 94,000 cells, 9,303 of them flip-flops. That is far
above the 13,000 planned. In this flow one 16 x 16 multiplier maps to 1,668
cells, and the engine has 24 multipliers: 8 in the transform, 6 of 17 x 24 in
the rotator and 10 smaller ones in the angle unit. The rest is the working and
next register files of A, V, G and B, and their read multiplexers. No timing
run has been made. The paths most at risk are the 17 x 24 products in one
rotator stage, the normalized B operand path in the transform, and the
leading-one search and shift in stage 6 of the angle unit.
