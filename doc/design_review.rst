Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who got only the requirements and the plan. Each of them worked concrete cases
through it and reported only faults they could show with a failing case. A
second reading of the plan later added the cases S1 to S5. Every fix below is in
the specification, and no requirement was eased to make a case pass.

Bench runs are named as in :doc:`verification`. "Model" means the recorded
study of the reference model (``runs/model-refresh.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sweep that starts from the identity every time leaves the chosen pair far
       from the least-coupled one (8 to 78 times the minimum coupled power), and
       two or three cold sweeps cost 20,000 to 29,000 cycles against 11,750.
     - serious
     - Every refresh starts from the subband's stored eigenbasis: the engine forms
       V^H R V on two complex multiply-accumulators while it sweeps the previous
       subband. The refresh budget was redone at 160 to 176 cycles per subband.
     - Model study; bench ``refresh`` (FIGURE refresh_cycles)
   * - R2
     - The receive covariance x x^H contains the donor, so the receive weights can
       null the donor. The transmitted vectors lie in the span of two weights, so no
       transmit statistic ranks the other two directions.
     - serious
     - A low-level QPSK probe on all four transmit antennas. The tracker averages
       G = <x q^H> at the loop delay, and both sides' covariances come from G.
     - Model study with a donor; bench ``refresh``
   * - R3
     - A refresh could rotate a weight's phase or swap the two streams while the
       subband's taps still model the old coupling, losing cancellation for frames.
     - serious
     - No phase normalization, columns keep position and phase. A change of pair
       membership clears the subband's taps in the same write as the new weights.
     - Model study (forced crossing); bench ``refresh`` (taps read back zero)
   * - R4
     - A full receive crossing treated as a refusal that waits for the next frame
       start either deadlocks or loses 55 vectors a frame.
     - serious
     - A full crossing is plain back-pressure. Only reset, hold, stop or a subband
       order error make the port wait for the next frame start.
     - Bench ``workload`` (valid held high, FIGURE vector_cycles)
   * - R5
     - The receive clock stops after subband 30 and a stop request follows. The
       scheduler waits for subband 31 forever and never acknowledges.
     - serious
     - The scheduler closes out a partial frame and parks whenever the receive
       domain is held or its crossing is flushed.
     - Bench ``sup_stop``
   * - R6
     - The receive clock stops and restarts during a core stop. The frozen core
       half never sees the flag drop, then reads a jumped pointer as 13 entries.
     - serious
     - The always-on part holds rx and tx in reset for the whole core stop, closes
       the gate only after both core halves see their peers down, and releases the
       holds only after the gate reopens.
     - Bench ``sup_stop``
   * - R7
     - At a core stop, subbands 0 to 2 of the next frame already sat in the
       receive crossing and were relayed after the stop as a short frame.
     - serious
     - The park request reaches the receive port first, which stops accepting at
       the frame boundary. The scheduler parks after the last vector before it.
     - Bench ``sup_stop``, ``stops4``
   * - R8
     - Each regional reset release stage is a scan flop, so a 0 shifting through
       it clears its region during shift.
     - serious
     - A ``test_mode`` bypass after every release stage.
     - Scan shift simulation
   * - R9
     - The up flag synchronizer had one flop, one stage shorter than a pointer's,
       so the ordering claim was false and the crossing check rejects it.
     - serious
     - Pointer synchronizers have three flops and the flag two. The reader gates
       its empty and full tests with the synchronized flag in the same cycle.
     - Sign-off crossings; bench ``reset_rx``, ``reset_tx``
   * - R10
     - The drawn floorplan did not fit, stacked macro rows with narrow channels
       fail global route on this kit, and no signal can cross an SRAM north to
       south.
     - serious
     - Rows of two 784 um macros with a 100 um corridor, tap memories turned in two
       facing columns at the east edge, 40 um halos, pins facing their users.
     - Global route without overflow; floorplan check in CI; layout picture
   * - M1
     - A packet read of a subband's eigenbasis can overlap its rewrite and return
       two refreshes mixed.
     - minor
     - Replaced by S1: the read is flagged as torn and repeated by the reader.
     - Bench ``eig_read``
   * - M2
     - Eight equal chains each inside one domain cannot exist, and shift-mode port
       registers on the small trees could sit far from the mean arrival.
     - minor
     - Chains start and end in the core domain and cross domains through lockup
       latches, lengths within 5%.
     - Scan shift simulation; sign-off clocks in shift
   * - M3
     - A core reset during a stop cleared the stop handshake and reopened the gate
       while the request was still high.
     - minor
     - The handshake is reset by ``cfg_rst_n``, synchronized into the always-on part.
     - Bench ``sup_stop``
   * - M4
     - The unit table summed to 29,400 cells, not 31,500, and the crossing estimates
       were low.
     - minor
     - Table corrected. The planned size is corrected after the first synthesis if
       the design is off it.
     - First synthesis count (``runs/``)
   * - M5
     - The synchronizer failure-rate formula was cited from the wrong section of the
       reference.
     - minor
     - Cited from Section II-B.
     - None needed
   * - M6
     - With buffers every 200 um the core tree to the far corner would pass 3.0 ns.
     - minor
     - The core trunk is buffered every 500 to 800 um on Metal4 and Metal5 with a
       non-default rule.
     - Tree report per clock

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Write-back waits while a packet read of the same eigenbasis is open. A reader
       that holds ``pkt_out_ready`` low for 10 us costs up to 1,175 cycles of the 486
       cycles of refresh slack, and a cfg reset during the read leaves the engine
       waiting forever.
     - serious
     - Write-back never waits for a packet read. A write-back to the subband being
       read sets the torn flag in STATUS, and the reader repeats the read. There is
       no read state that a cfg reset could leave open.
     - Bench ``eig_read``
   * - S2
     - An LMS write of a vector in flight lands after a weight change has cleared the
       taps, restoring taps learned for the old eigenvectors.
     - serious
     - The weight write and tap clear of a subband wait until no vector of that
       subband is between its first weight read and its last tap write. A later
       probe of the scheduler found that a request rising one cycle after the
       conflict check was granted against the subband of the request before
       it. The window now goes only to a request that is up at the check.
     - Bench ``refresh`` (taps read back zero under traffic); datapath unit
       testbench (late weight request)
   * - S3
     - The stop sequence saw the transmit crossing empty while the last vector sat in
       the transmit port's output register with ``txs_ready`` low. The hold then
       dropped it.
     - serious
     - The transmit port reports idle (crossing empty and output register
       transferred) through a synchronizer, and the hold waits for it.
     - Bench ``sup_stop`` (slow transmitter)
   * - S4
     - With the channelizer quiet between frames, the receive port never saw the
       frame start at which it was to stop, so the acknowledge never came.
     - serious
     - The receive port stops at once when it is between frames, resynchronizing or
       just out of reset, and reports parked without waiting for ``rxs_sof``.
     - Bench ``sup_stop`` (idle source)
   * - S5
     - After a core reset, weights, taps, history and leakage had no defined contents,
       and the first weights arrive over four frames later.
     - serious
     - After every core reset the block writes identity eigenbases, matching weights
       and zero leakage, taps and history, and accepts no vector or memory access
       until that is done.
     - Bench ``reset_core``

Review of the rotation schedule
-------------------------------

The schedule that brings one rotation within 24 cycles (:doc:`spec/jacobi`,
"Schedule and cycle budget") changed the architecture of the refresh engine,
so it went to a reviewer who got only the requirements and that plan. The
cases below are the faults reported, with the schedule as the plan stood
then (coefficients at t+11, last write at t+24).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Pivot read in cycle t and last write at the end of t+24: counted by the
       cycles it occupies, the rotation takes 25, and the last eigenvector
       write of one rotation falls in the cycle of the next pivot read of its
       side.
     - serious
     - Root, reciprocal and the h^2 table share one cycle, so the coefficients
       come at t+10 and the last write at t+23. A rotation occupies the cycles
       t to t+23.
     - Jacobi unit testbench (FIGURE rotation_cycles, limit 24); angle unit
       testbench (exact output cycles)
   * - J2
     - With one coefficient register, the last product of a rotation (fetched
       at t+22, multiplied at t+23) would take the other side's coefficients,
       which arrive at t+23.
     - serious
     - Each fetch registers the coefficients with its operands, so a product
       never sees the next pivot's. The plan now says so.
     - Jacobi unit testbench (every eigenbasis word of two passes against the
       model)
   * - J3
     - A is 24 bits a part. Right after reset, a uniform full-scale G (rank
       one) gives a diagonal of 2^23 - 512 everywhere, and the first rotation
       pushes a_11 to twice that.
     - moderate
     - None in this change. The rotator and the diagonal update saturate, as
       the model does, so nothing wraps. A run of the model on that case
       gives weights that couple 1.4% of the largest eigenvalue after the
       first refresh and under 4e-9 from the second on. Rounding A by 12 bits
       would remove the case but changes the arithmetic; it stays open.
     - Model run ``model/study_saturation.py``
   * - J4
     - A leakage grant that waits 200 cycles starts the transform of the next
       subband after tau 137, where the plan copies the next receive A in.
     - serious (plan)
     - The copy-in waits until the transform has formed that A, and the slot
       boundary waits for the copy-in, as the engine already did. The plan
       now says so.
     - Jacobi unit testbench, pass 2 (four leakage grants wait 200 cycles)
   * - J5
     - A part of b normalized to -2^15 with x < 0: -b does not fit 16 bits.
     - moderate
     - -b is formed in 17 bits.
     - Angle unit testbench (a case with b_re at -2^15 after the shift and
       x < 0)
   * - J6
     - For entries of A stored above the diagonal, the plan's rule for g has
       the wrong conjugation.
     - moderate (plan)
     - The engine reads a_ri for r > i as the conjugate of the stored a_ir and
       writes its result back conjugated, as the model does. The plan now says
       so.
     - Jacobi unit testbench
   * - J7
     - The pass budget holds only while leakage grants wait under about 70
       cycles and weight grants under about 125. A 90-cycle wait on every
       leakage grant gives 11,779 cycles against 11,750.
     - moderate
     - The worst waits are derived from the arbiters' slots
       (:doc:`spec/jacobi`, "Grant waits"). With frames of 64 vectors and
       any register-port traffic a leakage grant waits at most 24 cycles and
       a weight grant at most 97. After a frame that ends at subband 0 to 2,
       the weight grant of that subband waits up to 169. With every grant at
       these waits a pass takes 10,729 cycles. Frames of three vectors or
       fewer sent one after another, which the interface excludes but the
       receive port accepts, hold the weight write of subband 0, 1 or 2 off
       without end at two lanes. That case stays open.
     - Jacobi unit testbench (worst-wait pass, limit 11,750, FIGURE
       pass_cycles_worst_wait); grant-wait testbench at two and three lanes
       (FIGURE weight_grant_wait); the short-frame case is open (listed in
       the README)
   * - J8
     - A core reset in mid-pass leaves stored weights that disagree with the
       pair records, which reset to {0, 1}.
     - none
     - After every core reset the block writes the weights of the identity
       eigenbases (case S5), which match the reset records.
     - Bench ``reset_core``
   * - J9
     - The plan's multiplier count and widths for the angle unit and rotator
       did not match its schedule.
     - minor
     - Corrected in the plan.
     - None needed
   * - J10
     - The leakage request was given as 90 and as 92 cycles into the
       transform.
     - minor
     - 92, once.
     - None needed
   * - J11
     - If the 16-bit ``passes`` counter chose the orthonormality correction,
       its wrap would skip eight steps of the mod-12 sequence.
     - minor
     - The engine keeps its own count modulo 12; the plan now says so.
     - None needed
