Verification
============

The top-level testbench (``tb/jijiga_fbc_tb.sv``, top module ``jijiga_fbc_tb``)
instantiates the design as ``dut`` with ``LANES`` at its default and drives it
only through its ports. It runs the four clocks at their own periods
(``core_clk`` from ``+period_ns``, ``rx_clk`` and ``tx_clk`` at 16.276 ns,
``cfg_clk`` at 40 ns) with unrelated phases, plays the channelizer on the
receive port, the transmitter on the transmit port and the supervisor on the
packet port and the stop handshake. Every vector that leaves the transmit port
is compared bit for bit with a reference model of the per-vector arithmetic,
``tb/fbc_ref_pkg.sv``, which was written from the specification and not from
the RTL.

The bench reads no internal signal, overrides no parameter, writes no file and
uses no DPI. It reads the refresh test data from ``tests/cases`` with
``$readmemh``. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and every
failed check prints a ``BENCH ERROR`` line first. Each run has a watchdog of
1.5 ms of simulated time (6 ms for ``refresh``), and every wait in the bench
has its own bound.

Running
-------

``tests/run_bench.sh`` builds the bench once into ``build/bench/`` and runs
every entry below from the repository root, with ``+period_ns=8.51`` appended
as the sign-off does. It prints one line per run with its result, the
figures, and a final ``N passed, M failed``. The sign-off takes the
same twelve plusargs entries.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Simulated core cycles
   * - ``+test=workload``
     - about 94,000
   * - ``+test=reset_core``
     - about 30,000
   * - ``+test=reset_rx``
     - about 20,000
   * - ``+test=reset_tx``
     - about 20,000
   * - ``+test=reset_cfg``
     - about 37,000
   * - ``+test=clock_stop``
     - about 25,000
   * - ``+test=sup_stop``
     - about 38,000
   * - ``+test=stops4 +seed=1``, ``+test=stops4 +seed=2``
     - about 20,000 and 16,000
   * - ``+test=refresh``
     - about 395,000
   * - ``+test=eig_read``
     - about 60,000
   * - ``+test=pkt``
     - about 35,000

