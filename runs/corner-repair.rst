Corner repair
=============

The routed repair used to extract the wires with the kit's nominal rules and
aim 0.35 ns above zero, a guess at the gap to the sign-off's slow corner. It
now extracts the way the sign-off does at each corner and keeps no setup
margin. The margin of zero comes from the gaps measured below.

The sign-off extracts once, with the same rules file as the router
(``IHP_rcx_patterns.rules``) and with each cut layer at the resistance that
the technology LEF gives it. It then writes one SPEF per corner and changes
only the capacitance unit. The slow corner (max RC) gets 1.12 times every
capacitance, coupling included, and the fast corner (min RC) gets 0.88 times.
Resistance is not scaled at either corner. Its corners check notes that the
rules are nominal only.

The router's extraction differed in two ways. It read every capacitance at
the nominal value. It also took the cuts from the platform's RC script, which
sets each to a tenth of the LEF's resistance (2 ohms for Via1 to Via4, against
20). On the signed-off layout I the sign-off's nets therefore had 4.2 times
the router's resistance. With the cuts at the LEF's values the two
extractions agree within 0.6% in resistance. With the capacitances scaled by
1.12 the router reads 2% more wire capacitance than the sign-off (1,167.5
against 1,144.7 pF, median net 1.02).

The repair now sets the cuts back to the LEF's values. It then repairs twice,
from copies of the rules whose coupling and fringe capacitances are scaled
and whose resistance tables are left alone. Hold is repaired first, on the
fast corner's wires (0.88). Setup and the slew and capacitance limits follow,
on the slow corner's (1.12). Both copies are written to the final folder
(``fast_corner.rules``, ``slow_corner.rules``).

Layout I was timed in the router on each set of parasitics. The router's
timer gives the sign-off's figures to the picosecond when it reads the
sign-off's own SPEF files, so the whole gap comes from extraction.

======================================================  ==========  =========
Parasitics of layout I, timed by the router             setup (ns)  hold (ns)
======================================================  ==========  =========
nominal rules, platform cuts (the repair until now)     +0.693      +0.101
capacitance x1.12, platform cuts                        +0.395
capacitance x1.12 and x0.88, LEF cuts (the repair now)  +0.354      +0.044
the sign-off's SPEF files                               +0.443      +0.022
sign-off, whole run                                     +0.443      +0.022
======================================================  ==========  =========

Setup is at the slow corner, and hold is at the fast corner in func mode.

Run 1 took the same netlist and clock tree as layout I (the synthesized
netlist and the tree's database were identical) through the new routed
repair. At the start of the hold pass the fast corner read hold -0.061 ns,
and 73 hold buffers brought it to +0.100 (52 buffers on the nominal wires of
layout I). The slow corner then read setup +0.350 ns, which is above the zero
margin, so the setup pass changed nothing. The figures of run 1 come from a
slack, electrical and routing run of the sign-off, the tree report, and the
router timing the final database on corner parasitics.

=================================  ===========================  ==========================
Figure                             layout I (nominal, 0.35 ns)  run 1 (corners, no margin)
=================================  ===========================  ==========================
router setup at the end (ns)       +0.693 nominal               +0.350 slow corner
sign-off setup, slow (ns)          +0.443                       +0.440
router hold at the end (ns)        +0.101 nominal               +0.101 fast corner
sign-off hold, fast (ns)           +0.022                       +0.088
hold buffers of the routed repair  52                           73
core tree insertion (ns)           2.125 to 2.657               2.125 to 2.660
core tree skew (ns)                0.532                        0.535
sign-off ``electrical``            passes                       passes
=================================  ===========================  ==========================

::

    PASS  electrical   19 of 19 items passed, 325 s
    PASS  slack        36 of 36 items passed, 326 s
    figures: wire_length_um=6.9155e+06 period_ns=8.51 setup_slack_ns=0.43982 hold_slack_ns=0.088013

On both layouts the router's slow-corner reading is 0.09 ns below the
sign-off's (+0.354 against +0.443, and +0.350 against +0.440), which matches
its 2% of extra capacitance. No setup margin is needed, so
``ROUTED_SETUP_MARGIN`` is 0 and the 0.09 ns is left as headroom. For hold the
router is 0.013 ns better than the sign-off on run 1, well inside the hold
margin of 0.1 ns. Note that neither run repaired setup at all, so the margin
shaped neither layout, and the choice rests on the two gaps.

Not done on run 1. The route stage's own report (``route.summary``) still
timed the nominal rules, now with the LEF's cuts, and read setup +0.652 ns.
The whole sign-off was not run on run 1. Its routing check failed on one
Metal2 spacing marker between ``net1847`` and ``net26900`` at (2507.52,
1471.91) um, the spot that layout I's last reroute had cleared. After the
repair the router reported no markers, but the last-marker step read the
report left by the antenna round, routed those two nets again and left the
marker. Both are changed since: the route stage times the slow corner's
wires, and the last-marker step runs only when markers are left, from the
report of the last routing pass (the repair's passes write it too). The
closure runs in :doc:`rotation-loop` use them.
