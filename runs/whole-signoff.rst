Whole sign-off
==============

The sign-off was run whole on three routed layouts. The first run judged
layout F of the routed closure (root clock gate held at the
southwest corner), on the RTL of commit ``b35017a``. It took 63 minutes on 8
jobs and passed 28 checks, all but ``slack``::

    FAIL  slack        34 of 36 items passed, 266 s
            fail setup/func/slow_1p08V_125C: -0.050314 ns (at least 0), u_tracker.capture1[31]$_DFF_PP0_/Q to u_tracker.g_new[1][15]$_DFF_PP0_/D; 1 of 40391 endpoints miss, by 0.05031 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.011185 ns (at least 0), u_rx_fifo.u_write.ptr_gray[3]$_DFFE_PN0P_/Q to u_rx_fifo.u_read.u_pointer_sync.stage[0][3]$_DFF_PP0_/D; 3 of 27139 endpoints miss, by 0.0117 ns in all
    PASS  drc          3 of 3 items passed, 3769 s
    PASS  lvs          12 of 12 items passed, 1140 s
            lvs top/jijiga_fbc | compared 301161 instances, 104296 nets and 317 ports
    PASS  gatesim      24 of 24 items passed, 628 s
    PASS  rtl          7 of 7 items passed, 1455 s
            note: not a full proof: 574 of 42796 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 909 s
            ir drop/VDD | 0.060167 % (at most 3), 0.722 mV

The setup miss came from the gap between the router's nominal extraction
and the sign-off's slow corner, which reads 12% more wire capacitance; the
hold miss was on stream crossings, which have no hold check in function mode
but do in shift, where every domain runs on the core clock pin. Both were
mended in the flow (see the routed closure record): the routed repair aims
0.35 ns above zero, and a shift-mode hold repair follows the clock tree. A
slack, electrical, structure and clocks run on the mended layout passed all
its items.

