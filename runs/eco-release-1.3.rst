ECO of release 1.3
==================

Release 1.3 is release 1.2's routed block with three RTL faults mended,
each as a patch in ``eco/1.3`` on top of release 1.2's RTL and each with a
unit test that fails on release 1.2's RTL and passes now:

* ``05-stop-clear.patch``. A cfg reset during a stop cleared the stop
  sequence asynchronously, so the root clock gate's enable could change in
  the latch's setup window before a ``core_clk`` edge. The sequence is now
  cleared synchronously, from the handshake's reset synchronizer passed
  through two more flops, and its input synchronizers have no reset.
* ``06-stop-inputs.patch``. A core reset just before an edge in HOLD changed
  ``rxf_peer_down`` and ``txf_peer_down`` inside the setup window of the
  edge on which three state bits and the gate register change together, and
  could leave the gate closed for good. ``sched_parked``, ``rxf_peer_down``
  and ``txf_peer_down`` now pass two-stage synchronizers, and the gate
  register (``gate_open``, the enable itself) is closed exactly when the
  next state is ACK or STOPPED.
* ``07-tap-port-slots.patch``. At three lanes the register port's tap write
  (slot 15) met the LMS read-back of the same word on the other port, and
  its tap read (slot 12) met the tap clearing. Both now land in slot 10,
  where neither port of a tap memory is busy and no LMS update lies between
  reading a tap and writing it back. Two lanes keep slot 16, which already
  had that property, so the two-lane netlist does not change.

Tests
-----

==============================  ==============================  ==============================
Test                            Release 1.2's RTL               Release 1.3's RTL
==============================  ==============================  ==============================
``clkrst_tb`` (unit crossings)  8 passed, 3 failed              11 passed, 0 failed
``tests/unit_tap_slots.sh``     16,134 passed, 34 failed        16,168 passed, 0 failed
==============================  ==============================  ==============================

The three ``clkrst_tb`` failures on release 1.2 were "cfg reset during
stop", "cfg reset between core_clk edges" (the gate enable changed 0.000 ns
after ``cfg_rst_n`` fell, at all seven phases from 0.1 to 8.0 ns before an
edge) and "core reset in HOLD" (the state left HOLD on the edge 0.1 ns after
``core_rst_n`` fell, at all seven phases). The simulator has no
metastability, so the bench checks when the registers see the new levels,
not what a metastable flop would do. Under ``+split_hold`` the bench forces
the gate closed in UNPARK: on release 1.2 the assertion fired on every core
cycle and the acknowledge never came (8 times 400 cfg cycles); on release
1.3 it fires once per phase and the gate opens on the next edge.

On release 1.2 at three lanes the tap-slot test lost 32 of its 192 packet
writes to the LMS read-back in slot 15 (model 4,817 passed, 32 failed), and
the testbench counted 32 same-cycle read and write clashes of one word while
streaming, and 11 where the register read met the tap clearing (testbench
3,073 passed, 2 failed). At two lanes release 1.2 passed. A copy of the RTL
whose register write landed between the read-back and the write-back, with
no same-cycle clash, failed the model check alone (32 failures).

The top-level bench at two and three lanes (24 runs), every unit test and
the four-state reset check pass on release 1.3's RTL (``make tests``).

The chain of layouts
--------------------

``make base`` builds release 1.1's block from ``rtl/``, ``make eco-1.2`` the
ECO of release 1.2 on it, and ``make eco-1.3`` (``make eco``) the ECO of
release 1.3 on release 1.2's routed database. On a new machine the base's
routed DEF had MD5 ``244310e5eac21ac270d1230c8db05974``, as release 1.1's,
and release 1.2's ECO gave a layout whose sign-off ``frozen`` figures against
the base (356 added, 53 removed, 0 resized, 0 moved, 1,147 nets rerouted)
equal release 1.2's record. Its routed DEF, MD5
``482b13e624cce04c7f39ba1b081a9ca9``, stayed the same through every change
of the ECO scripts below. A clean rebuild of the whole chain at commit
``d72404c`` gave the same routed DEF as the working build (MD5
``902669bef2667380fdb9706dd1d0b56e``, the layout of run 4 below), and the
final layout of run 5 has MD5 ``a83b46213545345a62dcdd95ce259fce`` in the
sign-off's build and in the working build alike.