All twelve runs take about 10 s together in Verilator, as the sign-off runs
them, and about 25 s in ``tests/run_bench.sh``.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 12 30 34 24

   * - Run
     - What it does
     - What it checks
     - Covers
   * - ``workload``
     - Random register settings, ``rxs_valid`` held high and ``txs_ready``
       high for six frames with refresh passes back to back and
       ``GAIN_LIMIT`` at 255, then a lower ``GAIN_LIMIT`` and one
       ``refresh_once`` pass under traffic, then four frames with the tracker
       on and random weights and taps written into six subbands, then a
       transmitter stalled for 2,000 to 4,000 core cycles.
     - Every transmitted vector against the model, core cycles per accepted
       vector (at most 36), ``PASS_CYCLES`` against the bench's own count and
       11,750, ``PASSES`` stepping by one, leakage, taps and history read back
       against the model, no ``TX_DROPS`` while the transmitter is ready,
       ``STATUS`` clear of ``rx_down``, ``tx_down`` and ``parked``,
       ``rf_gain`` at every frame end against the model (below), also for
       frames whose vectors were dropped. With the transmitter stalled the
       receive rate must stay within 36 cycles per vector and ``TX_DROPS``
       must equal the number of vectors the scoreboard saw dropped.
     - Throughput and refresh targets, R4, per-vector arithmetic, R2 (tracker
       arithmetic).
   * - ``reset_core``
     - Three core resets in mid-traffic (long, short, a few cycles), a packet
       read during each and a packet byte in the first cfg cycle after each.
     - ``0x02`` with zero data during reset and initialisation,
       ``rf_gain_valid`` low in reset, outputs equal to the model restarted
       from reset (identity weights, zero taps and history, frame counter
       from zero), the stream resuming at a frame start within two frames,
       history read back.
     - Each reset alone, core initialisation, R9.
   * - ``reset_rx``
     - Four rx resets in mid-frame (one with the channelizer restarting its
       frame so that a sof is offered in the first rx cycle after the
       release) and one subband order error, with random transmitter stalls.
     - ``rxs_ready`` low while ``rx_rst_n`` is low, the first sof accepted
       after the release being the first vector through, no gap inside a
       transmitted frame, no corrupted vector, resumption within two frames,
       ``rf_gain`` of every frame including the ones cut short.
     - Each reset alone, R4 resynchronization, R9.
   * - ``reset_tx``
     - Four tx resets in mid-traffic, one of them while a vector is stalled
       at the pins.
     - ``txs_valid`` low in reset, ``STATUS.tx_down`` during a long reset and
       clear after, the first vector after each reset being a sof,
       resumption within two frames.
     - Each reset alone, R9.
   * - ``reset_cfg``
     - Nine cfg resets cutting a ``GAIN_LIMIT`` write after 0 to 6 request
       bytes, while its response is awaited and after one response byte,
       with traffic running; a read in the first cfg cycle after each.
     - ``pkt_in_ready`` and ``pkt_out_valid`` low in reset, the first request
       answered with ``0x00`` and the right data, no stale response, the
       register holding the old or the new value, streams untouched (no
       loss allowed), tracker leakage read back against the model,
       ``rf_gain`` of every frame under the old or the new ``GAIN_LIMIT``.
     - Each reset alone, packet protocol on reset.
   * - ``clock_stop``
     - Four short clock gaps that must not be detected, stops of ``rx_clk``,
       of ``tx_clk``, of both, and two more random ones.
     - Detection within 64 core cycles (below), ``STATUS.rx_down`` or
       ``tx_down``, no loss on short gaps, the first sof accepted after an
       rx restart being the first vector through, resumption within two
       frames.
     - Clock-stop detection target, two-frame recovery.
   * - ``sup_stop``
     - Supervisor stops mid-frame, with the channelizer idle between frames,
       with a slow transmitter, after an ``rx_clk`` stop mid-frame, with rx
       and tx clock stops and reset pulses inside the stop, with a core
       reset inside the stop, and twice with the transmitter stalled through
       the drain wait (one vector left, then three); packet reads issued
       while stopped.
     - Four-phase handshake order, acknowledge within two frames, rx stopping
       after subband 63, every accepted vector transmitted before the
       acknowledge, ports held while stopped, the stalled vector kept, no
       lost or repeated vector outside the rx-stop case, a request waiting
       for the restart, ``sup_stop_ack`` staying high through a core reset,
       the acknowledge within 34 core cycles of the last transmit transfer.
     - R5, R6, R7, M3, idle-channelizer case.
   * - ``stops4`` (two seeds)
     - Four stops and restarts at random phases, drawn from rx, tx and both
       clock stops and supervisor stops, at least one of each kind. Each
       supervisor stop stalls the transmitter on the last vector through the
       drain wait.
     - No vector lost, repeated or corrupted outside the stop windows, each
       domain whole again within two frames, the acknowledge within 34 core
       cycles of the last transmit transfer.
     - Stop and restart target.
   * - ``refresh``
     - Loads the leakage of ``jacobi_g.hex``, runs pass 1 under traffic,
       loads ``jacobi_g2.hex`` and runs pass 2 while quiet. After a core
       reset it loads the two cases of ``refresh_rounding.hex`` and runs
       one more pass from the identity.
     - Eigenbases and weights of a subset of subbands against
       ``jacobi_pass1.hex`` and ``jacobi_pass2.hex``, every subband's
       weights through the stream, each subband switching once from the old
       set to the new one, taps cleared in the subbands of
       ``jacobi_clear2.hex`` after LMS made them non-zero, other taps kept,
       ``rf_gain`` of every frame, all 24 words of the two rounding cases.
     - R1 (with the reference data), R3.
   * - ``eig_read``
     - Eigenbasis reads across a write-back, after a write-back, with no
       refresh running, and cut by a cfg reset.
     - ``STATUS.eig_read_torn`` set and clear as specified, pass time within
       64 cycles of a quiet pass and 11,750, the pass completing once
       through a cfg reset.
     - M1.
   * - ``pkt``
     - Reset values, register fields, every memory window, back-pressure and
       gaps in requests, requests back to back across eight supervisor stops
       (memory reads, tap writes and read-back, a register read after a
       memory access), unmapped addresses, bad commands, a core reset.
     - Response framing and status, held half 0 on 64-bit windows and
       immediate commit on taps, no effect of refused writes, every answer
       across a stop its own, ``pkt_in_ready`` low from the last request byte
       until the last response byte.
     - Packet protocol.

How outputs are checked
-----------------------

