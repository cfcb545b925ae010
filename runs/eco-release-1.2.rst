ECO of release 1.2
==================

Release 1.2 is release 1.1's routed block with four RTL changes patched in.
Three widen datapath sums that the arithmetic audit found could wrap at full
scale (``doc/spec/datapath.rst``, section Arithmetic bounds), each shown by a
unit case that fails on release 1.1's RTL: the LMS step, which read a product
of exactly 2^31 as negative, the lane accumulators, in which eight FIR
products of 2^31 wrapped at 35 bits, and the spread sum, in which two products
of 2^31 wrapped at 33 bits (``runs/datapath-corners.rst``). The fourth moves
the test enable of 141 clock gates from ``test_mode`` to ``scan_en``, so that
scan capture sees the 236 cells of their enable logic (``scripts/gate_cones.py
--fail-hidden`` fails on release 1.1's netlist). The patches are in ``eco/``;
``rtl/`` stays as release 1.1 froze it.

The base
--------

``make base`` builds release 1.1's layout from ``rtl/`` and the flow of
commit ``a9952a7`` (unchanged since) into ``build/base``, 7.5 minutes on eight
layout threads. We compared it with the layout that release 1.1's whole
sign-off judged, whose build was still at hand:

* the routed DEF, the routed netlist and the layout database are bit-identical
  (DEF MD5 ``244310e5eac21ac270d1230c8db05974``);
* the GDS differs only in its time stamps: ``strmcmp`` finds no difference in
  cells, shapes or instances (it does find one against the ECO'd GDS);
* ``signoff run signoff/base/jijiga_fbc.toml --only
  bench,size,placement,routing,slack,exceptions,constrained,power`` on the base
  gave every figure of release 1.1's ``runs/signoff.csv`` to its last digit
  (setup 0.852666 ns, hold 0.081889 ns, 70,870 cells, power 48.1261 mW,
  wire length 6.16855e+06 um, and the rest).

The patch
---------

``make eco`` applies the patches to a copy of ``rtl/``, synthesizes it with
the release's script and settings (71,150 cells, 12,551 registers, four of
them new), and runs the stages of ``flow/eco.tcl`` on the base's routed
database, 1 minute in all.

The layout tool's netlist take-on first ran on the plain synthesized netlist.
It proved the two netlists' cones equal where they are (8,080 nets), but it
also turned all 12,547 scan flops back into plain flops, removed the six
lockup latches, the scan enable tree (1,128 buffers) and 1,103 hold buffers of
the chains, and stripped the wires of 26,841 nets, since that netlist has no
scan. The ECO therefore builds a target netlist first: the new netlist with
the base's scan flops (same masters and names), chains, lockup latches, scan
input delays and scan output buffers (stages ``chains`` and ``target``).
Taken onto that target, only the change differs::

    [INFO ECO-0020] Of 66342 inputs of registers, blocks and output ports 165 get another
    signal. 255 gates of the new netlist come, 1 signals are mended by a few gates, 205
    inputs of gates move. The solver proved 7905 nets equal and gave up on 0.
    [INFO ECO-0022] Registers, blocks and cells that pair by name: 4 come, 0 go, 0 change
    their kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.

The cones that changed end at 173 register inputs (137 in the canceller, 32 in
the spatial unit, 4 new accumulator bits), counted as the inputs whose fan-in
cone holds a new cell or whose net changed. Their cones hold 2,493 cells, 344
of them new, from 0 to 367 cells a cone (median 131). The test enable needed
no gate: the take-on moved the buffers of ``test_mode`` that served only clock
gates onto ``scan_en``.

The ``patch`` stage then makes the four new flops scan flops, each put on the
chain ahead of the nearest scan flop of its domain (chains of 1,568 to 1,571
flops, 0.14% from their mean). Their clock, reset and scan enable pins go to
the nearest leaf of their tree with room under the fanout limit of eight; the
clock trees are built of inverters, so a leaf counts only if it carries the
same polarity. Nets that the new netlist had filled past eight loads give the
new loads to a net of the same tree with room (59 loads), or to a new buffer
(16). New cells are legalized with every base cell locked, and only the nets
whose pins changed or moved lose their wires (665) before the incremental
global route.

The ``route`` stage routes those nets, checks antennas (none), extracts, and
runs the routed repair only where the change left less than the ECO's setup
margin of 0.25 ns, with every base cell held untouched. Fill goes back last.

Runs
----

Each try was judged at the sign-off's logic and timing checks before the
whole run.

1. Take-on of the plain netlist (above): rejected, as it undid the scan.
2. ``update_layout`` on the target, which also places, repairs and routes:
   its repair moved 211 base cells and resized 18, which the frozen placement
   does not allow. The ECO legalizes and routes with OpenROAD's commands
   instead.
3. Target take-on with the first patches: the sign-off's ``electrical``
   failed on 38 fanout pins (worst ``rebuffer5612/X``, 12 loads against 8),
   where the take-on had hung new loads on full nets. The fanout step above
   followed.
4. The same with the spread patch: the route stage read setup 0.066 ns on
   ``u_lanes.g_lane[1].sum0_re[32]`` to ``u_canceller.e[36]``, where the
   lane's top accumulator bits drive the new spread and rounding logic over
   long wires (0.11 pF on the flop's output). The routed repair on the new
   cells took it to 0.364 ns; the sign-off read 0.472 ns. ``electrical`` then
   failed on one clock leaf with nine loads, because the leaf search climbed
   only through buffers and the tree is built of inverters.
5. With leaves of the same polarity: ``scripts/gate_cones.py`` hung on a
   repeater loop in front of a clock gate's SCE. The fanout step had moved a
   buffer of the rehung ``test_mode`` tree onto its own output net. Repeaters
   are no longer moved, and the script now fails on such a loop rather than
   running on.
6. The final ECO: frozen, equivalence, RTL check and electrical all pass
   (``signoff run --only frozen,structure,crossings,equiv,rtl,electrical,size``,
   14 minutes), and the whole sign-off below.

Results
-------

The whole sign-off of release 1.2 (``make signoff SIGNOFF_ARGS=--record`` in
a clean checkout of commit ``9ae9973`` beside the locked limits, 54 minutes)
ended in SIGNOFF PASS with 30 checks, ``frozen`` and ``lock`` judged, and all
six own checks passed::

    PASS  frozen       7 of 7 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  rtl          7 of 7 items passed, 1176 s
            note: not a full proof: 2315 of 40735 compare points rest on 20000 random cycles
    SIGNOFF PASS jijiga_fbc: 30 passed; not applicable: rebuilt, levels, faults, record

The ``frozen`` figures: 356 cells added, 53 removed, 0 resized, 0 moved, 1,147
nets rerouted. Ports, pins, pin order, outline, placement and clock tree are
kept; ``except`` names the 53 removed cells and the four new flops, which are
new sinks of the core tree.

==========================  =========================  =========================
Figure                      Release 1.1 (base)         Release 1.2 (ECO)
==========================  =========================  =========================
cells (synthesis)           70,870                     71,150
placed cells                86,772                     87,075
setup, func slow            +0.853 ns                  +0.457 ns
hold, func fast             +0.082 ns                  +0.082 ns
hold, shift fast            +0.088 ns                  +0.088 ns
recovery, slow              +1.262 ns                  +1.262 ns
removal, fast               +0.144 ns                  +0.144 ns
core tree                   1.991 to 2.415 ns, 0.424   1.990 to 2.415 ns, 0.425
rx, tx, cfg tree max        1.477, 1.543, 1.237 ns     1.468, 1.538, 1.237 ns
IR drop VDD, VSS            0.082%, 0.062%             0.082%, 0.063%
wire length                 6.16855e+06 um             6.18727e+06 um
power (workload)            48.13 mW                   48.23 mW
DRC, LVS                    0, clean (249,602)         0, clean (249,858)
==========================  =========================  =========================

The worst setup path is now a changed one: ``u_lanes.g_lane[1].sum0_re[0]``
to ``u_spatial.g_out_shift.t_out[3][11]``, through the widened accumulator
and the spread. All other figures moved by a few picoseconds at most. The rx
and tx trees read 5 to 9 ps earlier although the ECO changed no cell of
them; only wires routed anew near them differ, and the cause was not traced
further.

Not checked: the antenna check of the kit's stricter deck, and the metal
density rules, as in release 1.1.