ECO runs
--------

1. A first trial, with a draft of the handshake change, stopped at
   legalization (DPL-0033, one cell off the site grid). The new netlist
   names ``u_clkrst.u_stop_reset.u_bypass`` with the ``sg13g2_mux2_2`` that
   the RTL instantiates, where the base's repair had made it
   ``sg13g2_mux2_1``. Once its output net changed, the take-on placed it
   anew, off the grid. Synthesis also names a register after its kind, so
   the sixteen registers whose clear became synchronous came back as new
   registers (``u_clkrst.state[0]$_SDFF_PP0_`` for
   ``u_clkrst.state[0]$_DFF_PN0_``). Cells that pair by name now keep the
   base's master and place, and a register renamed so takes the base's name
   again, keeping its place and chain position.
2. Patches 05 to 07: the ECO routed, with 7 hold buffers from its repair on
   the scan path from the new ``gate_open`` register (on the ungated clock)
   into ``u_spatial.wt_capture[12]`` (-0.402 ns before). Of the quick
   sign-off (``--only frozen,structure,crossings,equiv,rtl,electrical,size``)
   all passed but ``crossings``, on the reset-crossing entry described
   below. The own checks found three faults. ``make test-enable-check``
   counted 2 hidden cells: the take-on had kept the base's inverter in front
   of the root gate and fed it ``~gate_open``, so two inverters stood between
   the register and the gate. ``make tree-report`` read a core skew of
   1.553 ns, since ``gate_open`` had taken ``clknet_leaf_0_core_clk``, which
   feeds the rx test clock mux at 0.902 ns. ``make scan-shift`` read 6
   unknown bits before the first shifted bit on chain 3, from the registers
   that now have no asynchronous clear.
3. A clock gate's enable that is a register's output through an even number
   of inverters, one of them new, now comes from the register itself, and a
   new flop takes only a leaf of registers and SRAMs. No cell was hidden,
   but the core skew was 0.716 ns with a clock slew of 0.733 ns at
   ``gate_open``, which the take-on had placed beside the root gate at the
   southwest corner, 520 um from the driver (``sg13g2_buf_1``) of the leaf
   it took.