The receive monitor records every accepted vector with its time and the
register settings meant for it. For each vector taken at the transmit port
the scoreboard first predicts the next accepted vector with the model. If it
matches, the model commits the vector: LMS update, history push and tracker
update, in that order, with the frame counter stepping on each sof. Outside
a stop or reset window this is the only way forward, so a lost, repeated,
reordered or corrupted vector fails at once.

While the transmitter is stalled in ``workload``, a vector that meets a full
transmit crossing is processed and dropped. The scoreboard then walks forward
through the accepted vectors, committing each skipped one to the model as the
core would, until one predicts the transmitted vector, and counts the skipped
ones against ``TX_DROPS``.

Inside a window, opened a little over a frame's worth of vectors before a
disturbance and closed when the stream is whole again, the scoreboard may
skip accepted vectors, but only to resume at a sof, and a transmitted frame
may end early. It never allows a gap inside a transmitted frame. Vectors that
the core processed while tx was down are not seen, so the frame counter may
advance by up to the number of skipped sof vectors. Runs with tx disturbances
(``reset_tx``, ``clock_stop``, ``stops4``) therefore keep LMS and the tracker
off: with zero taps the history does not reach the output and the model needs
no state beyond the frame counter.

After a core reset the registers return to their reset values, so the tracker
and the refresh run before the bench can write ``CONTROL`` again. The bench
makes the channelizer send zero vectors from the frame before the reset until
that write has completed, which keeps the leakage at zero and the weights at
identity, and compares vectors accepted after the reset with a fresh model.
The same is done in the stop with a core reset inside.

The gain word is checked in ``workload``, ``reset_rx``, ``reset_cfg`` and
``refresh``, where every vector the core pops also reaches the scoreboard.
The model keeps the two frame sums of the datapath specification: ``|Re e|`` +
``|Im e|`` of both streams, and the tracker's diagonal level after the vector's
own update (held while the tracker is off, zero after a core reset). A frame
ends after subband 63 and, with vectors summed, just before a vector with the
frame start flag. Every ``rf_gain_valid`` pulse is queued with the
``GAIN_LIMIT`` in force, and with the value of a write under way. When the
model ends a frame, the oldest pulse must be there and hold min(GAIN_LIMIT,
255 - 4 (bitlength(L) + bitlength(R))), so a missing, extra or late pulse
fails, and no pulse may be left over at the end. ``rf_gain`` may change only
with ``rf_gain_valid``, which is never high for two cycles in a row.

The stop acknowledge bound of 34 core cycles after the last transmit transfer
is the sum of the steps that follow it: the idle flag (four quiet tx cycles),
its synchronizer (three core cycles), the hold and release flops, the peers'
flag synchronizers (three), the handshake's synchronizers of the peer-down
levels (two), the gate and acknowledge flops, and the acknowledge
synchronizer on ``cfg_clk`` (up to three cfg cycles). The current design
takes 27 to 32.

Figures
-------

The workload prints ``FIGURE vector_cycles`` as the core cycles between
accepted vectors 64 and 224, divided by 160, with ``rxs_valid`` held high. It
prints ``FIGURE refresh_cycles`` from ``PASS_CYCLES`` after one
``refresh_once`` pass under traffic, and fails if the bench's own count from
the last byte of that write to the ``STATUS`` read that shows
``refresh_busy`` low is below it or more than 250 cycles above it. The
current design gives 24 and about 10,480.

Clock-stop detection is observed at the ports. The bench stops a clock low
after a whole period and waits 64 core cycles from its last rising edge. By
then the domain must be held in reset, so ``rxs_ready`` (or ``txs_valid``)
must be low, and a ``STATUS`` read issued at that moment must show
``rx_down`` (or ``tx_down``). The core samples the read some cycles after its
last byte, so the register check is slightly looser than the port check.

Unit testbenches
----------------

Each unit testbench is described with its unit in the specification (for the
datapath in :doc:`spec/datapath`, section Verification). They also run
directed cases that the bench cannot arrange at the ports, such as:

* A refresh weight request that rises in the slot after the scheduler's window
  decision, for the subband of a vector in flight, while the request before it
  left another subband behind. The testbench watches the weight and tap memory
  ports and raises an error for every weight word of that subband written
  between the vector's first weight read and its last tap write. With the
  scheduler as it was before the fix, all eight words landed inside the window
  at both lane counts.
