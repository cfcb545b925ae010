# jijiga_fbc

jijiga_fbc is the feedback canceller of a four-antenna on-frequency repeater.
It combines each received four-antenna subband vector into two streams,
subtracts the residual coupling of the relayed streams with an LMS-adapted
2x2 FIR, and spreads the result onto four transmit antennas, while a leakage
tracker and a Jacobi engine keep the receive and transmit weights on the
least-coupled eigenvectors of every subband. It is one flat block on IHP
SG13G2 at 117.5 MHz with ten SRAMs and four asynchronous clock domains.

![Routed block](doc/layout.png)

The picture shows the routed block of the whole sign-off run below, release
1.3's ECO'd layout (`make picture-eco`): the ten SRAMs, the power grid's
vertical TopMetal1 stripes, which are also the block's supply pins, the core
clock pin and root clock gate at the southwest corner, the stream ports on
the west and east edges and the packet, supervisor, gain and scan pins on
the south edge.

The specification starts at [doc/specification.rst](doc/specification.rst);
ports and registers are in [doc/interface.rst](doc/interface.rst), hand-off
notes in [doc/integration.rst](doc/integration.rst), and the reviews of the
plan in [doc/design_review.rst](doc/design_review.rst). Verification is in
[doc/verification.rst](doc/verification.rst), layout runs in
[runs/runs.rst](runs/runs.rst).

## Release

Release 1.3 is release 1.2's routed block with a functional ECO, built and
signed off from commit `283f338`; the commits after it, up to the one that
carries this section, add only records and documents. The ECO mends the stop handshake against
resets that arrive between core clock edges and moves the register port's
tap accesses at three lanes off the cycles in which the datapath uses the
same word ([runs/eco-release-1.3.rst](runs/eco-release-1.3.rst)). Each
release's RTL change is a set of patches in `eco/` (`eco/1.2`, `eco/1.3`);
`rtl/` stays as release 1.1 froze it. The whole sign-off of the ECO'd layout
ended in **SIGNOFF PASS**, and so did the release run (`--release`, 31
checks, lock, frozen and record judged; [runs/release.rst](runs/release.rst)). The
specification's size ceiling stays a miss, and the reset crossing into the
stop handshake cannot stand as a sign-off crossing entry (see below).

* `make base` rebuilds release 1.1's routed block from `rtl/` and the flow
  (unchanged since commit `a9952a7`) into `build/base`. Its routed DEF is
  bit-identical to the one release 1.1's sign-off judged.
* `make eco-1.2` patches release 1.2's change into it (`build/eco-1.2`),
  and `make eco` (`make eco-1.3`) release 1.3's change into release 1.2's
  routed database (`build/eco-1.3`). Release 1.2's layout rebuilt this way
  gives the `frozen` figures of its record, and stays bit-identical through
  the changes that release 1.3 made to the ECO scripts, each of which is
  off or finds nothing to do there. Every ECO script and patch is still used
  by this chain; none stands outside the build.
* `make signoff` signs off release 1.3's ECO'd layout with
  `signoff/jijiga_fbc.toml`. Release 1.2's configuration is
  `signoff/eco-1.2/jijiga_fbc.toml`, release 1.1's `signoff/base/`.
