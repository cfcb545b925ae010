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
- sweep (own)              12,145   1,801
- angle unit               8,248    385
- rotator                  11,014   464
- transform (own)          13,368   2,058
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

Attempts
--------

Each attempt keeps the engine's schedule of the plan and everything that the
ports show: the locked bench passes all 12 runs at two and three lanes, the
engine's unit bench matches the model word for word, and the figures below
come from those benches. The cells are those of the flat synthesis at the
slow corner, the slack its estimate; the placed slack is the worst setup
slack at the slow corner after placement. The compare points are those that
the sign-off's ``rtl`` check (run alone, on the placed netlist) leaves to its
random runs.

Attempt 1, synthesis at high effort on the RTL of release 1.0 (run in the
frozen outline at four layout threads).

Attempt 2, clock gates in the RTL: one gate per register-file entry of the
sweep (52), per row, half, slot or word of the transform's files (19), for
the engine top's weight queue, memory words and pass counts (7), and for the
words of the other units that load on an enable (48 at two lanes), each with
the test enable tied to ``test_mode``. Gates that precede a register read
before its first load also open while the reset is low, since a reset that
is already low at power-up gives the register no clock edge and the
two-state bench found settings that never cleared. Attempt 1's synthesis
setting stands. It was built from those commits alone on the RTL of release
1.0 and placed in its own outline at 53% (four layout threads).

Attempt 3, structure on top of the gates: the pivot read and the diagonal
step share the diagonal read ports; the upper entries are read by side
(two 6-to-1 ports a side for three 12-to-1); the eigenvector entries load
from four shared buses and the upper entries take clears and rotated
entries from one bus; the rotator keeps c' in 15 bits and its products in 41
and forms one sum for the imaginary part of both columns; the angle unit
takes the cosine as c - 2^17 on a 17 x 18 multiplier-adder; the transform
normalizes B by shifted bits without a general saturation, keeps its columns
in rings with the row in use at a fixed entry and subtracts the correction
inside the accumulators; the canceller shares its tap addresses and write
words per lane; the lanes conjugate by swapping two factor sums; the gain
and tracker take magnitudes as inverted bits and carries; and a few
pipelines hold one record where they held several. This is the design of
release 1.1.

===========  ======  =========  ==========  ==========  ========  =======  ============  ===========
Attempt      cells   registers  synthesis   placed      rotation  refresh  pass cycles   compare
                                slack (ns)  WNS (ns)    (cycles)  (bench)  (unit bench)  points left
===========  ======  =========  ==========  ==========  ========  =======  ============  ===========
release 1.0  89,176  12,757     +0.26       +0.281      23        10,518   10,545        1,616
1            87,791  12,757     +0.01       +0.284      23        10,518   10,545        1,591
2            77,740  12,757     +0.04       +0.524      23        10,518   10,545        1,581
3            70,880  12,547     +0.02       +0.822      23        10,518   10,545        2,298
===========  ======  =========  ==========  ==========  ========  =======  ============  ===========

The compare points of release 1.0 are those of its whole sign-off on the
routed netlist, out of 41,353; attempt 3 has 40,723 points in all, since
its registers are fewer. Its points left to the random runs grew by 682:
the sweep's imaginary parts now rest on the random runs in every bit
(``v_im`` 512 bits and ``off_im`` 288, against 15 and 27 in attempts 1 and
2), with the real parts as before (``v_re`` 512, ``off_re`` 288). Attempt 3
is the one that forms the imaginary part of both rotated columns in one sum
of the rotator's products, which the proof does not decide. The groups at
release 1.0 are in ``doc/verification.rst`` (equivalence with the RTL).
Every attempt passed the check, with no difference
in its random runs. The unit bench's second pass took 11,060 cycles in every
attempt, and 10,729 in attempt 3's pass at the derived worst grant waits.

Cells by unit (synthesis at high effort with the modules kept; cells and
registers):

======================  ================  ================  ================  ================
Unit                    release 1.0       attempt 1         attempt 2         attempt 3
======================  ================  ================  ================  ================
engine                  58,563 / 6,401    57,605 / 6,401    51,122 / 6,401    46,269 / 6,393
sweep (own)             12,145 / 1,801    11,973 / 1,801    11,019 / 1,801    8,204 / 1,801
angle unit              8,248 / 385       7,974 / 385       7,949 / 385       8,002 / 382
rotator                 11,014 / 464      10,885 / 464      10,855 / 464      10,125 / 456
transform (own)         13,368 / 2,058    13,082 / 2,058    9,135 / 2,058     7,536 / 2,059
multiply-acc. (two)     8,803 / 344       8,757 / 344       8,709 / 344       8,916 / 346
engine top (own)        4,985 / 1,349     4,934 / 1,349     3,455 / 1,349     3,486 / 1,349
lanes                   10,164 / 684      10,042 / 684      9,706 / 684       9,678 / 680
canceller               4,718 / 869       4,460 / 869       4,144 / 869       3,843 / 765
tracker                 3,103 / 482       3,044 / 482       2,939 / 482       2,902 / 456
spatial                 2,456 / 572       2,347 / 572       2,410 / 572       1,879 / 534
gain                    1,841 / 191       1,768 / 191       1,615 / 191       1,425 / 191
FIFOs (both)            4,631 / 2,408     4,596 / 2,408     4,278 / 2,408     4,274 / 2,408
scheduler               880 / 225         865 / 225         675 / 225         682 / 226
register file           928 / 205         942 / 205         649 / 205         620 / 198
register crossing       875 / 260         873 / 260         419 / 260         397 / 242
packet port             516 / 120         497 / 120         289 / 120         269 / 114
rx and tx ports         800 / 274         792 / 274         344 / 274         347 / 274
======================  ================  ================  ================  ================

