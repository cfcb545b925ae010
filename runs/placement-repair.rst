Timing repair at placement
==========================

The first placement of the real RTL used plain global placement, design
repair and detailed placement. Its worst core path missed the clock by
4.28 ns::

    Startpoint: u_jacobi.u_transform.u_mac1.acc_im[16]$_DFF_PP0_
    Endpoint: u_jacobi.u_transform.vn_im[28][6]$_DFFE_PP0P_
     2    0.095    1.238    1.030    2.105 ^ _142237_/X (sg13g2_xor2_1)
     2    0.143    1.841    1.498    7.557 ^ _191575_/Y (sg13g2_xnor2_1)
     5    0.147    1.879    1.441   10.649 ^ _191704_/Y (sg13g2_nor2b_1)
                                    12.163   data arrival time
                                    -4.278   slack (VIOLATED)

The path is 33 gates from the transform's accumulator to its register file,
and synthesis had estimated it with 0.17 ns to spare. Three small gates drive
long wires with slews of 1.2 to 1.9 ns and take 4 ns between them, so the
cause was the missing repair, not the depth of the logic. Placement is now
timing driven and is followed by setup repair before detailed placement.

============================  ========  =========  ==========
Placement                     WNS (ns)  TNS (ns)   area (um2)
============================  ========  =========  ==========
plain                         -4.278    -2613.3    3,321,795
timing driven, setup repair   +0.503    0          3,271,444
============================  ========  =========  ==========

Hold was not repaired at this stage: with ideal clocks the worst hold path
is the data input of an SRAM (about -0.6 ns, the macros ask 0.93 ns), which
is work for the clock tree stage.
