First synthesis and cell count
==============================

The first synthesis of the whole RTL was run for both lane counts, at the
slow corner with the functional constraints, registers kept by name and only
the scan-ready reset flip-flop allowed.

=====  ========  =========  ====================  ===========================
LANES  cells     registers  area with macros      estimate at 8.51 ns
=====  ========  =========  ====================  ===========================
2      122,690   16,527     2,929,727 um2         met, 0.17 ns to spare
3      128,856   17,054     3,004,486 um2         met, 0.19 ns to spare
=====  ========  =========  ====================  ===========================

Two lanes is the value nearest the planned 31,500 cells and is kept. Both
counts are about four times the plan and twice the specification's ceiling
of 63,000 cells. Of the 16,527 registers at two lanes, 9,359 are in the
refresh engine (``u_jacobi``), against 13,000 cells planned for the whole
unit, and its register-file read multiplexers give most of the 21,658
``a22oi`` cells. The next largest are the two stream FIFOs (1,276 and 1,132
registers) and the canceller (1,008). The refresh engine is where the size
must come down, and the planned size is to be corrected once it has.

The RTL kept changing during this stage. Later syntheses of two lanes gave
115,863, 111,747, 108,080, 106,278, 102,853, 97,642, 95,205, 95,331 and
89,822 cells (13,236 registers), most of the drop from a smaller refresh
engine. The last count is still 2.9 times the plan and 1.4 times the
ceiling. Every layout figure in
the run table names the count it was made from.
