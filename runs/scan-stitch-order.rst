Scan flops left off the chains
==============================

On a snapshot of the RTL the floorplan check found fewer flops on the
chains than in the design::

    chain 0: 1797 flops, 0 lockup latches
    ...
    pass 8 chains of 1796 1797 flops, within 0.03% of their mean
    FAIL 14372 of 14544 scan flops are on a chain

The 172 flops left out had kept their clocks, data and scan enable, but
their scan data pin was open (``u_canceller.history_wdata[14]``, which
drives an SRAM data pin, is one). The stitching took the flops by the name
of their cell, ``sg13g2_sdfrbpq_1``, and timing-driven global placement had
already sized these up to ``sg13g2_sdfrbpq_2``. Moving the stitching behind
setup repair did not help (248 left out on the next netlist); taking every
cell that has a scan data pin did.

==================================  ==================  ===============
Stitching takes                     flops on chains     lengths
==================================  ==================  ===============
cells named sg13g2_sdfrbpq_1        14,372 of 14,544    1,796 to 1,797
cells with a scan data pin          all                 within one flop
==================================  ==================  ===============

The chains are now stitched after setup repair, followed by detailed
placement and a last design repair. Later stages (clock tree, hold repair,
routing repair) change cells again, so each of them must be followed by the
floorplan check, which traces every chain from its scan output.
