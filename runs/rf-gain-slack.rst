rf_gain output slack
====================

The gain word to the RF front end (``rf_gain[7:0]`` and ``rf_gain_valid``)
leaves nine port registers on the core clock, with 4.3 ns outside. The
sign-off counts the 4.3 ns from the clock arrival at a reference register near
the mean ``core_clk`` arrival. At its corner and mode (func, slow corner) the
worst bit read 3.166 ns in release 1.0 (``rf_gain[6]``) and 2.919 ns in
release 1.1 (``rf_gain[7]``), so 0.247 ns was lost. The hand-off read-back
counts from the clock edge at the pin instead, and there the same paths read
1.103 ns and 0.747 ns, a loss of 0.356 ns. The 0.921 ns that the hand-off
record gave as release 1.0's figure came from its first read-back, on the
layout of commit ``90ebdc0`` from before the reworked refresh engine. The
layout of release 1.0 itself read 1.103 ns in that record.

What was run
------------

We rebuilt release 1.0 from commit ``9d63aaf`` in a worktree of its own with
``make gds THREADS=4`` (4 minutes 3 seconds). Its DEF and synthesized netlist
have the SHA-256 sums that release 1.0's sign-off report recorded
(``0f177bdb...`` and ``28ba2f20...``). ``signoff run signoff/jijiga_fbc.toml
-j 4 --only slack`` on that build, with its own output folder, took 4 minutes
2 seconds and gave the recorded 3.1658 ns. For release 1.1 we read the whole
sign-off run of commit ``a9952a7`` (its ``layout/final.odb``, its slow-corner
SPEF and its timing reports).

On each layout an OpenROAD session repeated the sign-off's timing steps. It
loaded the same Liberty files, database and slow SPEF, sourced the func SDC
from that release's checkout with propagated clocks and OCV, and read the SPEF
again after the SDC. It then reported the nine port paths with the clock
paths expanded. Both sessions give the sign-off's slack to 0.1 ps. A second
report set the output delay from the clock edge at the pin, as the hand-off
SDC does. Release 1.1's hand-off read-back was also repeated on its own
inputs (the DEF, the hand-off SDC and the hand-off slow SPEF), which gives
its 0.747 ns. Release 1.0's 1.103 ns is taken from the hand-off record and was
not repeated.

The worst path, func, slow corner, in ns:

==============================================  ============  ============  ======
Part of the path                                release 1.0   release 1.1   change
==============================================  ============  ============  ======
launch clock at the register's CLK pin          2.223         2.301         +0.079
clock to Q (``sg13g2_sdfrbpq_1``)               0.524         0.732         +0.209
Q wire to the output buffer                     0.004         0.017         +0.013
output buffer (``sg13g2_buf_1``) and pin wire   0.260         0.307         +0.047
arrival at the pin                              3.010         3.357         +0.347
reference register's clock (capture)            2.216         2.316         +0.100
required (8.51 + reference - 0.25 - 4.3)        6.176         6.276         +0.100
slack, sign-off                                 3.166         2.919         -0.247
slack from the clock edge at the pin            0.950         0.603         -0.347
slack, hand-off read-back                       1.103         0.747         -0.356
==============================================  ============  ============  ======

The data path has the same cells in both releases. Release 1.0 (fanout,
capacitance in fF, slew, delay and time in ns)::

                        0.0702    0.0010    2.2226 ^ u_gain.rf_gain[6]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         3   41.5868    0.2753    0.5236    2.7462 ^ u_gain.rf_gain[6]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         1   16.6520    0.1211    0.2588    3.0090 ^ output23611/X (sg13g2_buf_1)
                        0.1211    0.0013    3.0103 ^ rf_gain[6] (out)
                        0.0778    0.0018   10.7261 ^ u_jacobi.u_transform.k_q[6]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                            3.1658   slack (MET)

Release 1.1::

                        0.1070    0.0105    1.9482 ^ u_gain.u_rf_gain_gate.u_cell/CLK (sg13g2_slgcp_1)
         1    3.5674    0.0451    0.1736    2.1218 ^ u_gain.u_rf_gain_gate.u_cell/GCLK (sg13g2_slgcp_1)
                        0.0647    0.0016    2.3014 ^ u_gain.rf_gain[7]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         2   89.5943    0.5714    0.7321    3.0335 ^ u_gain.rf_gain[7]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         1   12.3093    0.1032    0.3065    3.3566 ^ output21450/X (sg13g2_buf_1)
                        0.1032    0.0003    3.3569 ^ rf_gain[7] (out)
                        0.0528    0.0053   10.8256 ^ u_jacobi.u_sweep.v_im[22][9]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                            2.9186   slack (MET)

Cause
-----

Most of the loss is the distance from the registers to their pins. In release
1.0 the nine registers sat 140 to 185 um from the south edge. In release 1.1
they sit 340 to 382 um from it, next to their clock gate. The gain unit's
registers as a whole lie farther north (their centroid at y = 423 um against
273 um), and the gain pins lie about 120 um farther west (``rf_gain[7]`` at
x = 1,168 um against 1,289 um). The Q net of the worst bit is now 468 um of
routed wire against 246 um. Its load on the weakest scan flop is 89.6 fF
instead of 41.6 fF, so clock to Q grows by 0.209 ns. The output buffer then
sees a Q slew of 0.571 ns instead of 0.275 ns and takes 0.047 ns longer. Taken
together the longer wire costs 0.27 ns of the 0.35 ns.

The rest is the clock. Area recovery put the gain word behind a clock gate
(``u_gain.u_rf_gain_gate``) in place of enable flops. The gate sits at 1.948 ns
in the core tree, and its own branch (the gate and two inverters) adds
0.353 ns, so the registers' clock arrives 0.079 ns later than in release 1.0.
The capture side gives 0.100 ns back, because the mean ``core_clk`` arrival
rose from 2.111 to 2.205 ns in the new tree, and the reference register's
clock rose with it. The hand-off read-back has no such credit, so it loses the
whole 0.347 ns of arrival and 9 ps more, which were not traced.

Nothing was changed. The port passes at the sign-off with 2.9 ns, and the
top's view keeps 0.747 ns. Placing the nine registers near their pins would
recover most of the loss. Adding a buffer at the register output, or a
stronger flop, would recover part of it.

Not checked: why placement moved the gain unit north. The outline, the netlist
and the placement region of the refresh engine all changed between the
releases, and we did not separate their effects. The fast corner was not
traced. The read-back's launch clock reaches ``rf_gain[7]`` 0.144 ns earlier
than in the sign-off session (2.158 against 2.301 ns). Of that, 0.093 ns is
the input driver on ``core_clk``, which the hand-off SDC leaves out. The other
0.051 ns lies in the tree and was not traced further.