The release 1.0 column is the medium-effort synthesis with the modules kept
(91,244 cells); the others are at high effort (89,602, 80,242 and 74,258).
With the modules kept, no logic crosses a border, so these totals lie 2 to
5% above the flat counts.

Result
------

The best attempt, attempt 3, synthesizes to 70,880 cells, 18,296 (20.5%)
fewer than release 1.0, with 210 fewer flip-flops; the engine went from
58,563 to 46,269 cells with the modules kept. The ceiling of 63,000 is still
missed by 7,880 cells, so the ``size_ceiling`` row stays open. What limits
it: the 12,547 flip-flops alone are 12,547 cells, and the 21 multipliers,
whose operand widths the model does not let shrink further, are about 1,000
cells each in this kit, which has no full-adder cell. Every lane and every
multiplier of the engine is busy in each cycle of the present schedule (24
cycles a vector at two lanes, 12 rotator fetches per rotation and side), and
the register files hold both sides' working state. A smaller block needs a
schedule with fewer multipliers (for example four lane multipliers at 36
cycles a vector, which changes what the ports show, or a transform that
borrows the rotator) or the eigenbases kept in memory, each a change of the
engine's plan that is not made here.

Judged, not built
-----------------

These were weighed during the attempts and left out, each with its expected
saving (estimates, not measured unless stated):

=================================================  ===========  ==========================================
Idea                                               saving       why not built
=================================================  ===========  ==========================================
four lane multipliers at 36 cycles a vector        2,000-2,500  changes the throughput that the ports show
FIFO depth 4 instead of 8                          about 1,000  changes back-pressure at the ports
rotator's final sums in the product cycle          800-1,200    the product stage is already among the
                                                                slowest paths; needs a timing study
working A as a ping-pong with the transform's      600-900      changes the swap between transform and
next bank                                                       sweep in both modules
capture registers of the engine's memory words     130-260      reads would move one cycle (a schedule
removed                                                         change)
angle coefficients one cycle later, not copied     100-150      changes the documented cycle of the
by the rotator on every fetch                                   coefficients
memory write data straight from stable registers   about 128    breaks the memory interface rule of the
                                                                datapath specification
gates on each of the 64 history pointers           about 130    area about the same, 64 more clock nets:
                                                                it would only lower the count
G rows of the transform as a ring                  46 measured  toggles 512 flip-flops every cycle in the
                                                                B phases
=================================================  ===========  ==========================================

Layout of attempt 3
-------------------

The floorplan sized the core from the new netlist at 53%: 2,646.7 x
1,765.3 um (die 2,666.88 x 1,787.94 um, 1.49:1, 4.77 mm2 against 5.16), with
the SRAM rows, the tap columns, the corridor and the pin edges placed by the
same scripts. The rows and tap columns still fit with 104 um to spare across;
channel J is 758 um high and channel C 506 um.

The first placement in the smaller outline stopped::

    [INFO LPN-0111] In region top-level: the cells, with padding, take 1533168.06 um^2,
        and the rows have 1328712.96 um^2 beside taps, fixed cells and blockages
    [ERROR GPL-0301] Utilization 115.387 % exceeds 100% in region top-level.

The floorplan put the engine's and the tracker's registers into a placement
region over channel J, but the scan swap that follows replaces every
flip-flop with a new instance, so in release 1.0 the region had no member
(0 in the floorplan database of ``9d63aaf``) and the placer ignored it.
With clock gates in the engine, 78 gate cells stayed members, and the placer
closed the region's 1.73 mm2 of rows to every other cell. The region was
removed, which leaves the placement free as it was signed off.

============  ========  ========  ==========  ========  ===
Stage         WNS (ns)  TNS (ns)  hold (ns)   overflow  DRC
============  ========  ========  ==========  ========  ===
placement     +0.822    0         -0.616      n/a       n/a
global route  +0.924    0         -0.628      0         n/a
clock tree    +0.928    0         +0.100      n/a       n/a
routed        +0.799    0         +0.086      0         0
sign-off      +0.853    0         +0.082      n/a       0
============  ========  ========  ==========  ========  ===

Hold before the tree ends at the SRAMs' data inputs against ideal clocks, as
in every run before. The routed figures are the router's on the sign-off's
corner parasitics. The tree report passes: core 1.991 to 2.415 ns (skew
0.424 ns), rx 1.362 to 1.477 ns, tx 1.319 to 1.543 ns, cfg 1.065 to
1.237 ns, against 3.0 and 2.7 ns of insertion and 0.6 and 0.5 ns of skew.
