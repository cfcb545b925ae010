Hand-off views
==============

The hand-off views were rewritten to follow the sign-off. Before, the SPEF
came from the kit's nominal rules (about 0.3 ns optimistic against the
sign-off's slow corner), the Liberty views were written from the func
constraints only, and the exceptions that end on a pin were left out without
a word. ``make handoff`` now extracts once as the sign-off does (the kit's
rules, cut resistances set) and scales the wire capacitance by 1.12 for the
slow corner and 0.88 for the fast one. It writes one Liberty view for each of
func and shift at each corner in a session of its own, generates a standalone
SDC for each mode, and reads every view back.

The run was made on a copy of the routed layout that the whole sign-off
passed at commit ``90ebdc0``, with the hand-off scripts on top of commit
``6aab6d1``, four threads::

    make handoff BUILD=/var/cache/handoff/build -o /var/cache/handoff/build/final/jijiga_fbc.gds
    real 3m29.8s

The nominal SPEF is identical, below its header, to the one the sign-off
extracted from the same layout, and the slow SPEF's total wire capacitance
equals the sign-off's slow one (1,144.69 pF over 105,357 nets).

The abstract check passed::

    east   Metal3    139  tx_clk tx_rst_n txs_data[127:0] txs_ready txs_sof txs_subband[5:0] txs_valid
    south  Metal2     53  cfg_clk cfg_rst_n core_clk core_rst_n pkt_in_data[7:0] ... test_mode
    west   Metal3    123  rx_clk rx_rst_n rxs_data[111:0] rxs_ready rxs_sof rxs_subband[5:0] rxs_valid
    Metal5    obstruction    4974782.5 um2 of 5158825.5, open 0.000 um2
    abstract: passed

It failed twice on bad input: on the first LEF, whose Metal5 strap corners
had been rounded to six digits (``VDD straps on Metal5 outside its pin``),
and on a copy with one Metal5 obstruction rectangle taken out (``Metal5 is
open over 561.267 um2``).

The read-back compares the views, in a wrapper, with the routed block at
the same corner and with the same hand-off SDC:

=========  ======  ===============  =======  =======  ==========
Interface  Corner  Check            Block    Model    Difference
=========  ======  ===============  =======  =======  ==========
rxs        slow    setup, inputs      8.436    8.436      +0.000
rxs        slow    setup, outputs     5.973    5.973      +0.000
rxs        fast    hold, inputs      -0.334   -0.334      +0.000
rxs        fast    hold, outputs      0.819    0.819      +0.000
txs        slow    setup, inputs      6.355    6.355      +0.000
txs        slow    setup, outputs     5.107    5.106      -0.001
txs        fast    hold, inputs      -0.433   -0.433      +0.000
txs        fast    hold, outputs      0.674    0.675      +0.001
pkt        slow    setup, inputs      7.874    9.938      +2.064
pkt        slow    setup, outputs    21.632   21.634      +0.002
pkt        fast    setup, inputs      8.275    9.101      +0.826
pkt        fast    hold, inputs      -0.138   -0.140      -0.002
pkt        fast    hold, outputs      0.418    0.419      +0.001
rf         slow    setup, outputs     0.921    0.918      -0.003
rf         fast    hold, outputs      1.110    1.110      +0.000
reset      slow    setup, inputs      6.657    7.732      +1.075
reset      fast    setup, inputs      7.631    7.632      +0.001
scan       slow    setup, inputs     23.015   23.016      +0.001
scan       slow    setup, outputs    18.707   18.704      -0.003
scan       fast    hold, inputs      -0.641   -0.641      +0.000
scan       fast    hold, outputs      1.144    1.144      +0.000
=========  ======  ===============  =======  =======  ==========

The full table, with hold at slow and setup at fast, is in the integration
notes. The pkt input rows are the ``sup_stop_req`` bound, which ignores clock
latency and which the view cannot carry, so it credits the core tree's
insertion at the synchronizer. The slow reset row ends on the block at the
test-mode input of the core reset bypass mux, which ``test_mode`` = 0 cuts
off.

A first read-back exempted the block instance from the 5% derate, on the
view that the model already held it. The outputs then read 0.04 to 0.24 ns
better on the view, about 5% of each clock-to-output path: the views' delay
arcs carry no derate, while their setup and hold arcs do. With the top's
derate applied to the instance the outputs agree within 3 ps, and the
integration notes say so.

