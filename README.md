# jijiga_fbc

jijiga_fbc is the feedback canceller of a four-antenna on-frequency repeater.
It combines each received four-antenna subband vector into two streams,
subtracts the residual coupling of the relayed streams with an LMS-adapted
2x2 FIR, and spreads the result onto four transmit antennas, while a leakage
tracker and a Jacobi engine keep the receive and transmit weights on the
least-coupled eigenvectors of every subband. It is one flat block on IHP
SG13G2 at 117.5 MHz with ten SRAMs and four asynchronous clock domains.

![Routed block](doc/layout.png)

The picture shows the routed block of the whole sign-off run below: the ten
SRAMs, the power grid's vertical TopMetal1 stripes, which are also the
block's supply pins, the core clock pin and root clock gate at the southwest
corner, the stream ports on the west and east edges and the packet,
supervisor, gain and scan pins on the south edge. It was drawn from release 1.1's layout;
the ECO of release 1.2 changed 409 cells and no macro, pin or grid, and was
not drawn again.

The specification starts at [doc/specification.rst](doc/specification.rst);
ports and registers are in [doc/interface.rst](doc/interface.rst), hand-off
notes in [doc/integration.rst](doc/integration.rst), and the reviews of the
plan in [doc/design_review.rst](doc/design_review.rst). Verification is in
[doc/verification.rst](doc/verification.rst), layout runs in
[runs/runs.rst](runs/runs.rst).

## Release

Release 1.2 is release 1.1's routed block with a functional ECO, built and
signed off from commit `9ae9973`; the commit tagged `v1.2`, which carries
this section, adds only records and documents to it. The ECO widens three
datapath sums that wrapped at full scale and gives the clock gates `scan_en`
as their test enable ([runs/eco-release-1.2.rst](runs/eco-release-1.2.rst)).
The RTL change is the set of patches in `eco/`; `rtl/` stays as release 1.1
froze it. The sign-off's release run on the ECO'd layout (`--release`) ended
in **SIGNOFF PASS** (31 checks, lock, frozen and record judged;
[runs/release.rst](runs/release.rst)). The specification's size ceiling
stays a miss (see below).

* `make base` rebuilds release 1.1's routed block from `rtl/` and the flow
  (unchanged since commit `a9952a7`) into `build/base`. Its DEF, netlist and
  database are bit-identical to those that release 1.1's sign-off judged,
  and its sign-off figures equal release 1.1's `runs/signoff.csv` to the
  last digit.
* `make eco` patches the change into that routed database, and
  `make signoff` signs off the ECO'd layout, release 1.2.
* `make` lays the present RTL (the copy of `rtl/` with `eco/` applied) out
  anew, for the next derivative, and CI checks that flow to GDS.
* Release 1.1 is commit `f021140` (tag `v1.1`), release 1.0 commit `414c0ac`
  (tag `v1.0`); `git checkout` of either and `make` or `make signoff` build
  them from their own scripts.

## Targets and results

