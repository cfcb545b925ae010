Rotation loop
=============

The specification allows one Jacobi rotation 24 core cycles from its pivot
read to the write-back of its rotated rows and eigenvectors. The signed-off
engine took 35: pivot read, 18 cycles of angle unit, a cycle of coefficient
hold, 12 rotator fetches and a rotator of four stages. The unit testbench
now measures each rotation from its pivot read to the last write that
closes it and fails above 24. On the engine as signed off it failed::

    FAIL rotation of side 0 read at cycle 683 ends 35 cycles later
    FAIL 1536 rotations over 24 cycles, worst 35
    FIGURE rotation_cycles 35

The arithmetic was kept, so that the model and the test cases stand, and so
was one rotator shared by both sides, whose 12 fetches a rotation are fixed by
its five multipliers. That left about 8 cycles from pivot read to coefficients
and a shorter rotator. A second rotator would have cost some 10,000 cells.

Attempt 1 is the plan as first written: the angle unit takes the pivot in
its read cycle, squares on three multipliers at once, reads h and the top
bits of h^2 from tables, forms c as one product with the table entry added
and folds the rounding of sigma into its product; the rotator writes two
cycles after its fetch (rounding and subtraction in one sum). It gave the
coefficients 11 cycles after the pivot read and the last write at t+24.
The review of the plan (case J1 in the design review) counted that as 25
cycles, since the rotation then occupies t to t+24 and its last write
shares a cycle with the next pivot read of its side.

Attempt 2 reads the root, u, h and h^2 in one cycle (u lies in [2^15, 2^17),
so the reciprocal index is a two-way choice of bits of u). The coefficients
come at t+10 and the last write at t+23. Both attempts pass every word of
the unit testbench's two passes against the model, and the bench at two and
three lanes. But synthesis of the block went from 90,206 to 91,288 cells.

Attempt 3 pays for it inside the engine with no change at any port: the
pair records turn in a ring without hold multiplexers, the weight port is
the head of the weight queue, each side's V has one row port shared by the
rotator and the write-back, and the multiply-accumulators start a sum from
its rounding constant.

==========  ========  ============  ===========  =============  ============
Attempt     rotation  pass cycles   cells        synthesis      engine alone
            (cycles)  (unit bench)  (block)      slack (ns)     (cells)
==========  ========  ============  ===========  =============  ============
signed off  35        10,545        90,206       n/a            55,913
1           24        10,545        n/a          n/a            n/a
2           23        10,545        91,288       +0.24          57,091
3           23        10,545        89,176       +0.26          55,251
==========  ========  ============  ===========  =============  ============

The pass figures are those of pass 1 of the unit testbench; pass 2, with
four leakage grants held 200 cycles, takes 11,060 cycles in all three. The
bench's refresh run measures 10,518 cycles at two lanes. The engine figures
come from a synthesis of the engine alone with its modules kept, the block
figures from the project's synthesis of the whole block. Attempt 1 was not
synthesized on its own; it differed from attempt 2 by one register stage
in the angle unit.

Layout of attempt 2 (flow as signed off, routed repair on nominal wires)
closed at setup +0.553 ns and hold +0.101 ns by the router, with no
markers. The same netlist through the flow with the corner repair
(:doc:`corner-repair`) read setup +0.219 ns on the slow corner's wires and
hold +0.085 ns, and passed the sign-off's slack, electrical and routing
checks, which read setup +0.335 ns and hold +0.087 ns (the router's slow
corner again 0.1 ns below the sign-off's; the last-marker step left no
marker this time).

Attempt 3 was laid out three times, each run from synthesis, with only the
tree builder's skew bound changed. With the bound of 0.3 ns the sign-off's
slack, electrical, routing, antenna and clocks checks passed (setup +0.468
ns, hold +0.095 ns), scan shift and the reset check passed, but the tree
report read 0.660 ns of skew on the core tree against 0.6 ns::

    insertion min  1.807 ns at u_taps2.u_mem/A_CLK
    insertion max  2.468 ns at u_tracker.capture1[49]$_DFF_PP0_/CLK
    skew           0.660 ns (0.832 ns with early arrivals for the minimum)
    result         MISS (skew)

The ten SRAMs' clock pins came at 1.81 to 1.91 ns, before every register
(1.93 ns and later), and 48 registers of the tracker and the spatial unit
formed a tail above 2.3 ns. The tree builder had read its own skew as 277
ps plus 80 ps for routing, inside its bound. A tighter bound narrows the
registers' spread, which the SRAM pins sit below. At 0.25 ns the report
read 0.512 ns, and at 0.2 ns 0.417 ns (1.860 to 2.277 ns), so the bound is
now 0.2 ns.

===============  ==========  ==========  ===========  ==========  ===============
Skew bound (ns)  router      sign-off    sign-off     core tree   checks run
                 setup (ns)  setup (ns)  hold (ns)    skew (ns)
===============  ==========  ==========  ===========  ==========  ===============
0.3              +0.354      +0.468      +0.095       0.660 miss  5 sign-off, own
0.25             +0.102      n/a         n/a          0.512       tree report
0.2              +0.150      +0.210      +0.092       0.417       6 sign-off, own
===============  ==========  ==========  ===========  ==========  ===============

The router's figures are on the slow corner's wires, hold on the fast
corner's. The tighter bound costs setup, since the tree no longer lends the
worst paths any skew, and the worst path moved into the transform
(``u_jacobi.u_transform.f_sum1_b[14]``). The layout with the bound of 0.2 ns
passed the whole sign-off at commit ``d892274``, but in a die of 2,757.12 x
1,848.42 um: the floorplan still sized the core from the netlist at 53%,
and the smaller netlist shrank it. With the floorplan held to the frozen
outline (commit ``9d63aaf``, utilization 52.33%), the router read setup
+0.141 ns and hold +0.099 ns with no marker, the core tree's skew fell to
0.278 ns (1.974 to 2.252 ns; the SRAM clock pins no longer came first),
and the whole sign-off passed with setup +0.235 ns and hold +0.096 ns
(:doc:`whole-signoff`).