Not checked: the views in a real top with its own tree, and the LEF in a
router other than OpenROAD's reader. The least ``core_clk`` insertion (0.705 ns
at slow) is below the tree report's 2.125 ns and was not traced to its
registers.

Final layout
------------

The views were made again from the layout of commit ``9d63aaf`` (the
reworked refresh engine in the frozen outline, tree skew bound 0.2 ns),
which the whole sign-off passed (see the whole sign-off record), four
threads, in 3 minutes 29 seconds::

    make handoff -o build/jijiga_fbc/final/jijiga_fbc.gds

The abstract check passed: 2,773.92 x 1,859.76 um, the same pins on the
same edges and layers (123 west on Metal3, 139 east on Metal3, 53 south on
Metal2), Metal1 to Metal5 closed, 37 ``VDD`` and 40 ``VSS`` straps on
TopMetal1.

The insertion table of the first run counted, for ``core_clk``, every
register of the block: the read-back's filter by clock passes registers of
the other clocks too, so the least figure (0.705 ns) was a ``cfg_clk``
register. The read-back now keeps only the pins whose one clock is the one
reported; ``core_clk`` then has 11,066 sinks (the tree report's count, SRAM
clock pins included) at 1.890 to 2.205 ns at the slow corner.

=========  ======  ===============  =======  =======  ==========
Interface  Corner  Check            Block    Model    Difference
=========  ======  ===============  =======  =======  ==========
rxs        slow    setup, inputs      8.509    8.510      +0.001
rxs        slow    setup, outputs     4.801    4.800      -0.001
rxs        fast    hold, inputs      -0.382   -0.382      +0.000
rxs        fast    hold, outputs      1.245    1.245      +0.000
txs        slow    setup, inputs      5.706    5.705      -0.001
txs        slow    setup, outputs     5.514    5.513      -0.001
txs        fast    hold, inputs      -0.336   -0.336      +0.000
txs        fast    hold, outputs      0.584    0.585      +0.001
pkt        slow    setup, inputs      7.853    9.565      +1.712
pkt        slow    setup, outputs    21.629   21.633      +0.004
pkt        fast    setup, inputs      8.269    8.955      +0.686
pkt        fast    hold, inputs      -0.126   -0.127      -0.001
pkt        fast    hold, outputs      0.424    0.424      +0.000
rf         slow    setup, outputs     1.103    1.101      -0.002
rf         fast    hold, outputs      1.051    1.051      +0.000
reset      slow    setup, inputs      7.063    7.617      +0.554
reset      fast    setup, inputs      7.589    7.589      +0.000
scan       slow    setup, inputs     22.184   22.185      +0.001
scan       slow    setup, outputs    18.846   18.843      -0.003
scan       fast    hold, inputs      -0.608   -0.608      +0.000
scan       fast    hold, outputs      1.088    1.088      +0.000
=========  ======  ===============  =======  =======  ==========

Every row but three agrees within 4 ps. The pkt input rows are again the
``sup_stop_req`` bound, whose view credits the core tree's insertion at the
synchronizer (1.71 ns slow, 0.69 ns fast). The slow reset row ends on the
block at the test-mode input of the transmit reset bypass mux
(``u_clkrst.u_tx_reset.u_bypass/A1``), which ``test_mode`` = 0 cuts off.

Release 1.1
-----------