* The rotation loop of the refresh engine. The Jacobi unit testbench opens a
  rotation at each pivot read, closes it with that side's rotator writes in
  issue order, and fails when one ends more than 24 cycles after its pivot
  read. On the engine before its rework it failed on all 1,536 rotations of
  its two passes (35 cycles); it now measures 23. It also fails when the
  write-back reads a side's row port while the rotator fetches a V row there,
  which it did with the receive write-back window moved into the first
  rotation's fetches.
* The grant waits of the leakage and weight arbiters, with a vector at the
  receive crossing in every interval and a register-port access pending in
  every cycle, against the bounds derived in :doc:`spec/jacobi` ("Grant
  waits"), and a refresh pass with every grant at those bounds against the
  11,750 cycles. With a bound one cycle lower the grant testbench fails on
  the first grant that reaches it, and the pass fails with every leakage
  grant at 78 cycles or every weight grant at 144.
* The orthonormality correction at its rounding steps. After a third reset
  the Jacobi unit testbench runs passes 1 and 2 on leakage in which four
  subbands put a corrected transmit entry within one product's lowest bit of
  a rounding step of the first MAC's real sums, so an error of one in any of
  those products changes an eigenbasis word.
* The spread sum at full scale (``tests/unit_extremes.sh``, case written by
  ``model/gen_datapath_extremes.py``): transmit weights and z at
  -32768 - 32768j sum the spread to 2^32, which release 1.1's 33-bit spread
  wrapped (one transmit vector wrong at both lane counts).
* The stop handshake against resets at every phase of ``core_clk``
  (``clkrst_tb``, in ``tests/unit_crossings.sh``). With a stop in force,
  ``cfg_rst_n`` falls 0.1 to 8.0 ns before a ``core_clk`` edge, and the stop
  must end within three core cycles while the root gate's enable changes
  only on rising edges of ``core_clk``, which the bench checks at all times.
  With the sequence waiting in HOLD, ``core_rst_n`` falls just before an
  edge, and the sequence's state and gate registers must not change on that
  edge. An assertion holds the gate closed only in ACK and STOPPED, and
  ``+split_hold`` forces the gate closed in UNPARK to show that it fires.
  Release 1.2's RTL failed all three cases: its gate enable changed at once
  with the cfg reset, and its sequence left HOLD on the very edge.
* Register-port tap writes in every phase of the interval against the LMS
  of a streaming subband, and tap reads against the tap clearing
  (``tests/unit_tap_slots.sh``, see :doc:`spec/datapath`, section
  Verification).
* The datapath at its two arithmetic extremes (``tests/unit_corners.sh``).
  The datapath unit testbench runs two short cases written by
  ``model/gen_datapath_corners.py``, whose weights, taps and history are
  loaded through the register port. In the first, e = zh = -32768 - 32768j,
  so every LMS product has a real part of exactly 2^31. In the second, all
  eight taps and history samples are -32768 - 32768j, so the FIR sum has an
  imaginary part of 2^34. The RTL of release 1.1 failed both at two and
  three lanes, since its LMS step read 2^31 as negative and its 35-bit
  accumulator wrapped at 2^34.
* The angle unit alone, on 4,000 pivots through the model's ``angle()``, with
  the exact cycles of its diagonal step and coefficients (see
  :doc:`spec/jacobi`, section Verification and size). It failed with the
  rounding constant of a negative x one too large.

Checks of the layout netlist
----------------------------

Three checks outside the sign-off run on the routed block
(``make layout-checks``), because the sign-off neither traces scan chains,
simulates the netlist nor measures a tree against its own targets.

``tests/scan_shift.sh`` first traces every chain with
``scripts/scan_chains.py``, from ``scan_out[i]`` back through buffers, delay
cells, inverters, lockup latches and scan data pins to ``scan_in[i]``. It
fails if a chain ends anywhere else, forks, loops or shares a flop, if any
scan flop lies on no chain, or if a chain is more than ``SCAN_LENGTH_SPREAD``
(5%) from the mean length. The testbench (``tests/scan_shift_tb.sv``) then
holds ``test_mode`` and ``scan_en`` high with every reset pin released,
clocks ``core_clk`` at 40 ns and shifts a different pseudo-random sequence
into each of the eight chains. Each ``scan_out`` must repeat its input exactly
the traced length later, with no unknown bit before that. The simulation has
no delays, so hold on the chains and the phase of the lockup latches are left
to timing analysis, and capture is left to the equivalence proof.

The check was seen to fail on three broken copies of a layout netlist. With the
scan data nets of two flops on chains 2 and 5 swapped, the tracer reported
``chain 2: reaches input port scan_in[5] after 1755 flops`` and a spread of
6.06%, and the simulation alone, given the good lengths, found 121 wrong bits
on each of the two chains. With one link tied low, the tracer reported the
chain ending on a tie and 900 flops on no chain. With one flop's scan enable
tied low, the tracer passed and the simulation found 130 wrong bits on chain 5.

``tests/reset_x.sh`` with ``NETLIST`` set runs the four-state reset check of
the RTL on the routed netlist as well, with the kit's cell and SRAM models.
Every control output must be known from 500 ns after the resets release,
sampled every 100 ns for 20 us. ``scan_out`` is not a control output: in the
netlist it carries the last flop of a chain, which in function mode holds
data, and the first run found it unknown there (the last flop of chain 0
captures SRAM read words). On the netlist the check fails with a reset pin
held inactive (``+hold_reset=core`` gave 600 of 1,200 samples unknown),
which the RTL run cannot show, because there an unknown ``if`` condition is
taken as false.

``scripts/tree_report.tcl`` (``make tree-report``) measures each clock tree
of the routed block at the slow corner, on wires extracted with the kit's
rules, against the targets in the specification's sections Clocks and
Targets: core tree insertion at most 3.0 ns and skew at most 0.6 ns, rx, tx
and cfg trees 2.7 ns and 0.5 ns, and a fanout of at most 8 on every tree net.
The sinks are every register and latch clock pin and every SRAM clock pin,
each counted for the clock that reaches it in function mode. Insertion is
the late arrival of the rising edge from the clock pin, with the
constraints' derates and the port's driving cell, and skew is the spread of
those arrivals. It fails on a miss, on a clock with no sinks, on a sink that
no clock or two clocks reach, and on a layout with no routed wires.

The tree report was seen to fail on the placed layout, before the tree (core
insertion 304 ns and a fanout of 10,422 on the clock net, all four clocks
missing), and with a tighter core target given in ``TREE_TARGETS`` on a routed
layout that passes.

Equivalence with the RTL
------------------------

The sign-off's rtl check compares the routed netlist with the RTL, register
by register. A compare point that the proof cannot decide within its time
does not fail the check. It is compared on 64 random runs of 20,000 cycles
instead, and the check passes with a note. This is not a proof. Such a point
has only been seen to agree with the RTL on those runs.

At the design of commit ``9d63aaf`` the proof decided 39,737 of 41,353
compare points and left 1,616 to the random runs. Every one of them is a
register whose next state is a multiplication, or a register loaded from a
sum of such products, so the multiplication lies one register behind it.

.. list-table::
   :header-rows: 1

   * - Registers
     - Next state
     - Bits
   * - ``u_jacobi.u_sweep.v_re``, all 32 entries
     - new entry from the rotator, a sum over its product registers
     - 512
   * - ``u_jacobi.u_sweep.v_im``, entries 0 and 10
     - the same
     - 15
   * - ``u_jacobi.u_sweep.off_re``, all 12 entries
     - the same
     - 288
   * - ``u_jacobi.u_sweep.off_im``, entries 0, 10 and 11
     - the same
     - 27
   * - ``u_jacobi.u_sweep.u_rotator``: ``m_sum``, ``m_difference`` and
       ``m_common`` (38 each), ``m_cu_re`` and ``m_cu_im`` (36 each)
     - products of the rotator's five multipliers
     - 186
   * - ``u_jacobi.u_sweep.u_angle``: ``held_p`` (30), ``held_q`` (31) and
       ``held_x`` (21)
     - results of the angle unit's two multiplier-adders and its squarer
     - 82
   * - ``u_jacobi.u_sweep.u_angle``: ``left_q`` (18), ``right_p`` and
       ``right_q`` (17 each)
     - operands of the multiplier-adders, loaded in part from their results
     - 52
   * - ``u_jacobi.u_sweep.u_angle``: ``sigma_re`` and ``sigma_im`` (17 each)
     - taken from the multiplier-adders' sums
     - 34
   * - ``u_jacobi.u_transform.u_mac0`` and ``u_mac1``: ``p_common``, ``p_a``
       and ``p_b`` (29 each)
     - products of the multiply-accumulators
     - 174
   * - ``u_jacobi.u_transform.u_mac0`` and ``u_mac1``: ``acc_im`` (25 each),
       ``acc_re`` of ``u_mac1`` (1)
     - accumulated sums of those products
     - 51
   * - ``u_lanes.g_lane[0]`` and ``g_lane[1]``: ``product_first``,
       ``product_second`` and ``product_third`` (29 each)
     - products of the datapath lanes
     - 174
   * - ``u_lanes.g_lane[0]`` and ``g_lane[1]``: ``s2_im`` (1 each)
     - sums of the lane products
     - 2
   * - ``u_gain.m1_product``
     - product of the error term and ``RELAY_GAIN``
     - 19
   * - Total
     -
     - 1,616

The proof leaves the product registers because a multiplication of this
width is not decided within its time. The registers behind them are left for
the same reason, with the multiplication one register further back. The
proof did decide most bits of the imaginary parts of the register file, but
none of the real parts.

Before the rotation rework the figure was 570, of 42,796 compare points (the
signed-off layout at commit ``90ebdc0``). The rework cut the rotator from
four stages to two. The register file used to take each new entry from the
rotator's output register, two stages after the products, and now takes it
from a sum over the product registers, so every entry of A and V written by
the rotator has the products one register back. The angle unit was rebuilt in
the same rework around two shared multiplier-adders and a squarer, and its
registers in the table belong to them. The list of the earlier run was not
kept, so the growth cannot be split between these two changes bit by bit.

At release 1.1 (commit ``a9952a7``, whole sign-off) the proof decided
38,425 of 40,723 compare points and left 2,298. The groups are those of the
table, with two changes. ``u_jacobi.u_sweep.v_im`` (all 32 entries, 512
bits) and ``off_im`` (all 12 entries, 288 bits) are now left whole, like the
real parts, since the rotator forms the imaginary part of both rotated
columns in one sum of its products. In the other groups the area rework
moved a few bits: the rotator's products are 37 and 35 bits, the angle
unit's ``held_x`` 20 and ``right_q`` 18, and ``left_q``, the
multiply-accumulators' ``acc_im`` and ``acc_re`` and the lanes' ``s2_im``
are out of the list. The attempts of the rework and the figure of each are in
the run record *Area recovery*.

What is not checked
-------------------

* ``rf_gain`` is checked against ``GAIN_LIMIT`` only in the runs with
  transmit disturbances, core resets or stops, because vectors popped there
  may never reach the scoreboard. Its timing is checked only as coming
  before the frame's last vector leaves the transmit port. The specification
  gives the cycle (six after the frame's last error term) only for a frame
  that ends with subband 63, and does not say when the pulse of a frame cut
  short comes, nor the reset value of the leakage level (taken as zero).
* The refresh arithmetic is checked only against the reference data files and
  only for pass 1 and pass 2. Eigenbases are read back for eight subbands per
  pass to keep the run short; weights of all 64 subbands are checked through
  the stream. The orthonormality correction of a pass follows the pass count
  mod 12, so the reference for pass 2 holds all twelve cases, and the run
  picks the one for the count it reads from ``PASSES``.
* The history slot that holds the newest entry may follow either pointer
  convention, since the specification leaves it open.
* Scan and ``test_mode`` are held off in the bench; shifting is checked on
  the layout netlist (see above), capture is not simulated.
* Word indices beyond a memory's size are not tested as unmapped, because the
  specification does not say how they decode.
* Outside the stalled-transmitter phase of ``workload``, stalls are kept short
  enough that no vector is dropped, and the runs that allow no loss check
  that ``TX_DROPS`` stays zero.

The sign-off's mutant check at commit ``a9952a7`` drew 50 mutants. The bench
caught 26 of the 30 in the draw of all mutants and 18 of the 20 in the draw of
control logic, both above their bars. Six survive the bench. Five of them
change no port in the configuration the bench runs, and one changes the
refresh engine in cases that only the engine's unit testbench reaches. All
but the test-mode bypass were applied by hand to a copy of the RTL, and the
twelve runs at two lanes passed with each of them.

On the RTL of releases 1.2 and 1.3, copies of ``rtl/`` with the patches of
``eco/``, the check draws the same mutants and the same six survive (26 of
30, 18 of 20, in the whole sign-off runs of both releases). The lines below are those of ``rtl/``;
only the canceller's moves by one in the patched copy.

* ``rtl/fbc_regs.v:152``, bit 1 of the register file's next state inverted
  in the acknowledged state, so that it goes idle while ``reg_req`` is high
  and stays while it is low. The request crossing lowers ``reg_req`` in the
  cycle after it sees ``reg_ack`` and keeps it low for at least four cycles.
  The two sit in reset regions 0 and 3, which one register releases at the
  same edge. The register file therefore always spends its first
  acknowledged cycle with the request high, where the mutant returns to idle
  one cycle early with nothing pending. It never sees the request low while
  acknowledged, which is where the mutant would hang.
* ``rtl/fbc_canceller.v:487`` (line 486 in ``rtl/``), the output of bit 0 of subband 10's history
  pointer inverted. The inverted bit also feeds the pointer's hold path, so
  the stored bit flips in every cycle without a push. At two lanes every
  history read and push is presented an odd number of cycles after the
  vector's pop, the interval is 24 cycles and the slot counter never stops
  once the memories are initialised. Every access therefore sees the
  pointer of the unmutated design, and the history slots, their contents
  and the outputs are all unchanged, whichever pointer convention is taken.
  Stops do not change this, because the gate stops the scheduler and the
  canceller together. At three lanes the push falls on the other parity,
  and six of the twelve three-lane runs with the mutant fail, each on a
  wrong vector of subband 10. The sign-off's mutant runs use the default
  of two lanes.
* ``rtl/fbc_clock_monitor.v:50``, a clock monitor's edge flop
  (``toggle_last``) never reset. The core reset synchronizer keeps the
  monitor in reset over at least one ``core_clk`` edge, at which the flop
  takes the cleared synchronizer's value anyway.
* ``rtl/fbc_reset_sync.v:24``, the pin input of the test-mode bypass of a
  monitor's toggle reset stuck at 0. The bypass is selected only with
  ``test_mode`` high, which the bench holds low. In test mode the domain
  resets take their pins and ignore the monitors, so the toggle held in
  reset reaches no port. Only a change of ``test_mode`` in operation could
  show it, and ``test_mode`` is a static pin.
* ``rtl/fbc_jacobi.v:733``, the engine's eigenbasis load strobe
  (``v_load_valid``) never reset. It differs from the design only until the
  engine's first clock edge in or after a reset, which can come late when a
  core reset falls into a stop with the root gate closed. At that edge the
  strobe can only write the load word of the reset state (receive side,
  word 0) into entries 0 and 1 of the receive eigenbasis, with the capture
  registers and kept columns at their reset value of zero, so those entries
  keep the zero they already hold. The transform's column rings turn on a
  load only for an odd word, so they stay too. The sweep loads those
  entries from the memories before it uses them in any case. The Jacobi
  unit testbench, with its three resets, passes with the mutant.
* ``rtl/fbc_jacobi_cmac.v:62``, bit 0 of the common product inverted on the
  real side of the transform's first MAC (``u_mac0``). Every product summed
  into that MAC's real part moves by one, up or down with the product's
  lowest bit, so a sum of four products is off by at most 4. The results
  drop at least 10 bits in their rounding, so a result changes only when its
  sum lies that close to a rounding step, and one changed bit of B, A or the
  Gram terms seldom moves a 16-bit eigenvector entry after the sweep. The
  corrected entries of the orthonormality correction reach the eigenbasis
  directly, and there the mutant shows. The Jacobi unit testbench caught it
  in subband 41 of pass 2 by chance. Its third pair of passes now runs the
  cases of ``correction_rounding.hex``, where the transmit correction of
  pass 2 has an entry next to a rounding step in subbands 2, 18, 34 and 50,
  and fails the mutant in all four. The bench's refresh run misses it
  because its pass 2 starts at whatever pass count it finds, so the
  correction there works on other columns, and none of their entries lies
  that close to a step.

Failing runs that point at the design are listed in ``tb/pending``, which is
empty at present. The stop with three vectors stalled in ``sup_stop`` once
found the transmit idle flag rising for one cycle between two vectors that
the crossing delivered after the stall, which lost the last vector of the
frame. It reports such a loss once and lets the run go on.
