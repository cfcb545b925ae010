# jijiga_fbc

jijiga_fbc is the feedback canceller of a four-antenna on-frequency repeater.
It combines each received four-antenna subband vector into two streams,
subtracts the residual coupling of the relayed streams with an LMS-adapted
2x2 FIR, and spreads the result onto four transmit antennas, while a leakage
tracker and a Jacobi engine keep the receive and transmit weights on the
least-coupled eigenvectors of every subband. It is one flat block on IHP
SG13G2 at 117.5 MHz with ten SRAMs and four asynchronous clock domains.

![Placed block](doc/layout.png)

The specification starts at [doc/specification.rst](doc/specification.rst);
ports and registers are in [doc/interface.rst](doc/interface.rst), hand-off
notes in [doc/integration.rst](doc/integration.rst), and the review of the
plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Bench, coverage, mutant, synthesis and placement figures come from commit
`44355e3` (`make ci` from a clean clone, 12 minutes); routed figures from the
run named in their row, on the RTL of commit `44355e3` (before the transmit
port fix of `b35017a`). Nothing is signed off yet: the block has not
been routed to GDS in a committed run, and the sign-off command has not been
run whole on it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at most 36 core cycles per vector | 24 | bench FIGURE `vector_cycles` |
| Refresh of 64 subbands | at most 11,750 core cycles (100 us) | 10,518 | bench FIGURE `refresh_cycles` |
| Clock-stop detection | within 64 core cycles | at most 21 (unit bench); bound asserted at the ports | bench `clock_stop`, `tests/unit_crossings.sh` |
| Four stops and restarts | no vector lost, repeated or corrupted outside the stop windows | passes | bench `stops4` (two seeds) |
| Size | about 31,500 cells, ceiling 63,000 | 89,822 cells, 13,236 registers | synthesis at two lanes |
| Utilization at the floorplan | 53% | 52.95% | `make check-floorplan` |
| Placed setup, core | within 5% of the period (-0.43 ns) | WNS -0.024 ns, TNS -0.035 ns | `build/jijiga_fbc/place/place.summary` |
| Global route | no overflow | 0 | `runs/runs.rst` |
| Equivalence, placed netlist against RTL | proved | proved | `make equivalence EQ_STAGE=place` |
| Constraints | clean early sign-off | lock, sdc, constrained, exceptions pass | `make early` |
| Coverage | 90% lines and branches | 98.5% lines, 97.3% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 90.0% | sign-off `mutants` |
| Routed setup and hold, func mode | met at slow, hold at slow and fast | core WNS -0.071 ns, a crossing bound -0.262 ns; hold +0.222 ns slow, +0.091 ns fast | layout tool on extracted wires, `runs/clock-tree-route.rst` run 2 |
| Core clock tree | insertion 3.0 ns, skew 0.6 ns | 2.08 to 2.43 ns, skew 0.345 ns | tree builder's report, run 2 (no own per-register report yet) |
| Router DRC, overflow | none | 0, 0 | `runs/clock-tree-route.rst` run 2 |
| Sign-off timing in both modes, IR drop, DRC, LVS, crossings | sign-off | not run yet | `signoff/pending` |

## What is open

* Size. The block is 2.9 times the planned 31,500 cells and 1.4 times the
  specification's ceiling of 63,000. The kit has no full-adder cell, so a
  16x16 multiplier costs about 1,700 cells, and the refresh engine alone is
  about 55,000 cells (its multipliers and working register files). The
  planned size in the specification is corrected to the measured figure, and
  the ceiling stays a miss.
* One Jacobi rotation takes 24 cycles from pivot read to the write of the
  rotated rows that the next pivot needs, but the last eigenvector write
  lands 35 cycles after the pivot read. The refresh budget is met; see
  [doc/spec/jacobi.rst](doc/spec/jacobi.rst).
* The block is routed and streamed to GDS (`make` stages `cts` and `route`),
  but the whole sign-off has not been run on it, so nothing is signed off.
  The own scripts still missing are the tree report per register, the scan
  shift simulation through every chain and the four-state reset check on the
  final netlist. The shift mode is held only to the early sign-off so far.
  Every open item stands in `signoff/pending`.
* Routed setup misses by 0.071 ns on a refresh engine path and by 0.262 ns on
  the supervisor request into its synchronizer (a bound of two core periods).
* The four-state reset check cannot see a missing core reset on the RTL,
  since Verilog's `if` treats an unknown condition as false; it fails on a
  held cfg reset.

## Building and testing

The tools are the installed `signoff` command (the sign-off), OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions. The kit is IHP SG13G2 in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's function checks (`lock`, `design`, `bench`, `mutants`,
`coverage`), the bench and unit testbenches in the four-state simulator, the
four-state reset check, the flow through placement, the equivalence proof of
the placed netlist, the early sign-off on the placed DEF and the floorplan
check. Single stages: `make synth`, `make floorplan`, `make place`,
`make groute`, `make equivalence`, `make early`, `make check-floorplan`,
`make picture`, `make bench`, `make unit`, `make reset-x`.

Build results go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and its reference model; `tb/unit/` unit testbenches |
| `model/` | bit-exact reference models in Python and the generator of the test cases |
| `tests/` | test scripts; `tests/cases/` generated test inputs |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout stages and their hooks, settings by stage |
| `scripts/` | floorplan check and pictures |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `tools/` | everything that names the project's tools |
| `runs/` | run table and records |
| `doc/` | specification, interface, integration notes, review, verification |
