Clock tree and detailed route
=============================

The first runs past global route built the clock trees, repaired timing
behind them at the slow and fast corners, and routed the block in detail on
Metal1 to Metal5. The root clock gate is moved to the southwest corner, 40 um
inside the core, and the tree is built from there with buffers at most 600 um
apart, clusters of eight sinks (the kit's fanout limit) and a skew bound of
0.4 ns. Tree nets above the leaves get a rule of double width and spacing on
Metal4 and Metal5 and are routed on those layers.

The tree builder reported the core tree as follows::

    Clock net "core_clk"  Sinks 13256  Leaf buffers 1708  Path depth 12 - 14
    Latency 2082.2 - 2427.5 ps, skew 345.3 ps, largest slew at a register 98.4 ps

The rx, tx and cfg clocks each reach a single test clock mux, and their trees
lie behind it. They were not measured per register.

The first route (run 1) met setup but left hold into the SRAMs at -0.643 ns
at the slow corner and -0.267 ns at the fast one::

    u_eig_rx.u_mem/A_DIN[41] (RM_IHPSG13_1P_512x64_c2_bm_bist)  2.594  1.951  -0.643 (VIOLATED)

The routed clock reaches the SRAMs later than the placement estimate showed,
so hold is now repaired again on the global routes with 0.1 ns of margin,
before detailed routing (run 2). The same run fixed the scan stitching, which
gave each lockup latch's tie cell and its net one name, so that a Verilog
reader refused the netlist.

=====  ==========  ========  ========  ==========  ==========  ========  ===
Run    stage       WNS (ns)  TNS (ns)  hold slow   hold fast   overflow  DRC
=====  ==========  ========  ========  ==========  ==========  ========  ===
1      routed      +0.050    0         -0.643      -0.267      0         0
2      routed      -0.262    -0.454    +0.222      +0.091      0         0
=====  ==========  ========  ========  ==========  ==========  ========  ===

Figures are the layout tool's, on extracted wires, with 5% OCV. In run 2 the
worst setup path is the supervisor request into its synchronizer
(u_clkrst.u_request_sync.stage[0], bound of two core periods), and the
worst core path misses by 0.071 ns (u_jacobi.u_transform.f_sum0_a[15]).
Check_antennas found nothing and the router left no violation. Recovery and
removal met at both corners in the tool's report.

The sign-off was not run on this layout, and the own tree report, the scan
shift simulation and the netlist reset check were not run either. Antenna
cells beside the SRAM pins are not placed.