* `make` lays the present RTL (release 1.3's) out anew, for the next
  derivative, and CI checks that flow to GDS.
* Release 1.2 is commit `301f673`, release 1.1 commit `f021140` and
  release 1.0 commit `414c0ac`; `git checkout` of any of them and `make` or
  `make signoff` build it from its own scripts.

## Targets and results

Figures come from commit `283f338`: `make signoff SIGNOFF_ARGS=--record` in
a checkout placed beside the locked limits, so that the lock was judged. Its
build folder held release 1.1's block and the synthesized netlists as a
clean checkout of commit `d72404c` had built them, whose inputs were
unchanged; the run redid both ECOs, since their scripts had changed, ran the
whole sign-off on release 1.3's ECO'd layout and then the project's six own
checks, all of which passed:
**SIGNOFF PASS** with 30 checks passed (frozen judged; rebuilt, levels,
faults and record had nothing to judge), 62 minutes on eight jobs. `make ci`
passed from a clean clone of commit `c5053fa` with an empty home folder, in
19 minutes beside another sign-off run. The sign-off's
main figures are in [runs/signoff.csv](runs/signoff.csv).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at most 36 core cycles per vector | 24 | bench FIGURE `vector_cycles`, sign-off `goals` |
| Refresh of 64 subbands | at most 11,750 core cycles (100 us) | 10,518; 10,729 in the unit bench's pass at the derived worst grant waits | bench FIGURE `refresh_cycles`, sign-off `goals`; `tests/unit_jacobi.sh` |
| Jacobi rotation, pivot read to last write | at most 24 core cycles | 23 | unit bench FIGURE `rotation_cycles` ([runs/rotation-loop.rst](runs/rotation-loop.rst)) |
| Clock-stop detection | within 64 core cycles | at most 21 (unit bench); bound asserted at the ports | bench `clock_stop`, `tests/unit_crossings.sh` |
| Four stops and restarts | no vector lost, repeated or corrupted outside the stop windows | passes | bench `stops4` (two seeds) |
| Size | about 31,500 cells, ceiling 63,000 | 71,521 cells, 12,559 registers (release 1.2 71,150, release 1.1 70,870, release 1.0 89,166) | sign-off figure `synth_cells` ([runs/area-recovery.rst](runs/area-recovery.rst)) |
| Outline | 1.5:1, long side south; die area at most 4,769,000 um2 | die 2,666.88 x 1,787.94 um (4.77 mm2), core 4.67 mm2 | sign-off figures `die_area_um2`, `core_area_um2`, `goals` |
| Utilization at the floorplan | 53% | 52.98% | `make check-floorplan` |
| Timing, func and shift | setup at slow, hold at slow and fast, 5% OCV, recovery and removal | setup +0.457 ns (slow; +0.457 in release 1.2, +0.853 in release 1.1), hold +0.081 ns (fast, func; shift +0.088), recovery +1.202 ns, removal +0.208 ns (fast) | sign-off `slack` |
| Core clock tree | insertion 3.0 ns, skew 0.6 ns, fanout 8 | 2.003 to 2.428 ns, skew 0.425 ns, fanout 8 | `make tree-report` |
| rx, tx, cfg clock trees | insertion 2.7 ns, skew 0.5 ns | at most rx 1.474, tx 1.538, cfg 1.237 ns; skew 0.120, 0.224, 0.174 ns | `make tree-report` |
| Scan chains | eight, within 5% of one length | 1,568 to 1,573 flops, all shift | `make scan-shift` |
| Reset | no control output unknown after reset | passes on the RTL and the routed netlist | `make reset-x-final` |
| IR drop | 3% per rail | 0.082% VDD, 0.063% VSS | sign-off `ir` |
| DRC, LVS, antennas | clean | DRC 0 markers (862 main and extra rules), LVS clean (249,899 instances, 87,914 nets), 0 antenna violations | sign-off `drc`, `lvs`, `antenna` |
| Equivalence | routed netlist equal to synthesis and RTL | equal to the resynthesized netlist (12,560 registers); to the RTL 38,446 of 40,759 compare points proved, 2,313 on random runs | sign-off `equiv`, `rtl` |
| Gate-level bench | all runs on both netlists | all 12 runs on both netlists | sign-off `gatesim` |
| Crossings | every crossing listed and of its scheme | 17 of 17 items; the reset crossing into the stop handshake is not an entry (see below) | sign-off `crossings` |
| Coverage | 90% lines and branches | 98.9% lines, 97.7% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% in control (18 of 20) | sign-off `mutants` |
| ECO keeps the base | ports, pins, pin order, outline, placement, clock tree | against release 1.2: 86 cells added, 29 removed, 0 resized, 0 moved, 194 nets rerouted | sign-off `frozen` |
| Datapath at full scale | RTL equal to the model | LMS step, FIR sum and spread sum cases pass (all fail on release 1.1's RTL) | `tests/unit_corners.sh`, `tests/unit_extremes.sh` |
| Clock-gate test enable | enable logic seen in scan capture | no cell hidden (236 in release 1.1) | `make test-enable-check` |
| Stop handshake against resets | root gate enable changes only on `core_clk` edges; a core reset in any phase lets the stop complete | passes (fails on release 1.2's RTL) | `clkrst_tb` in `tests/unit_crossings.sh` |
| Register-port tap access | never in a cycle in which the datapath uses the same word | passes at two and three lanes (32 of 192 writes lost at three lanes on release 1.2's RTL) | `tests/unit_tap_slots.sh` |
| Power | none set | 48.3 mW on the workload run (48.2 in release 1.2, 48.1 in release 1.1, 86.2 in release 1.0) | sign-off `power`, typical corner |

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

Since then the RTL changes as patches in `eco/`, each commit naming the test
that failed before it. Release 1.2 (`eco/1.2`): the LMS step takes the
product's 33rd bit, the lane accumulators keep 36 bits, the spread sum keeps
34 bits, and the clock gates take `scan_en` as their test enable. Release
1.3 (`eco/1.3`): the stop sequence is cleared on `core_clk` edges from its
reset synchronizer through two more flops (`05-stop-clear.patch`), its
inputs from the core pass two-stage synchronizers and the root gate is
closed only in ACK and STOPPED (`06-stop-inputs.patch`), and at three lanes
the register port's tap read and write move to slot 10
(`07-tap-port-slots.patch`).

## What was closed in release 1.3

* A cfg reset during a stop cleared the stop sequence at once, so the root
  clock gate's enable could change inside the latch's setup window before a
  core clock edge, which clocks some 12,500 flops and all ten SRAMs. The
  sequence now changes only on `core_clk` edges, and a cfg reset ends a stop
  within three core cycles (unit bench `clkrst_tb`, "cfg reset between
  core_clk edges", which fails on release 1.2's RTL at all seven phases).
* A core reset just before an edge in the HOLD phase of a stop changed two
  inputs of the stop sequence inside that edge's setup window and could
  leave the gate closed for good. Those inputs and the scheduler's parked
  level now pass synchronizers, and the gate is closed only in ACK and
  STOPPED (`clkrst_tb`, "core reset in HOLD", with an assertion on the gate
  for the whole bench).
* At three lanes a packet write of a tap met the LMS read-back of the same
  word in one cycle on the other port, and a packet tap read met the tap
  clearing. The register port's tap accesses now land where neither port of
  a tap memory is busy (`tests/unit_tap_slots.sh`: on release 1.2's RTL 32
  of 192 writes were lost at three lanes; none now at two or three lanes).
* Documents: answer times of the packet port, reset values of the frame
  counter, `leak_level` and `rf_gain`, the held half of the memory windows,
  `refresh_busy` between passes, register writes against vectors in flight,
  and `scan_en` as the gates' test enable.

## What is open

* Size. The block is 2.27 times the planned 31,500 cells and 1.14 times the
  specification's ceiling of 63,000, after three area-recovery attempts
  (synthesis at high effort, clock gates, restructured ports, buses and
  widths). The kit has no full-adder cell, so each of the 21 multipliers
  costs about 1,000 cells, and every lane and engine multiplier is busy in
  each cycle of the present schedule. The ceiling stays a miss
  (`signoff/pending`, `size_ceiling`, 71,521 cells in release 1.3); the sign-off's own
  `size` check, against 1.5 times the planned figure of the design
  description, passes.
* The sign-off's `rtl` check proves all but 2,313 of 40,759 compare points of
  the routed netlist against the RTL (2,315 in release 1.2, 2,298 in release
  1.1, 1,616 in release 1.0); those rest on
  its 64 random runs of 20,000 cycles. The groups and the reason are in
  [doc/verification.rst](doc/verification.rst) (equivalence with the RTL);
  in release 1.1 the sweep's imaginary parts joined them.
* The reset crossing from the core-reset registers `u_sched.sched_parked`,
  `u_rx_fifo.u_read.u_link.run` and `u_tx_fifo.u_write.u_link.run` into
  the stop handshake's synchronizers is not a sign-off crossing entry. The
  sign-off's crossing search does not judge reset-domain crossings, finds
  none between these registers of one clock, and fails an entry that names
  them. It is written beside the entries in `signoff/jijiga_fbc.toml` and
  listed in `signoff/pending` (`stop_reset_crossing`, a 'tool:' row); the
  unit bench case "core reset in HOLD" stands in.
* The stop handshake's registers clear synchronously, so at power-up the
  root gate's enable is unknown until `core_clk` has run for three cycles of
  the cfg reset, and the acknowledge bound of the top-level bench (34 core
  cycles after the last transmit transfer) now equals the derived worst case
  with no cycle to spare.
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
database the one before saved. `make base` builds release 1.1's block,
`make eco-1.2` release 1.2's ECO on it and `make eco` release 1.3's ECO on
that (stages in `flow/eco.tcl`). `make signoff` builds the chain, runs the
whole sign-off on release 1.3's ECO'd layout (about an hour on eight jobs,
some 30 GB) and then the own checks of that layout (scan shift, the reset
check on the routed netlist, the tree report, the floorplan check and the
clock-gate test enable check), and fails if any of them fails;
`SIGNOFF_ARGS=--record` or `--release` go to the sign-off run.
`make handoff` writes the hand-off views of that layout and reads them back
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
`make reset-x-final`, `make tree-report`, `make picture`, `make picture-eco`.

Build results go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes. Layout stages run on a
fixed eight threads, so that a rebuild repeats the layout exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.1, one module per file |
| `eco/` | each release's RTL change as patches to `rtl/` (`eco/1.2`, `eco/1.3`), with its design description |
| `tb/` | the top-level testbench and its reference model; `tb/unit/` unit testbenches |
| `model/` | bit-exact reference models in Python and the generator of the test cases |
| `tests/` | test scripts; `tests/cases/` generated test inputs |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout stages and their hooks, settings by stage |
| `scripts/` | floorplan check, tree report, scan chain tracer, GDS merge and pictures |
| `signoff/` | sign-off configuration of release 1.3, those of releases 1.2 and 1.1 (`eco-1.2/`, `base/`), the specification's locked limits and the pending list |
| `tools/` | everything that names the project's tools |
| `runs/` | run table and records |
| `doc/` | specification, interface, integration notes, review, verification |
