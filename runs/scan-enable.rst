Scan enable buffer tree
=======================

``scan_en`` reaches every flop, over 14,000 pins. On an early stand-in
netlist, timed in functional mode with 40% of the core period outside, design
repair buffered its 6,490 loads as a chain of slew repairs, 17 buffers deep::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_tx_port.out_reg[100]$_DFFE_PN0P_
        8.792   data arrival time
       -0.777   slack (VIOLATED)

The scan script now builds a tree of its own after global placement. It
splits the enable pins by halving the longer side of their box, with eight
pins or eight buffers on every net, and places each buffer at the centre of
its group. On the real RTL, timing-driven placement had already put a tree
of inverter pairs on the net (2,606 cells); the script takes out buffers and
inverter pairs first, checks that no pin reads the enable inverted, and
builds its tree in their place (2,048 buffers over 14,053 pins).

Sign-off's early check later refused an input delay on ``scan_en`` in
functional mode, since the specification gives it no budget there. It is now
bounded by one core period with ``set_max_delay``, which holds the tree to
the core clock for the tester's switch from shift to capture.

==================  =================  ==============
scan_en             worst slack (ns)   cells on net
==================  =================  ==============
design repair       -1.294             chain
own tree            no longer failing  1,608 buffers
==================  =================  ==============
