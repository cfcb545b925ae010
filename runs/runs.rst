Runs
====

Layout runs of the block, newest last. WNS, TNS and hold are the worst setup
slack, total negative setup slack and worst hold slack at the slow corner,
with 5% OCV and the clock uncertainties, ideal clocks and wires estimated
from the global routes (from the placement where the run stopped there).
Overflow is the global router's count of tracks over the adjusted capacity.
The DRC count is the detailed router's. Routed runs read hold at the worse of
the slow and fast corners, with propagated clocks and extracted wires. Area is the
design area, macros included, and the cell count is that of synthesis at two
lanes.

=====================  ======  ===========  ========  ========  ==========  ========  ===  =============
Run                    cells   stage        WNS (ns)  TNS (ns)  hold (ns)   overflow  DRC  area (um2)
=====================  ======  ===========  ========  ========  ==========  ========  ===  =============
first-synthesis        122690  synthesis    (+0.17)   n/a       n/a         n/a       n/a  2,929,727
placement-repair 1     122690  global rt.   -4.707    -1645.6   -0.574      2,677     n/a  3,321,795
placement-repair 2     122690  global rt.   +0.167    0         -0.628      6,699     n/a  3,271,444
global-route 3         122543  global rt.   +0.212    0         -0.604      608       n/a  3,259,904
global-route 4         122543  global rt.   +0.471    0         -0.624      3,376     n/a  3,287,676
global-route 5         115863  global rt.   +0.388    0         -0.628      3,442     n/a  3,129,915
global-route 6         115230  global rt.   +0.019    0         -0.629      11,057    n/a  3,122,268
global-route 7         111747  global rt.   +0.486    0         -0.614      5,330     n/a  3,041,498
global-route 8         111747  global rt.   +0.562    0         -0.635      871       n/a  3,047,220
global-route 9         111747  global rt.   +0.468    0         -0.624      480       n/a  3,044,920
global-route 10        111747  global rt.   +0.549    0         -0.634      121       n/a  3,031,083
global-route 11        111747  global rt.   +0.258    0         -0.654      58        n/a  3,021,175
global-route 12        111747  global rt.   +0.259    0         -0.656      22        n/a  3,040,476
global-route 13        107138  global rt.   +0.649    0         -0.630      3         n/a  2,962,717
global-route 14        106278  global rt.   +0.464    0         -0.635      4         n/a  2,955,992
global-route 15        106278  global rt.   +0.452    0         -0.635      0         n/a  2,960,140
global-route 16        106526  global rt.   +0.440    0         -0.600      1         n/a  2,967,430
global-route 17        106278  global rt.   +0.550    0         -0.617      1         n/a  2,958,413
global-route 18        104473  global rt.   +0.596    0         -0.591      0         n/a  2,924,690
global-route 19        102853  global rt.   +0.557    0         -0.609      5         n/a  2,903,649
global-route 20        102853  global rt.   +0.355    0         -0.618      13        n/a  2,903,397
global-route 21        102853  global rt.   -0.388    -9.98     -0.607      2         n/a  2,903,649
global-route 22        102853  global rt.   -0.419    -11.62    -0.608      0         n/a  2,903,649
global-route 23        97642   global rt.   +0.086    0         -0.651      0         n/a  2,825,475
global-route 24        95205   global rt.   +0.051    0         -0.644      0         n/a  2,800,511
global-route 25        95331   global rt.   +0.627    0         -0.655      0         n/a  2,789,487
global-route 26        89822   global rt.   +0.341    0         -0.659      3         n/a  2,743,987
global-route 27        89822   global rt.   +0.090    0         -0.647      2         n/a  2,744,388
last                   89822   global rt.   +0.075    0         -0.653      0         n/a  2,747,772
clock-tree-route 1     89822   routed       +0.050    0         -0.643      0         0    2,789,931
clock-tree-route 2     89822   routed       -0.262    -0.454    +0.091      0         0    2,791,503
routed-closure A       90049   routed       (+0.043)  0         +0.063      0         5    2,818,098
routed-closure B       90049   routed       +0.673    0         +0.101      0         0    2,795,852
routed-closure C       90049   routed       +0.631    0         +0.100      0         0    2,790,601
routed-closure D       90049   routed       +0.439    0         +0.101      0         0    2,804,523
routed-closure E       90049   routed       +0.322    0         +0.101      0         0    n/a
routed-closure F       90049   routed       +0.274    0         +0.102      0         0    n/a
routed-closure G       90049   routed       +0.358    0         +0.102      0         0    2,806,187
routed-closure H       90049   routed       +0.400    0         +0.101      0         0    2,811,924
routed-closure I       90049   routed       +0.693    0         +0.101      0         0    2,810,113
rotation-loop 2        91288   routed       +0.553    0         +0.101      0         0    n/a
rotation-loop 2 c      91288   routed       +0.219    0         +0.085      0         0    n/a
rotation-loop 3 s0.3   89176   routed       +0.354    0         +0.087      0         0    n/a
rotation-loop 3 s0.25  89176   routed       +0.102    0         +0.096      0         0    n/a
rotation-loop 3 s0.2   89176   routed       +0.150    0         +0.087      0         0    2,782,109
rotation-loop 3 frozen 89176   routed       +0.141    0         +0.099      0         0    n/a
area-recovery 1        87791   placement    +0.284    0         -0.609      n/a       n/a  2,719,514
area-recovery 2        77740   placement    +0.524    0         -0.616      n/a       n/a  2,628,145
area-recovery 3        70880   global rt.   +0.924    0         -0.628      0         n/a  2,558,818
release 1.1            70880   routed       +0.799    0         +0.086      0         0    2,629,872
release 1.1 base       70880   routed       +0.799    0         +0.086      0         0    2,629,872
eco 1.2 try 4          71150   routed       +0.066    0         +0.100      0         0    n/a
eco 1.2                71150   routed       +0.333    0         +0.086      0         0    2,632,909
eco 1.3 try 1          71222   legalization n/a       n/a       n/a         n/a       n/a  n/a
eco 1.3 try 2          71531   routed       +0.333    0         +0.081      0         0    2,633,904
eco 1.3 try 3          71531   routed       +0.333    0         +0.086      0         0    2,633,956
eco 1.3 try 4          71531   routed       +0.333    0         +0.012      0         0    2,633,799
eco 1.3                71531   routed       +0.333    0         +0.085      0         0    2,633,799
=====================  ======  ===========  ========  ========  ==========  ========  ===  =============