Figures come from commit `9ae9973`: `make signoff SIGNOFF_ARGS=--record`
from a clean checkout placed beside the locked limits, so that the lock was
judged, which rebuilt release 1.1's block, patched the ECO in, ran the whole
sign-off on the ECO'd layout and then the project's six own checks, all of
which passed: **SIGNOFF PASS** with 30 checks passed (frozen judged;
rebuilt, levels, faults and record had nothing to judge), 54 minutes on
eight jobs. `make ci` passed from a clean clone of the same commit with an
empty home folder, 14 minutes. The sign-off's main figures are in
[runs/signoff.csv](runs/signoff.csv).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at most 36 core cycles per vector | 24 | bench FIGURE `vector_cycles`, sign-off `goals` |
| Refresh of 64 subbands | at most 11,750 core cycles (100 us) | 10,518; 10,729 in the unit bench's pass at the derived worst grant waits | bench FIGURE `refresh_cycles`, sign-off `goals`; `tests/unit_jacobi.sh` |
| Jacobi rotation, pivot read to last write | at most 24 core cycles | 23 | unit bench FIGURE `rotation_cycles` ([runs/rotation-loop.rst](runs/rotation-loop.rst)) |
| Clock-stop detection | within 64 core cycles | at most 21 (unit bench); bound asserted at the ports | bench `clock_stop`, `tests/unit_crossings.sh` |
| Four stops and restarts | no vector lost, repeated or corrupted outside the stop windows | passes | bench `stops4` (two seeds) |
| Size | about 31,500 cells, ceiling 63,000 | 71,150 cells, 12,551 registers (release 1.1 70,870, release 1.0 89,166) | sign-off figure `synth_cells` ([runs/area-recovery.rst](runs/area-recovery.rst)) |
| Outline | 1.5:1, long side south; die area at most 4,769,000 um2 | die 2,666.88 x 1,787.94 um (4.77 mm2), core 4.67 mm2 | sign-off figures `die_area_um2`, `core_area_um2`, `goals` |
| Utilization at the floorplan | 53% | 52.98% | `make check-floorplan` |
| Timing, func and shift | setup at slow, hold at slow and fast, 5% OCV, recovery and removal | setup +0.457 ns (slow; +0.853 in release 1.1), hold +0.082 ns (fast, func; shift +0.088), recovery +1.262 ns, removal +0.144 ns (fast) | sign-off `slack` |
| Core clock tree | insertion 3.0 ns, skew 0.6 ns, fanout 8 | 1.990 to 2.415 ns, skew 0.425 ns, fanout 8 | `make tree-report` |
| rx, tx, cfg clock trees | insertion 2.7 ns, skew 0.5 ns | at most rx 1.468, tx 1.538, cfg 1.237 ns; skew 0.115, 0.224, 0.172 ns | `make tree-report` |
| Scan chains | eight, within 5% of one length | 1,568 to 1,571 flops, all shift | `make scan-shift` |
| Reset | no control output unknown after reset | passes on the RTL and the routed netlist | `make reset-x-final` |
| IR drop | 3% per rail | 0.082% VDD, 0.063% VSS | sign-off `ir` |
| DRC, LVS, antennas | clean | DRC 0 markers (862 main and extra rules), LVS clean (249,858 instances, 87,857 nets), 0 antenna violations | sign-off `drc`, `lvs`, `antenna` |
| Equivalence | routed netlist equal to synthesis and RTL | equal to the resynthesized netlist (12,552 registers); to the RTL 38,420 of 40,735 compare points proved, 2,315 on random runs | sign-off `equiv`, `rtl` |
| Gate-level bench | all runs on both netlists | all 12 runs on both netlists | sign-off `gatesim` |
| Crossings | every crossing listed and of its scheme | 16 of 16 items | sign-off `crossings` |
| Coverage | 90% lines and branches | 98.9% lines, 97.7% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% in control (18 of 20) | sign-off `mutants` |
| ECO keeps the base | ports, pins, pin order, outline, placement, clock tree | 356 cells added, 53 removed, 0 resized, 0 moved, 1,147 nets rerouted | sign-off `frozen` |
| Datapath at full scale | RTL equal to the model | LMS step, FIR sum and spread sum cases pass (all fail on release 1.1's RTL) | `tests/unit_corners.sh`, `tests/unit_extremes.sh` |
| Clock-gate test enable | enable logic seen in scan capture | no cell hidden (236 in release 1.1) | `make test-enable-check` |
| Power | none set | 48.2 mW on the workload run (48.1 in release 1.1, 86.2 in release 1.0) | sign-off `power`, typical corner |

## RTL freeze

The RTL was frozen at commit `a095769` with the outline of release 1.0. It
changed three times since, each change with its reason in the commit: the
refresh engine's rework for the 24-cycle rotation (`a7d935f`) and the
savings inside the engine that paid for it (`bdb4ab6`), and, for release
1.1, the area recovery, because the size ceiling is missed: clock gates in
place of hold multiplexers, shared read ports and write buses, and narrower
arithmetic, with nothing changed at the ports and the engine bit-exact to
its model. The outline of release 1.1 was sized from that netlist and is
frozen in `flow/config.mk`.

For release 1.2 the RTL changes as patches in `eco/`, each commit naming the
test that failed on release 1.1: the LMS step takes the product's 33rd bit
(`tests/unit_corners.sh`, lms_step), the lane accumulators keep 36 bits
(fir_sum), the spread sum keeps 34 bits (`tests/unit_extremes.sh`), and the
clock gates take `scan_en` as their test enable (`make test-enable-check`).

## What was closed in release 1.2

* The two corners found by reading in release 1.1, and a third found by the
  audit of every product and sum (tables in `doc/spec/datapath.rst` and
  `doc/spec/jacobi.rst`): at -32768 - 32768j the LMS step read 2^31 as
  negative, the FIR sum wrapped at 2^34 and the spread sum at 2^32. Each
  has a generated unit case that fails on release 1.1's RTL and passes now.
* In scan capture the enable logic of 141 clock gates (236 cells) was hidden
  behind gates forced open by `test_mode`; they now take `scan_en`.
* `rf_gain`'s output slack, which fell between releases 1.0 and 1.1, is
  traced to the port registers' place in the new outline and the gain unit's
  new clock gate ([runs/rf-gain-slack.rst](runs/rf-gain-slack.rst)).

## What is open

* Size. The block is 2.25 times the planned 31,500 cells and 1.12 times the
  specification's ceiling of 63,000, after three area-recovery attempts
  (synthesis at high effort, clock gates, restructured ports, buses and
  widths). The kit has no full-adder cell, so each of the 21 multipliers
  costs about 1,000 cells, and every lane and engine multiplier is busy in
  each cycle of the present schedule. The ceiling stays a miss
  (`signoff/pending`, `size_ceiling`, 71,150 cells in release 1.2); the sign-off's own
  `size` check, against 1.5 times the planned figure of the design
  description, passes.
* The sign-off's `rtl` check proves all but 2,315 of 40,735 compare points of
  the routed netlist against the RTL (2,298 in release 1.1, 1,616 in release 1.0); those rest on
  its 64 random runs of 20,000 cycles. The groups and the reason are in
  [doc/verification.rst](doc/verification.rst) (equivalence with the RTL);
  in release 1.1 the sweep's imaginary parts joined them.
* The DRC runs the kit's main and extra rules, but not the density rules: the
  block has no metal fill of its own, which the chip top is to add.
* Six mutants survive the bench, none of which changes a port in the
  configuration the bench runs; the engine's unit testbench catches one of
  them, and each is described in [doc/verification.rst](doc/verification.rst).
* The timing views cannot carry three exceptions that end on a pin (the
  supervisor stop request's bound, `scan_out` in func mode, the reset pins);
  [doc/integration.rst](doc/integration.rst) says what each view shows there
  and what the top must set.
* Right after a core reset, a uniform full-scale leakage (rank one) drives
  the working covariance to its 24-bit limit; the first refresh then leaves
  weights that couple 1.4% of the largest eigenvalue, and the next ones
  under 4e-9 (case J3 of the design review, `model/study_saturation.py`).
* The refresh meets its budget at the derived worst grant waits (10,729
  cycles), but a channelizer that sends frames of three vectors or fewer one
  after another, which the interface excludes and the receive port accepts,
  holds the weight write of subband 0, 1 or 2 off without end at two lanes
  (case J7 of the design review).
* The four-state reset check cannot see a missing core reset on the RTL,
  since Verilog's `if` treats an unknown condition as false; on the routed
  netlist it can, and it passes there.

## Building and testing

The tools are the installed `signoff` command (the sign-off), OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions and the steps each one runs. The kit is IHP SG13G2
in `$PDK_ROOT`.

`make` builds the routed and filled GDS from the present RTL, stage by stage
(`synth`, `floorplan`, `place`, `cts`, `route`, `gds`), each stage from the
database the one before saved. `make base` builds release 1.1's block and
`make eco` the ECO on it (stages in `flow/eco.tcl`). `make signoff` builds
both, runs the whole sign-off on the ECO'd layout (about an hour on eight
jobs, some 30 GB) and then the own checks of that layout (scan shift, the
reset check on the routed netlist, the tree report, the floorplan check and
the clock-gate test enable check), and fails if any of them fails; `SIGNOFF_ARGS=--record` or `--release` go to the sign-off run.
`make handoff` writes the hand-off views and reads them back
([doc/integration.rst](doc/integration.rst)). The test command, which CI
runs through `.ci/run`, is:

    make ci

It runs the sign-off's function checks (`lock`, `design`, `bench`, `mutants`,
`coverage`), the bench at two and three lanes and the unit testbenches in
the four-state simulator, the four-state reset check, the flow through
placement with the equivalence proof of the placed netlist, the early
sign-off on the placed DEF and the floorplan check, and then the flow to GDS
with the checks of the routed block (`make layout-checks`: scan shift
through every chain, the reset check on the routed netlist and the tree
report per clock). Single targets: `make bench`, `make unit`, `make reset-x`,
`make equivalence`, `make early`, `make check-floorplan`, `make scan-shift`,
`make reset-x-final`, `make tree-report`, `make picture`.

Build results go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes. Layout stages run on a
fixed eight threads, so that a rebuild repeats the layout exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.1, one module per file |
| `eco/` | release 1.2's RTL change as patches to `rtl/`, and its design description |
| `tb/` | the top-level testbench and its reference model; `tb/unit/` unit testbenches |
| `model/` | bit-exact reference models in Python and the generator of the test cases |
| `tests/` | test scripts; `tests/cases/` generated test inputs |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout stages and their hooks, settings by stage |
| `scripts/` | floorplan check, tree report, scan chain tracer, GDS merge and pictures |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `tools/` | everything that names the project's tools |
| `runs/` | run table and records |
| `doc/` | specification, interface, integration notes, review, verification |
