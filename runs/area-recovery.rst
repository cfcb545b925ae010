Area recovery
=============

Release 1.0 synthesizes to 89,176 cells (89,166 by the sign-off's count,
figure ``synth_cells``) against the specification's ceiling of 63,000, with
12,757 flip-flops. This record gives where the cells go, the candidates with
their expected savings, and each attempt.

Where the cells go
------------------

A synthesis with every module kept (91,244 cells, 2% above the flat build,
since no logic crosses a module border) counts by unit:

=========================  =======  =========  ===============
Unit                       cells    registers  plan (estimate)
=========================  =======  =========  ===============
refresh engine (all)       58,563   6,401      13,000
- sweep (own)              12,145   1,798
- angle unit               8,248    385
- rotator                  11,014   464
- transform (own)          13,368   2,047
- two multiply-accum.      8,803    344
- engine top (own)         4,985    1,349
lanes (two)                10,164   684        6,400
canceller                  4,718    869        2,000
tracker                    3,103    482        2,000
spatial                    2,456    572        1,300
gain                       1,841    191        600
rx FIFO (both halves)      2,184    1,132      1,850
tx FIFO (both halves)      2,447    1,276      2,100
register file (fbc_regs)   928      205        n/a
scheduler                  880      225        2,500
register crossing          875      260        500
packet port                516      120        1,000
tx port / rx port          471/329  140/134    600 each
clocks and resets          213      66         500
=========================  =======  =========  ===============

Products. The block has 21 real multipliers: the engine's 14 and the
lanes' six, and one in the gain unit.

=====================  ======  =====================================
Unit                   count   operand widths (bits)
=====================  ======  =====================================
lanes                  3 each  17 x 16 (three-product complex form)
multiply-accumulators  3 each  16 x 17
rotator                5       16 x 24 (two), 18 x 24, 17 x 25 (two)
angle unit             3       18 x 18 and 19 x 18 with an addend,
                               15 x 15 (square)
gain                   1       16 x 17
=====================  ======  =====================================

Register files in the engine. The sweep holds the working covariances and
eigenbases of both sides: 8 diagonal words of 24 bits (four read ports: the
pivot's two and the diagonal step's two, all eight also read by the
transform), 12 upper entries of 2 x 24 bits (three ports: the pivot and the
rotator's two operands) and 32 eigenvector entries of 2 x 16 bits (one row
port of four entries a side). The transform holds G (16 x 2 x 16 bits), B
(16 x 2 x 18), the pair records (4 x 4 x 16) and the next covariances
(4 x 24 + 6 x 2 x 24). The engine top holds 64 six-bit subband records and
eight 64-bit write-back words.

Flip-flops and their multiplexers. 7,109 of the 12,757 flip-flops load on an
enable. The kit's flip-flop has no enable pin, so each such bit holds its
value through a multiplexer in front of its D pin. Of the 14,489
``sg13g2_a22oi_1`` cells (16% of the count), a trace of the flat netlist
(inputs driven by flip-flops, output reaching a D pin within three cells)
finds 5,136 that feed a flip-flop's own output back to it (hold
multiplexers, 1,910 in the transform, 1,110 in the sweep, 697 in the engine
top), 5,456 in read multiplexers of register files and FIFO entries
(1,465 in the sweep, 939 in the transform, 564 in the FIFOs) and 3,897 in
other logic. Most hold multiplexers also take an inverter.

Synthesis settings, measured on the same RTL:

=============================  ======  =========================================
Setting                        cells   result
=============================  ======  =========================================
as released                    89,176  estimated slack +0.26 ns
goal area                      89,176  the same netlist: the balanced build won
effort high                    87,791  -1.6%; placed WNS +0.284 ns (against
                                       +0.281), design area -1.4%
inferred clock gates           89,176  none taken ("no enable can be taken"),
                                       also without the kept-register policy
=============================  ======  =========================================

Synthesis infers no clock gate in this design, so gates that replace hold
multiplexers have to stand in the RTL, behind the clock-gate wrapper, as the
FIFO entries already do.

Candidates
----------

=================================================  ==================  ======================
Candidate                                          expected saving     note
=================================================  ==================  ======================
clock gates on register-file words and wide        4,000 to 6,000      measured on the sweep
enabled registers (wrapper, test mode forces on)                       alone: -1,156 cells
                                                                       for 1,792 bits
synthesis at high effort                           about 1,400         measured, judged at
                                                                       placement
read ports of register files carried instead of    1,000 to 2,000      only where the
read again, narrower read multiplexers                                 schedule allows
products narrower where the model bounds the       500 to 1,500
operands
units outside the engine against their plan rows   1,000 to 3,000
=================================================  ==================  ======================

By these estimates the candidates together save 8,000 to 14,000 cells,
well short of the 26,200 that the ceiling asks. The rest is the engine's
arithmetic and storage at its present schedule: fourteen multipliers that
the rotation loop of 24 cycles and the refresh budget keep busy, and
register files that hold both sides' working state. By the same estimate,
reaching the ceiling takes a schedule that shares multipliers or keeps the
eigenbases in memory, which changes the engine's plan. The attempts below
keep the schedule.