The release 1.1 base row is ``make base`` (bit-identical to release 1.1's
layout), and the eco rows are the ECO of release 1.2 on it
(``runs/eco-release-1.2.rst``): try 4 before the routed repair of the changed
paths, and the final ECO, which the sign-off read at +0.457 ns setup and
+0.082 ns hold. Only the final ECO's area was kept.

The eco 1.3 rows are the ECO of release 1.3 on release 1.2's routed block
(``runs/eco-release-1.3.rst``): try 1 with a draft of the handshake change,
which stopped at legalization, tries 2 to 4 with the final patches, which
the own checks failed (hidden cells, then clock skew) or the sign-off's
clock slew check, and the final ECO, which the sign-off read at +0.457 ns
setup and +0.081 ns hold. Its route stage runs no repair, since setup stays
above the ECO's margin and hold positive.

The area-recovery rows are the attempts of ``runs/area-recovery.rst``:
attempt 1 in the outline of release 1.0, attempts 2 and 3 in outlines sized
from their netlists at 53%, attempts 1 and 2 at four layout threads. The
release 1.1 row is the routed layout of attempt 3 in its frozen outline,
with the router's figures on the sign-off's corner parasitics.

The rotation-loop rows are the layouts of the reworked refresh engine (see
``runs/rotation-loop.rst``). Run 2 went through the flow as signed off, with
the routed repair on nominal wires; from run 2 c on the routed repair and the
figures are on the sign-off's corner parasitics (setup on the slow corner's
wires, hold on the fast corner's; ``runs/corner-repair.rst``), which the
sign-off read 0.06 to 0.12 ns better for setup. The s figures are the tree
builder's skew bound in ns, and frozen the last with the floorplan held to
the outline of the RTL freeze. Only one area of these runs was kept.

The synthesis figure in brackets is synthesis's own estimate, and that of
routed-closure A is the global-route estimate, which the route stage then
still reported; from run B on, routed figures are on extracted wires at
nominal RC, which the sign-off reads about 0.3 ns worse at the slow corner
(see the routed closure and whole sign-off records). The areas of runs E and
F were not kept. Run 15 left
248 scan flops off the chains (see the scan record), and the runs up to 17
offered Metal1 to the global router, whose estimate then gave those wires
almost no capacitance, so their setup figures read about 0.9 ns too well.
At placement the last run has -0.024 ns of setup slack (TNS -0.035 ns, one
refresh engine path), inside the target of -0.43 ns. Hold is not repaired
at this stage: every worst hold path ends at an SRAM data or address input,
which asks 0.93 ns of hold against ideal clocks.
