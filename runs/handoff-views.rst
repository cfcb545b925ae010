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
