Kit views that sign-off reads
=============================

The first early sign-off run on a placed DEF could not read it::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow had read the PDK's technology LEF, whose ``viaTop1Array`` rule the
power grid used for its Metal5 to TopMetal1 vias. Sign-off reads the flow
platform's technology LEF, which lacks that rule and also differs in the
TopMetal1 pitch (2.28 um against 3.28 um) and a TopMetal2 spacing table. The
flow now reads the platform's technology and cell LEFs and Liberty, and the
PDK's views only for the two-port SRAM, which the platform does not carry.
Placed DEFs made since then read without error, and the early sign-off run
passes its lock, constraint and exception checks on them.
