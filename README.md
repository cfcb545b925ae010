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
SRAMs, the core clock pin and root clock gate at the southwest corner, the
stream ports on the west and east edges and the packet, supervisor, gain and
scan pins on the south edge.

The specification starts at [doc/specification.rst](doc/specification.rst);
ports and registers are in [doc/interface.rst](doc/interface.rst), hand-off
notes in [doc/integration.rst](doc/integration.rst), and the review of the
plan in [doc/design_review.rst](doc/design_review.rst). Verification is in
[doc/verification.rst](doc/verification.rst), layout runs in
[runs/runs.rst](runs/runs.rst).

## Targets and results

Figures come from commit `90ebdc0` (RTL of `a095769`, layout scripts of
`321f757`): the whole sign-off on the routed block (`make signoff`, 56
minutes on eight jobs),
which ended in **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels,
faults and record not applicable), the checks of the routed block
(`make layout-checks`) and `make ci` from a clean clone of `321f757` (20
minutes), whose rebuild gave a routed DEF identical to the one signed off. The records are
[runs/whole-signoff.rst](runs/whole-signoff.rst) and
[runs/routed-closure.rst](runs/routed-closure.rst); the sign-off's main
figures are in [runs/signoff.csv](runs/signoff.csv).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at most 36 core cycles per vector | 24 | bench FIGURE `vector_cycles`, sign-off `goals` |
| Refresh of 64 subbands | at most 11,750 core cycles (100 us) | 10,518 | bench FIGURE `refresh_cycles`, sign-off `goals` |
| Clock-stop detection | within 64 core cycles | at most 21 (unit bench); bound asserted at the ports | bench `clock_stop`, `tests/unit_crossings.sh` |
| Four stops and restarts | no vector lost, repeated or corrupted outside the stop windows | passes | bench `stops4` (two seeds) |
| Size | about 31,500 cells, ceiling 63,000 | 90,206 cells, 13,238 registers | sign-off figure `synth_cells` |
| Utilization at the floorplan | 53% | 52.97% | `make check-floorplan` |
| Outline | 1.5:1, long side south | die 2,773.92 x 1,859.76 um (5.16 mm2), core 5.06 mm2 | sign-off figures `die_area_um2`, `core_area_um2` |
| Timing, func and shift | setup at slow, hold at slow and fast, 5% OCV, recovery and removal | setup +0.443 ns (slow), hold +0.022 ns (fast, shift and func), recovery +2.354 ns, removal +0.214 ns | sign-off `slack` |
| Core clock tree | insertion 3.0 ns, skew 0.6 ns, fanout 8 | 2.125 to 2.657 ns, skew 0.532 ns, fanout 8 | `make tree-report` |
| rx, tx, cfg clock trees | insertion 2.7 ns, skew 0.5 ns | at most rx 1.219, tx 1.535, cfg 0.800 ns; skew 0.097, 0.093, 0.048 ns | `make tree-report` |
| Scan chains | eight, within 5% of one length | 1,654 and 1,655 flops, all shift | `make scan-shift` |
| Reset | no control output unknown after reset | passes on the RTL and the routed netlist | `make reset-x-final` |
| IR drop | 3% per rail | 0.068% VDD, 0.057% VSS | sign-off `ir` |
| DRC, LVS, antennas | clean | DRC 0 markers (862 main and extra rules), LVS clean (298,404 instances, 105,487 nets), 0 antenna violations | sign-off `drc`, `lvs`, `antenna` |
| Equivalence | routed netlist equal to synthesis and RTL | equal to synthesis (13,239 registers); to the RTL 42,226 of 42,796 points proved, 570 on random runs | sign-off `equiv`, `rtl` |
| Gate-level bench | all runs on both netlists | all 12 runs on both netlists from three random starts and all ones | sign-off `gatesim` |
| Crossings | every crossing listed and of its scheme | 16 of 16 items | sign-off `crossings` |
| Coverage | 90% lines and branches | 98.6% lines, 97.5% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% in control (19 of 20) | sign-off `mutants` |
| Power | none set | 90.0 mW on the workload run | sign-off `power`, typical corner |

## RTL freeze

The RTL is frozen at commit `a095769`, the last commit that changed `rtl/`
(the scheduler fix that the three-lane bench runs asked for). A later RTL
change needs a reason from a report, a review or a failing test, named in its
commit. At 53% starting utilization the frozen RTL gives a die
of 2,773.92 x 1,859.76 um (5.159 mm2), and a core of 5.059 mm2 inside a
10 um margin, which can join the limits.

## What is open

* Size. The block is 2.9 times the planned 31,500 cells and 1.4 times the
  specification's ceiling of 63,000. The kit has no full-adder cell, so a
  16x16 multiplier costs about 1,700 cells, and the refresh engine alone is
  about 55,000 cells. The ceiling stays a miss (`signoff/pending`,
  `size_ceiling`); the sign-off's own `size` check, against 1.5 times the
  planned figure of the design description, passes.
* One Jacobi rotation writes the rows the next pivot needs within 24 cycles,
  but its last eigenvector write lands 35 cycles after the pivot read, against
  24 (`jacobi_rotation_cycles`). The refresh budget is met; see
  [doc/spec/jacobi.rst](doc/spec/jacobi.rst).
* The sign-off's `rtl` check proves all but 570 of 42,796 compare points of
  the routed netlist against the RTL; those (the gain unit's product
  registers among them) rest on its 64 random runs of 20,000 cycles.
* The DRC runs the kit's main and extra rules, but not the density rules: the
  block has no metal fill of its own, which the chip top is to add.
* Four mutants survive the bench, none of which changes a port in the
  configuration the bench runs; each is described in
  [doc/verification.rst](doc/verification.rst).
* The hand-off timing views are written on the nominal extraction and leave
  out the exceptions that end on a pin, so they are tighter than the block
  on those paths.
* The router's timing on its own nominal extraction reads setup about 0.3 ns
  better than the sign-off's slow corner with 12% more wire capacitance; the
  routed repair keeps a 0.35 ns margin for it
  ([runs/routed-closure.rst](runs/routed-closure.rst)).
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
database the one before saved. `make signoff` runs the whole sign-off on it
(about an hour on eight jobs, some 30 GB), and `make handoff` writes the
hand-off views. The test command, which CI runs through `.ci/run`, is:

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