The views were made again from the routed layout of release 1.1 (the
layout that the whole sign-off of commit ``a9952a7`` judged; its DEF is
byte for byte that of the sign-off's clean checkout), in the project's build
on four threads::

    make handoff
    real 3m48.9s

The abstract check passed on the new outline::

    build/jijiga_fbc/handoff/jijiga_fbc.lef: 2666.88 x 1787.94 um, 315 signal pins
    Metal5    obstruction    4592412.8 um2 of 4768221.4, open 0.000 um2
    VDD TopMetal1    36 shapes,   136431.9 um2
    VSS TopMetal1    36 shapes,   136434.6 um2
    abstract: passed

The read-back of all four views against the routed block (the full table,
which the integration notes carry):

=========  ======  ===============  =======  =======  ==========
Interface  Corner  Check            Block    Model    Difference
=========  ======  ===============  =======  =======  ==========
pkt        slow    setup, inputs      8.003    9.849      +1.846
pkt        slow    setup, outputs    20.991   20.991      +0.000
pkt        slow    hold, inputs      -0.580   -0.579      +0.001
pkt        slow    hold, outputs      1.528    1.528      +0.000
reset      slow    setup, inputs      7.239    7.941      +0.702
rf         slow    setup, outputs     0.747    0.746      -0.001
rf         slow    hold, outputs      2.645    2.645      +0.000
rxs        slow    setup, inputs      8.580    8.581      +0.001
rxs        slow    setup, outputs     6.069    6.069      +0.000
rxs        slow    hold, inputs      -1.057   -1.056      +0.001
rxs        slow    hold, outputs      2.102    2.102      +0.000
txs        slow    setup, inputs      7.059    7.059      +0.000
txs        slow    setup, outputs     5.451    5.452      +0.001
txs        slow    hold, inputs      -0.745   -0.742      +0.003
txs        slow    hold, outputs      1.593    1.593      +0.000
pkt        fast    setup, inputs      8.315    9.050      +0.735
pkt        fast    setup, outputs    22.215   22.215      +0.000
pkt        fast    hold, inputs      -0.277   -0.277      +0.000
pkt        fast    hold, outputs      0.580    0.581      +0.001
reset      fast    setup, inputs      7.726    7.727      +0.001
rf         fast    setup, outputs     2.666    2.665      -0.001
rf         fast    hold, outputs      1.053    1.053      +0.000
rxs        fast    setup, inputs      8.571    8.571      +0.000
rxs        fast    setup, outputs     7.584    7.584      +0.000
rxs        fast    hold, inputs      -0.445   -0.445      +0.000
rxs        fast    hold, outputs      0.778    0.778      +0.000
txs        fast    setup, inputs      7.476    7.476      +0.000
txs        fast    setup, outputs     6.802    6.802      +0.000
txs        fast    hold, inputs      -0.343   -0.343      +0.000
txs        fast    hold, outputs      0.622    0.622      +0.000
scan       slow    setup, inputs     23.031   23.032      +0.001
scan       slow    setup, outputs    18.449   18.447      -0.002
scan       slow    hold, inputs      -1.211   -1.210      +0.001
scan       slow    hold, outputs      2.929    2.929      +0.000
scan       fast    setup, inputs     23.623   23.624      +0.001
scan       fast    setup, outputs    21.724   21.724      +0.000
scan       fast    hold, inputs      -0.563   -0.563      +0.000
scan       fast    hold, outputs      1.158    1.158      +0.000
=========  ======  ===============  =======  =======  ==========

Every row agrees within 3 ps but three, which are the same ones as in
release 1.0 and for the same reasons: the pkt input rows at both corners
(+1.846 and +0.735 ns) are the ``sup_stop_req`` bound, which ignores clock
latency while the view credits the core tree's insertion at the
synchronizer, and the slow reset row (+0.702 ns) ends on the block at the
test-mode input of the transmit reset bypass mux
(``u_clkrst.u_tx_reset.u_bypass/A1``), which ``test_mode`` = 0 cuts off.
The rf output row at the slow corner has the least margin of the ports
(0.747 ns). Release 1.0's layout read 1.103 ns in the table of the final
layout, and the 0.921 ns of the first run came from an earlier layout. The
run record *rf_gain output slack* traces the 0.356 ns. Most of it is the
longer wire from the gain registers, which now sit about 200 um farther from
their pins, and the rest is the new clock gate in front of them.

Release 1.2
-----------

``make handoff`` now writes the views from the ECO'd layout
(``build/eco/route``), 3 minutes 46 seconds, and its read-back passed
(``handoff_compare: passed``). The LEF abstract and both constraint files are
byte-identical to release 1.1's, so the pins and the abstract did not change;
the netlists, SPEF, GDS and the four timing views carry the ECO's cells.

Release 1.3
-----------

``make handoff`` writes the views from release 1.3's ECO'd layout
(``build/eco-1.3/route``), and its read-back passed (``abstract: passed``,
``handoff_compare: passed``). Beside the views of release 1.2's layout,
written the same way (``make handoff ECO_RELEASE=1.2``), both constraint
files are byte-identical, and the LEF abstract differs only in the antenna
figures of the ``core_clk`` pin, whose net's wiring the ECO's detailed
route changed (27 lines of routing in release 1.2's DEF, 31 in release
1.3's). Pins, obstructions and supply shapes are unchanged.