The DRC ran with the kit's extra rules (862 rules in all); the density rules
were not checked, since the block has no metal fill of its own. The
sign-off's ``antenna`` check passed, and a stricter copy of the kit's
antenna deck, which does not credit a diode that only a higher metal joins,
found no marker in the GDS of the mended layout (a probe of 31 minutes,
outside the project's checks). The SRAMs' LEF views carry antenna values on
their pins, so the router's own antenna check covers the nets into them.

The second run judged layout H, the same flow on the RTL with the scheduler
fix (commit ``a095769``), and was stopped once three checks had failed. The
bench then took ``LANES`` as a parameter, which the design check refuses and
with which the mutant runs could not build the bench, and four SRAM outputs
drove more than their 64 fF::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/parameters: 1 overrides of the design's parameters: tb/jijiga_fbc_tb.sv:112 jijiga_fbc #
    ERROR mutants      0 of 1 items passed, 60 s
            error run: the bench does not build: %Error-PINNOTFOUND: tb/jijiga_fbc_tb.sv:112:17: Parameter not found: 'LANES'
    FAIL  electrical   13 of 19 items passed, 210 s
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_leak0.u_mem/A_DOUT[42] 145.3 fF (at most 64)
    PASS  slack        36 of 36 items passed, 214 s

The bench now instantiates the design plainly and the three-lane runs use a
copy made at run time, and layout I buffers the far SRAM outputs at their
pins (see the routed closure record).

A run on layout I was stopped too, after every check but the two decks had
passed, because its GDS was stale: the stream of the last route had failed
when the build folder was moved under it, and LVS found 19 Metal3 shapes of
the database missing from the GDS (the first at (2508.96, 1469.37) um, on
the tie net of ``u_taps2.u_mem/B_BIST_ADDR[6]``). The GDS was streamed again
from the routed DEF, and the whole sign-off was run once more.

The last run judged layout I with the GDS streamed again, at commit
``90ebdc0``, and took 56 minutes on 8 jobs::

    PASS  slack        36 of 36 items passed, 212 s
            setup/func/slow_1p08V_125C | 0.44336 ns (at least 0), u_tracker.capture1[28]$_DFF_PP0_/Q to u_tracker.g_new[1][15]$_DFF_PP0_/D
            hold/func/fast_1p32V_m40C | 0.022015 ns (at least 0), u_jacobi.u_transform.g_re[15][2]$_DFFE_PP0P_/Q to u_jacobi.u_transform.g_re[14][4]$_DFFE_PP0P_/SCD
    PASS  lvs          12 of 12 items passed, 901 s
            lvs top/jijiga_fbc | compared 298404 instances, 105487 nets and 317 ports
    PASS  rtl          7 of 7 items passed, 1303 s
            note: not a full proof: 570 of 42796 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3354 s
            note: density was not checked
    figures: bench_vector_cycles=24 bench_refresh_cycles=10518 synth_cells=90206 die_area_um2=5.1588e+06 core_area_um2=5.0589e+06 cell_area_um2=1.6952e+06 wire_length_um=6.9145e+06 power_mw=89.987 period_ns=8.51 setup_slack_ns=0.44336 hold_slack_ns=0.022015
    SIGNOFF PASS jijiga_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run was made with ``--record``, which wrote ``runs/signoff.csv``; later
runs compare their main figures with it. The router's reading of the same
layout was setup +0.693 ns and hold +0.101 ns, so the gap to the sign-off's
slow corner was 0.25 ns here.

The reworked refresh engine
---------------------------

After the rework for the 24-cycle rotation (``runs/rotation-loop.rst``), the
whole sign-off was run with ``make signoff`` from a clean clone, which
rebuilt the block to GDS, ran the sign-off and then the own checks of the
routed block. At commit ``d892274`` it took 66 minutes on 8 jobs and ended
in SIGNOFF PASS (28 checks passed; lock not applicable in a clone outside
the project's folder) with all five own checks passing::

    figures: bench_vector_cycles=24 bench_refresh_cycles=10518 synth_cells=89166 die_area_um2=5.0963e+06 core_area_um2=4.997e+06 cell_area_um2=1.6672e+06 wire_length_um=6.888e+06 power_mw=87.327 period_ns=8.51 setup_slack_ns=0.21014 hold_slack_ns=0.092495
    SIGNOFF PASS jijiga_fbc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

But its die was 2,757.12 x 1,848.42 um, not the outline of the RTL freeze:
the floorplan still sized the core from the netlist at 53%, and the smaller
netlist gave a smaller die, which the goal on die area (at most the freeze's)
let pass. The floorplan now takes the frozen outline (commit ``9d63aaf``), so
this run stands only as a record; the run below replaced it.

The last run judged the layout of commit ``9d63aaf``: the reworked engine in
the frozen outline (2,773.92 x 1,859.76 um, utilization 52.33% at the
floorplan), routed repair on the corner parasitics and a tree skew bound of
0.2 ns. ``make signoff SIGNOFF_ARGS=--record`` from a clean clone rebuilt it
to GDS and took 60 minutes in all on 8 jobs::

    PASS  slack        36 of 36 items passed, 250 s
            setup/func/slow_1p08V_125C | 0.23522 ns (at least 0), u_jacobi.u_transform.count[7]$_DFFE_PP0P_/Q to u_jacobi.u_transform.f_sum1_a[15]$_DFF_PP0_/D
            hold/func/fast_1p32V_m40C | 0.096479 ns (at least 0), rxs_data[1] to u_rx_port.held_data[1]$_DFFE_PN0P_/D
    PASS  lvs          12 of 12 items passed, 934 s
            lvs top/jijiga_fbc | compared 301262 instances, 105130 nets and 317 ports
    PASS  rtl          7 of 7 items passed, 1301 s
            note: not a full proof: 1616 of 41353 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3273 s
            note: density was not checked
    figures: bench_vector_cycles=24 bench_refresh_cycles=10518 synth_cells=89166 die_area_um2=5.1588e+06 core_area_um2=5.0589e+06 cell_area_um2=1.6662e+06 wire_length_um=6.8978e+06 power_mw=86.196 period_ns=8.51 setup_slack_ns=0.23522 hold_slack_ns=0.096479
    SIGNOFF PASS jijiga_fbc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    pass  sign-off
    pass  scan-shift
    pass  reset-x-final
    pass  tree-report
    pass  check-floorplan
    signoff: all 5 checks passed

The lock check is not applicable there because a clone outside the
project's folder has no locked copy next to it; the limits it would compare
are the ones in ``signoff/``, copied from the lock. The run wrote
``runs/signoff.csv``. The router read setup +0.141 ns and hold +0.099 ns on
the same layout, so its corner extraction stayed 0.09 ns below the
sign-off's for setup. The rtl check now leaves 1,616 compare points to its
random runs, against 570 before the rework; the gain unit's product
registers are still among them.

========================  ===============  ===============
Figure                    layout I         this run
                          (90ebdc0)        (9d63aaf)
========================  ===============  ===============
cells (sign-off count)    90,206           89,166
setup, slow (ns)          +0.443           +0.235
hold, fast (ns)           +0.022           +0.096
core tree skew (ns)       0.532            0.278
IR drop VDD / VSS         0.068% / 0.057%  0.070% / 0.063%
power, workload (mW)      90.0             86.2
wire length (um)          6,914,500        6,897,800
rotation (cycles)         35               23
========================  ===============  ===============

Release 1.1
-----------

The whole sign-off of the area-recovered block (``runs/area-recovery.rst``,
attempt 3) ran from a clean checkout of commit ``a9952a7`` placed beside the
locked limits, so that the lock check was judged, with a build folder of its
own that started empty. ``make signoff SIGNOFF_ARGS=--record`` rebuilt the
block to GDS in the outline of release 1.1 and ran the sign-off and the
project's own checks in 65 minutes on eight jobs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1334 s
    PASS  rtl          7 of 7 items passed, 1345 s
            note: not a full proof: 2298 of 40723 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3259 s
    SIGNOFF PASS jijiga_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    pass  sign-off
    pass  scan-shift
    pass  reset-x-final
    pass  tree-report
    pass  check-floorplan
    signoff: all 5 checks passed

The routed DEF of that checkout is byte for byte the one of the project's
own build. The router read setup +0.799 ns and hold +0.086 ns on its corner
parasitics, against +0.853 ns and +0.082 ns at sign-off. The DRC ran the
kit's 862 main and extra rules without a marker; the extra rules, on one
core each, took most of the hour. Six mutants survive the bench (26 of 30
and 18 of 20 caught); ``doc/verification.rst`` explains each, and the
engine's unit testbench catches the one that changes the engine's results.

========================  ===============  ===============
Figure                    release 1.0      release 1.1
                          (9d63aaf)        (a9952a7)
========================  ===============  ===============
cells (sign-off count)    89,166           70,870
registers                 12,757           12,547
die (um)                  2,773.92 x       2,666.88 x
                          1,859.76         1,787.94
utilization, placed       n/a              56.3%
setup, slow (ns)          +0.235           +0.853
hold, fast (ns)           +0.096           +0.082
recovery, slow (ns)       +2.317           +1.262
removal, fast (ns)        +0.098           +0.144
core tree (ns)            1.974 to 2.252   1.991 to 2.415
core tree skew (ns)       0.278            0.424
IR drop VDD / VSS         0.070% / 0.063%  0.082% / 0.062%
power, workload (mW)      86.2             48.1
wire length (um)          6,897,800        6,168,550
LVS instances             301,262          249,602
compare points on random  1,616            2,298
========================  ===============  ===============

The power fell by 44%, most of it in the flip-flops, which the clock gates
now hold still: sequential power went from 52.3 to 23.2 mW and clock power
from 19.5 to 11.1 mW, with the SRAMs unchanged at 9.6 mW. The core
tree's skew grew from 0.278 to 0.424 ns (target 0.6 ns) with 125 more gated
branches, which the tree builder balances against the free ones coarsely.
