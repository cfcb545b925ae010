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
supervisor, gain and scan pins on the south edge.

The specification starts at [doc/specification.rst](doc/specification.rst);
ports and registers are in [doc/interface.rst](doc/interface.rst), hand-off
notes in [doc/integration.rst](doc/integration.rst), and the reviews of the
plan in [doc/design_review.rst](doc/design_review.rst). Verification is in
[doc/verification.rst](doc/verification.rst), layout runs in
[runs/runs.rst](runs/runs.rst).

## Release

Release 1.0 is the commit that adds this section, tagged `v1.0`. Its design, flow and scripts are those of
commit `9d63aaf`, on which every figure below was measured; the commits after
it change only documents, records and the hand-off read-back's insertion
table. The sign-off's release run on that layout (`--release`) also ended in
**SIGNOFF PASS** (29 checks; [runs/release.rst](runs/release.rst)). The
specification's size ceiling stays a miss (see below).

## Targets and results

Figures come from commit `9d63aaf`: `make signoff` from a clean clone, which
rebuilt the block to GDS and ran the whole sign-off and then the project's
own checks of the routed block, all of which passed: **SIGNOFF PASS** with 28
checks passed, 60 minutes in all on eight jobs
([runs/whole-signoff.rst](runs/whole-signoff.rst)). Frozen, rebuilt, levels,
faults and record had nothing to judge, and lock was not applicable because
a clone outside the project's folder has no locked copy beside it to
compare with. `make ci` passed from another clean clone at commit `df52e62`, 13 minutes. The
sign-off's main figures are in [runs/signoff.csv](runs/signoff.csv).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at most 36 core cycles per vector | 24 | bench FIGURE `vector_cycles`, sign-off `goals` |
| Refresh of 64 subbands | at most 11,750 core cycles (100 us) | 10,518 | bench FIGURE `refresh_cycles`, sign-off `goals` |
| Jacobi rotation, pivot read to last write | at most 24 core cycles | 23 | unit bench FIGURE `rotation_cycles` ([runs/rotation-loop.rst](runs/rotation-loop.rst)) |
| Clock-stop detection | within 64 core cycles | at most 21 (unit bench); bound asserted at the ports | bench `clock_stop`, `tests/unit_crossings.sh` |
| Four stops and restarts | no vector lost, repeated or corrupted outside the stop windows | passes | bench `stops4` (two seeds) |
| Size | about 31,500 cells, ceiling 63,000 | 89,166 cells (89,176 by synthesis's own count), 12,757 registers | sign-off figure `synth_cells` |
| Outline | 1.5:1, long side south; die area at most the RTL freeze's 5,159,000 um2 | die 2,773.92 x 1,859.76 um (5.16 mm2), core 5.06 mm2 | sign-off figures `die_area_um2`, `core_area_um2`, `goals` |
| Utilization at the floorplan | 53% | 52.33% (frozen outline, 53% +-1) | `make check-floorplan` |
| Timing, func and shift | setup at slow, hold at slow and fast, 5% OCV, recovery and removal | setup +0.235 ns (slow), hold +0.096 ns (fast, func; shift +0.098), recovery +2.317 ns, removal +0.098 ns (fast) | sign-off `slack` |
| Core clock tree | insertion 3.0 ns, skew 0.6 ns, fanout 8 | 1.974 to 2.252 ns, skew 0.278 ns, fanout 8 | `make tree-report` |
| rx, tx, cfg clock trees | insertion 2.7 ns, skew 0.5 ns | at most rx 1.299, tx 1.353, cfg 0.751 ns; skew 0.070, 0.205, 0.062 ns | `make tree-report` |
| Scan chains | eight, within 5% of one length | 1,594 and 1,595 flops, all shift | `make scan-shift` |
| Reset | no control output unknown after reset | passes on the RTL and the routed netlist | `make reset-x-final` |
| IR drop | 3% per rail | 0.070% VDD, 0.063% VSS | sign-off `ir` |
| DRC, LVS, antennas | clean | DRC 0 markers (862 main and extra rules), LVS clean (301,262 instances, 105,130 nets), 0 antenna violations | sign-off `drc`, `lvs`, `antenna` |
| Equivalence | routed netlist equal to synthesis and RTL | equal to synthesis (12,758 registers); to the RTL 39,737 of 41,353 compare points proved, 1,616 on random runs | sign-off `equiv`, `rtl` |
| Gate-level bench | all runs on both netlists | all 12 runs on both netlists | sign-off `gatesim` |
| Crossings | every crossing listed and of its scheme | 16 of 16 items | sign-off `crossings` |
| Coverage | 90% lines and branches | 98.5% lines, 97.4% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% in control (19 of 20) | sign-off `mutants` |
| Power | none set | 86.2 mW on the workload run | sign-off `power`, typical corner |

## RTL freeze

The RTL was frozen at commit `a095769` with the outline above, which is now
a limit. It changed twice since, each change with its reason in the commit:
the refresh engine's rework for the 24-cycle rotation (`a7d935f`, the angle
unit, rotator, sweep and control) and the savings inside the engine that paid
for it (`bdb4ab6`), so that the block does not grow.

## What is open

* Size. The block is 2.8 times the planned 31,500 cells and 1.4 times the
  specification's ceiling of 63,000. The kit has no full-adder cell, so a
  16x16 multiplier costs about 1,700 cells, and the refresh engine alone is
  about 55,000 cells. The ceiling stays a miss (`signoff/pending`,
  `size_ceiling`, 89,166 cells); the sign-off's own `size` check, against
  1.5 times the planned figure of the design description, passes.
* The sign-off's `rtl` check proves all but 1,616 of 41,353 compare points of
  the routed netlist against the RTL (570 before the refresh engine's
  rework); those (the gain unit's product registers among them) rest on its
  64 random runs of 20,000 cycles.
* The DRC runs the kit's main and extra rules, but not the density rules: the
  block has no metal fill of its own, which the chip top is to add.
* Four mutants survive the bench, none of which changes a port in the
  configuration the bench runs; each is described in
  [doc/verification.rst](doc/verification.rst).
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

`make` builds the routed and filled GDS from the RTL, stage by stage
(`synth`, `floorplan`, `place`, `cts`, `route`, `gds`), each stage from the
database the one before saved. `make signoff` rebuilds to GDS, runs the whole
sign-off on it (about an hour on eight jobs, some 30 GB) and then the own
checks of the routed block (scan shift, the reset check on the routed
netlist, the tree report and the floorplan check), and fails if any of them
fails; `SIGNOFF_ARGS=--record` or `--release` go to the sign-off run.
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
| `rtl/` | the RTL, one module per file |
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