4. A new flop further than 50 um from its leaf's driver now moves beside it
   (``ECO_LEAF_REACH``, 0 for release 1.2's ECO). ``gate_open`` then sits
   where release 1.2's ``gate_closed`` sat, with the same long enable wire to
   the gate. The core tree reads 1.997 to 2.422 ns, skew 0.425 ns, worst
   slew 0.242 ns. The scan shift bench now clocks four capture cycles with
   the resets low before it raises ``scan_en``, so the registers without an
   asynchronous clear are known, and all eight chains shift clean. The
   whole sign-off of this layout (commit ``d72404c``, stopped once the
   result was plain) passed every check it had finished but ``clocks``::

       fail slew/func/typ_1p20V_25C: 162.38 ps (at most 150),
       u_clkrst.u_sched_parked_sync.stage[1]$_DFF_P_/CLK; 8 of 12565 pins over

   Seven of the nine new flops had taken ``clknet_leaf_4_core_clk``, whose
   driver is an ``sg13g2_buf_1`` that the tree builder sized for its one
   register.
5. At most three new flops now share a leaf (``ECO_LEAF_NEW_SINKS``, no
   bound for release 1.2's ECO), and the nine spread over five leaves. The
   core tree reads 2.003 to 2.428 ns, skew 0.425 ns, worst slow-corner slew
   0.130 ns (on a base register), and ``signoff run --only
   clocks,slack,electrical,frozen`` passed (setup +0.457 ns, hold
   +0.081 ns). The route stage read setup +0.333 ns and hold +0.094 ns, so
   the routed repair did not run.

The ECO added 86 cells and removed 29 (the old next-state gates of the stop
sequence, ``gate_closed`` and its inverter), and released 141 nets for the
router. Nine flops are new: ``gate_open`` and the eight synchronizer stages.
Synthesis of release 1.3's RTL gives 71,531 cells, 371 more than release
1.2's. The cell mix changes across the whole netlist (301 more
``sg13g2_a21oi_1``, 41 fewer ``sg13g2_a22oi_1``, 45 fewer
``sg13g2_and2_1``), so synthesis restructured logic that the change did not
touch. The ECO carries only what the take-on finds different between the
two netlists.

The reset crossing
------------------

Every crossing of the block is meant to stand in the sign-off's
configuration with its scheme and reason. The new reset crossing, from
``u_sched.sched_parked``, ``u_rx_fifo.u_read.u_link.run`` and
``u_tx_fifo.u_write.u_link.run`` (cleared by the core reset) into the stop
handshake's synchronizers (cleared only by the cfg reset), runs between
registers of one clock. The sign-off's crossing search does not judge
reset-domain crossings, finds no crossing there, and failed an entry naming
them, with scheme synchroniser and with scheme other::

    fail other/u_sched.sched_parked: ... matches no crossing that an earlier
    entry has not taken; see crossings/crossings.tsv

The crossing is therefore written beside the entries in
``signoff/jijiga_fbc.toml``, and ``signoff/pending`` lists it with a
'tool:' reason. The unit bench's "core reset in HOLD" case stands in.

Results
-------

The whole sign-off of release 1.3 (``make signoff SIGNOFF_ARGS=--record`` in
a checkout of commit ``283f338`` beside the locked limits, 62 minutes) ended
in SIGNOFF PASS with 30 checks, ``frozen`` and ``lock`` judged, and all six
own checks passed::

    PASS  clocks       19 of 19 items passed, 489 s
    PASS  frozen       7 of 7 items passed, 492 s
    PASS  crossings    17 of 17 items passed, 319 s
    PASS  rtl          7 of 7 items passed, 1503 s
            note: not a full proof: 2313 of 40759 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3693 s
    SIGNOFF PASS jijiga_fbc: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: all 6 checks passed

The ``frozen`` figures against release 1.2's routed DEF: 86 cells added, 29
removed, 0 resized, 0 moved, 194 nets rerouted. Ports, pins, pin order,
outline, placement and clock tree are kept; ``except`` names the 29 removed
cells and the nine new flops, which are new sinks of the core tree.

==========================  =========================  =========================
Figure                      Release 1.2 (base)         Release 1.3 (ECO)
==========================  =========================  =========================
cells (synthesis)           71,150                     71,521
registers                   12,551                     12,559
placed cells                87,075                     87,132
setup, func slow            +0.457 ns                  +0.457 ns
hold, func fast             +0.082 ns                  +0.081 ns
hold, shift fast            +0.088 ns                  +0.088 ns
recovery, slow              +1.262 ns                  +1.202 ns
removal, fast               +0.144 ns                  +0.208 ns
core tree                   1.990 to 2.415 ns, 0.425   2.003 to 2.428 ns, 0.425
clock slew (typical)        not recorded               113 ps (limit 150)
IR drop VDD, VSS            0.082%, 0.063%             0.082%, 0.063%
LVS instances               249,858                    249,899
power (workload)            48.2 mW                    48.3 mW
==========================  =========================  =========================

The setup path stays the widened accumulator into the spread
(``u_lanes.g_lane[1].sum0_re[0]`` to ``u_spatial.g_out_shift.t_out[3][11]``),
untouched by this ECO. Coverage (98.9% lines, 97.7% branches) and the
mutants (26 of 30, 18 of 20, the same six survivors) are as in release 1.2.

Not checked: the crossing search does not judge the new reset crossing (see
above), the simulator has no metastability, so the unit bench shows when the
handshake sees a reset-driven level and not how a metastable flop resolves,
and the density rules are not run, as in every release.
