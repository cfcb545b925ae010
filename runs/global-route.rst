Global route overflow
=====================

The first global route of the real RTL on the planned floorplan overflowed
by 2,677 tracks, nearly all on Metal2 and Metal4, in the west strip, the
corridor and the east end of the middle row. Those are the only ways north
and south past the middle row of memories, since the SRAMs block Metal1 to
Metal4 and Metal5 runs east-west. The design is about four times the
planned size, so the core grew to about 3.0 by 2.0 mm while the passages
kept their planned widths.

The congestion map (``make picture``) and the place of each unit's registers
showed the refresh engine straddling the middle row: its registers averaged
(1221, 1190) um, in the corridor at the height of the middle row, with its
own wiring running between channels J and C. Most of the fixes below follow
from that.

=====  ==========================================================  ========  ========
Run    Change                                                      cells     overflow
=====  ==========================================================  ========  ========
1      planned floorplan (corridor 100 um), plain placement        122,690   2,677
2      corridor 160 um, west strip 100 um, timing and              122,690   6,699
       routability-driven placement with setup repair
3      corridor 300 um, the platform's kit views                   122,543   608
4      placement density 0.52 (against 0.62)                       122,543   3,376
5      placement density 0.70                                      115,863   3,442
6      soft blockages in the corridor beside the middle row        115,230   11,057
7      run 3 again                                                 111,747   5,330
8      engine and tracker registers held in channel J, J 60%       111,747   871
9      corridor 400 um                                             111,747   480
10     corridor beside the middle row at most 50% full             111,747   121
11     at most 30% full, Metal2 0.55, Metal3 0.45, Metal1 0.8      111,747   58
12     Metal2 0.5, Metal3 0.4, routability target 0.85             111,747   22
13     chains stitched after repair, own scan_en tree              107,138   3
14     Metal1 0.7                                                  106,278   4
15     Metal1 0.6                                                  106,278   0
16     all scan flops stitched                                     106,526   1
17     Metal2 0.45, Metal3 0.35                                    106,278   1
18     one site of padding right of each cell                      104,473   0
19     run 18 again                                                102,853   5
20     two sites of padding                                        102,853   13
21     one site, Metal1 left to pin access (Metal2 to Metal5)      102,853   2
22     Metal4 and Metal5 at 0.1                                    102,853   0
23     run 22 again                                                97,642    0
24     run 22 again                                                95,205    0
25     run 22 again                                                95,331    0
26     run 22 again                                                89,822    3
27     corridor at most 20% full, three halos north and south      89,822    2
28     middle row drawn 50 um apart on each side, last             89,822    0
=====  ==========================================================  ========  ========

The RTL changed under runs 3 to 7 and again from run 13 on, so those
overflows compare only loosely; runs 7 to 12 use one frozen copy of it.
Placement density alone moved the overflow by a factor of five (runs 3 and
4), which is why the region for the engine, the corridor and its density
limit are kept: they take the wiring out of the passages instead of tuning
around it. From run 13 on the overflow was a few single gcell edges spread
over the die, which came and went with each netlist. On the last netlist
they sat at the corners where the corridor meets the pin edges of the two
leakage memories, and drawing those two memories 50 um apart, into the west
strip and the open area east of the rows, cleared them.

The layer adjustments of 0.65 on Metal2 and 0.5 on Metal3 keep room for
the detailed router. On this design they left tens of overfull gcell edges
with free tracks on every one (``all have free tracks``), so they are 0.45
and 0.35 now, and 0.1 on Metal4 and Metal5 instead of 0.15.

Metal1 holds the rails and the cells' pins. Offered to the global router at
0.8 to 0.5, it kept one-track overflows that moved from place to place with
every netlist, and the estimate gave its wires almost no capacitance (the
platform's Metal1 value is a placeholder of 1e-10), so setup read about
0.9 ns better than with Metal2 to Metal5. The global router now starts at
Metal2 and the detailed router reaches the pins on Metal1, so every signal
stays on Metal1 to Metal5.

The detailed router has not run yet, so whether these adjustments cost
routing time or leave violations is not known.
