jijiga_fbc specification
========================

``jijiga_fbc`` is the feedback canceller of a four-antenna on-frequency
repeater. The repeater relays one carrier of up to 3 MHz between four receive
and four transmit antennas on the same frequency, and this block keeps the
coupling between the antennas from closing the loop. It takes one four-antenna
vector of one subband at a time from the channelizer, combines it into two
streams with receive weights, subtracts the residual coupling of the two relayed
streams with an LMS-adapted 2x2 FIR, and spreads the relayed streams onto the
four transmit antennas with transmit weights. In the background a leakage
tracker measures the coupling with a low-level probe, and a Jacobi engine turns
the measurement into new receive and transmit weights for all 64 subbands.

The block is one flat level built for IHP SG13G2 at 117.5 MHz, with ten
SRAMs. It was planned at about 31,500 cells, and synthesis gives about 90,000
(see Size below). The parts of this specification are:

* :doc:`interface` for the ports, the packet protocol, the registers and the
  memory windows, and the outcome wherever requests meet,
* :doc:`spec/datapath` for the per-vector arithmetic, the schedule, the probe,
  the tracker, LMS and the gain word,
* :doc:`spec/jacobi` for the refresh engine, its fixed-point rotations and its
  cycle budget,
* :doc:`spec/crossings` for clocks, resets, clock stops, the crossings and the
  synchronizer failure rate,
* :doc:`design_review` for the faults found in the plan and their fixes,
* :doc:`verification` for the testbench and what it checks.

Normal operation
----------------

The channelizer delivers frames of 64 subbands, subband 0 first and marked
with ``rxs_sof``. Each vector holds four complex 14-bit samples. The core
accepts one vector every initiation interval and, per vector:

.. list-table::
   :header-rows: 1

   * - Step
     - Complex products
   * - Receive combine, y = W_rx^H x
     - 8
   * - Residual FIR, 2 x 2 paths of 4 taps over the relayed-stream history
     - 16
   * - Residual e = y - FIR and relayed streams z = g e
     - adders and gain unit
   * - Transmit spread plus probe, t = W_tx z + q
     - 8
   * - LMS tap update, h += mu e z_hist*
     - 16
   * - Leakage correlation, G += 2^-k (x q_d^H - G)
     - adders, since q is QPSK
   * - Total
     - 48

The 48 products run on ``LANES`` pipelined complex multiply-accumulate lanes,
so the initiation interval is ceil(48 / LANES): 24 cycles at two lanes and 16
at three, inside the required 36. Vectors overlap in the pipeline. The
transmitted vector leaves on ``tx_clk`` with the subband and frame start of the
vector it came from.

Every transmitted vector carries the probe q, one QPSK chip per transmit
antenna at a programmable level, taken from a pseudo-random function of frame
number and subband that is computed again, never stored. The tracker correlates
each received vector with the probe sent a programmable number of frames
earlier on the same subband, and averages the 4x4 leakage matrix G. G G^H is
the receive side's leakage covariance and G^H G the transmit side's, so both
sides are measured in all four directions.

The refresh engine keeps an eigenbasis per subband and side. At each refresh it
forms the warm-started covariances V^H G G^H V and V^H G^H G V, sweeps each
side once with six complex Jacobi rotations, writes the eigenbases back and
writes the two least-coupled columns of each side as the subband's weights. If
a side's pair changes membership, the subband's taps are cleared in the same
write. All 64 subbands are refreshed within 100 us.

Throughput and refresh budget
-----------------------------

The period is 8.51 ns, so 36 cycles per vector are 306 ns and 100 us are
11,750 cycles.

.. list-table::
   :header-rows: 1

   * - Refresh budget, per subband
     - Cycles
   * - 6 rotations per side, both sides interleaved, 24-cycle rotation loop
     - 144
   * - Transform of the next subband (104 cycles on two multipliers)
     - hidden behind the sweep
   * - Register file swap and weight write, with arbitration waits
     - 16 to 32
   * - Per subband, and for 64 subbands
     - 160 to 176, and 10,240 to 11,264
   * - Requirement, 100 us at 117.5 MHz
     - 11,750

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and pin side
     - Setup / hold uncertainty
     - Tree insertion / skew
   * - ``core_clk``
     - 8.51 ns
     - pad, south edge at the southwest corner
     - 0.25 / 0.05 ns
     - 3.0 / 0.6 ns
   * - ``rx_clk``
     - 16.276 ns
     - channelizer, west edge
     - 0.45 / 0.05 ns
     - 2.7 / 0.5 ns
   * - ``tx_clk``
     - 16.276 ns
     - transmitter, east edge
     - 0.45 / 0.05 ns
     - 2.7 / 0.5 ns
   * - ``cfg_clk``
     - 40 ns
     - supervisor, south edge
     - 1.0 / 0.05 ns
     - 2.7 / 0.5 ns

The four clocks are mutually asynchronous. Timing is closed at the slow corner
(1.08 V, 125 C) with 5% on-chip variation, and hold is also checked at the fast
corner. There are two timing modes. ``func`` is the functional mode above.
``shift`` is scan shift at 25 MHz on the ``core_clk`` pin with ``test_mode``
and ``scan_en`` high. Test muxes at the roots of the rx, tx and cfg domains
select ``core_clk``, the core root gate is forced on, and every reset
synchronizer and regional release stage passes its pin straight through, so
resets stay off while their pins are held inactive.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Job
   * - ``fbc_rx_port``
     - rx
     - receive bus registered at the pins, subband order check, writes the rx crossing
   * - ``fbc_tx_port``
     - tx
     - reads the tx crossing, transmit bus registered at the pins, starts at a frame start
   * - ``fbc_cdc_fifo`` (two copies)
     - rx/core, core/tx
     - 8-entry asynchronous FIFO with Gray pointers and up flags
   * - ``fbc_sched``
     - core
     - per-vector modulo schedule, memory addresses, frame tracking, park
   * - ``fbc_lanes``
     - core
     - ``LANES`` pipelined 16x16 complex multiply-accumulate lanes
   * - ``fbc_spatial``
     - core
     - combine and spread operands, probe, weight memory port and arbiter
   * - ``fbc_canceller``
     - core
     - FIR and LMS, tap and history memory ports, tap clearing
   * - ``fbc_tracker``
     - core
     - probe correlation and averaging of the leakage matrix
   * - ``fbc_jacobi``
     - core
     - warm-start transform, interleaved Jacobi sweeps, eigenvector and weight write-back
   * - ``fbc_gain``
     - core
     - loop gain and ``rf_gain`` once per frame
   * - ``fbc_pkt_port``
     - cfg
     - packet decode, requests and responses
   * - ``fbc_cfg_cdc``
     - cfg/core
     - request and acknowledge crossing of register and memory accesses
   * - ``fbc_regs``
     - core
     - register file and memory-window decode
   * - ``fbc_clkrst``
     - all
     - test clock muxes, root gate, stop handshake, activity monitors, holds, reset synchronizers

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
``fbc_sram_1p_256x64``, ``fbc_sram_1p_512x64``, ``fbc_sram_2p_256x32``,
``fbc_clock_gate``, ``fbc_clock_mux``, ``fbc_sync`` and ``fbc_reset_sync``.
The SRAM wrappers tie the BIST inputs off and ``A_DLY`` to 1.

The kit's flip-flop has no enable pin, so a register-file entry or a word
that loads on an enable is clocked through a clock gate of its own instead
of holding its value through a multiplexer (125 such gates at two lanes,
beside the 16 of the FIFO entries and the core root gate).
``scan_en`` forces every such gate open in shift. A gate in front of a
register that is read before its first load also opens while its domain's
reset is low, so that the reset clears the register even where the reset is
low from power-up. The gate of PASSES and PASS_CYCLES in the Jacobi engine
is the exception: it opens at the end of a pass only. Those registers clear
all the same, because their asynchronous clear acts on the reset's level.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents per subband
   * - ``u_leak0``, ``u_leak1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - leakage matrix G, transmit antennas 0-1 and 2-3, four words each
   * - ``u_eig_rx``, ``u_eig_tx``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - one side's eigenbasis, eight words
   * - ``u_weights``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - receive and transmit weight pairs, eight words
   * - ``u_taps0`` to ``u_taps3``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - one FIR path's four taps
   * - ``u_history``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - four delays of both relayed streams

At the slow corner the macros give read data 6.42 ns (512x64), 5.25 ns
(two-port 256x32) and 5.15 ns (256x64) after the clock, which leaves about
1.1 ns of the period. Every read therefore lands in a register placed at the
macro's pins with no logic in between, and the macro's clock must not arrive
later than that register's. The word layouts are in :doc:`interface`.

After every core reset the block writes identity eigenbases, the matching
weights (columns 0 and 1 of the identity on both sides), and zero leakage,
taps and history. Until that is done it takes no vector from the receive
crossing and answers no memory access. This takes 512 cycles, about 4.4 us.

Floorplan
---------

The outline is a 1.5:1 rectangle with the long side south. Utilization is cell
and macro area over core area, as the floorplan tool and the sign-off report
count it, and it is 53% at the floorplan with the scan netlist. The macros
cover 1.115 mm2 (three 784 x 119 um, three 784 x 191 um and four 703 x 137 um
macros). The flow computes the outline from the synthesized netlist. The
plan's 0.7 mm2 of cells would have given a core of about 3.4 mm2; the
synthesized block of 90,206 cells at the RTL freeze gave a die of 2,773.92 x
1,859.76 um (5.16 mm2) with a core of 5.06 mm2 inside a 10 um margin. That
outline is now a limit. The refresh engine's rework for the 24-cycle
rotation paid for itself inside the engine, and the block synthesizes to
89,176 cells, which fill the same outline to 52.33% at the floorplan.

No signal crosses an SRAM from north to south, since the macros block Metal1
to Metal4 and Metal5 runs east to west. Data flows from west to east, so the
six 784 um macros stand in three rows of two with a 100 um north-south
corridor between the two of each row, and the four tap macros stand turned in
two columns at the east edge, facing each other across the tap channel.

::

  +--------------------------------------------------------+-------------------+
  | u_eig_rx (R0)         |    | u_eig_tx (R0)            | u_taps2 | u_taps0 |
  |   channel J: Jacobi engine, tracker                    | (R270)  | (R90)   |
  | u_leak0 (MX)          | c  | u_leak1 (MX)             |   tap channel     |
  |                       | o  |                          |---------+---------|
  | rx   channel C: lanes, schedule, spatial, gain    tx FIFO | u_taps3 | u_taps1 |
  | pins                  | r  |                          | (R270)  | (R90)   |
  | u_weights (MX)        |    | u_history (MX)           |                   |
  +--------------------------------------------------------+-------------------+
   core_clk at the southwest corner; south pins in the corridor

The eigenvector and leakage rows face channel J, where the Jacobi engine and
the tracker sit. The weight and history row faces channel C, which holds the
lanes between the memories they read every vector, with the rx crossing at its
west end beside the receive pins and the tx crossing at its east end. The core
clock and its reset synchronizer enter at the southwest corner, so the
farthest core loads are the tap logic and the northeast end of channel J. The
core reset is released through one pipelined stage per region (west, centre,
north and east), so recovery closes region by region instead of across the die.

The power grid is on Metal5 and TopMetal1 with followpins on Metal1, and
Metal5 straps cross each SRAM's Metal4 supply pins. Signals route on Metal1 to
Metal5. Static IR drop is at most 3% on each rail.

Size
----

The plan estimated about 31,500 cells, with 3,200 for a multiplier lane and
13,000 for the refresh engine. The kit has no full-adder cell, so a 16x16
multiplier costs about 1,700 cells here, and the first synthesis counted
122,690 cells at two lanes (128,856 at three). Two lanes is kept. After the
arithmetic was made smaller, the register files and enabled words were put
behind clock gates, and read ports, write buses and widths were shared or
narrowed (the record *Area recovery* in ``runs/``), synthesis at high effort
counts the following (modules kept, slow corner).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``fbc_jacobi``
     - 46,269
   * - ``fbc_lanes`` (two lanes)
     - 9,678
   * - ``fbc_canceller``
     - 3,843
   * - ``fbc_tracker``
     - 2,902
   * - ``fbc_spatial``
     - 1,879
   * - ``fbc_gain``
     - 1,425
   * - ``fbc_sched``
     - 682
   * - ``fbc_cdc_fifo``, rx and tx
     - 4,274 together
   * - ports, packet port, request crossing, registers, clocks and resets
     - about 1,850
   * - Whole block, flat
     - 70,880

The planned size is therefore about 71,000 cells. That is over the
specification's ceiling of 63,000, which stays an open item. Most of the
refresh engine is its fourteen multipliers (about 14,000 cells) and the
working covariances and eigenbases of both sides in registers.

Test
----

Every flip-flop is replaced by ``sg13g2_sdfrbpq_1`` after the floorplan, and
eight chains within 5% of one length are stitched by location after global
placement. Every chain starts and ends in the core domain, so its port
registers sit on the core tree, and it crosses into another domain only
through a lockup latch (``sg13g2_dllrq_1``). No chain ends on a synchronizer's
first stage.

The root clock gate takes ``test_mode | scan_en`` as its test enable. In
release 1.1 the other 141 clock gates (125 in front of register files and
enabled words, 16 on the FIFO entries) take ``test_mode``, which stays high
through capture. Those gates are then open on every capture clock, so no
pattern sees a fault in the logic that drives their enables. In the routed
netlist that logic is 236 cells with 824 pins, or 1,648 stuck-at fault sites
at two per pin. The block has 86,772 cells without fill and antenna cells and
631,502 fault sites, so these are 0.26% of them.

Release 1.2 moves the test enable of the 141 gates to ``scan_en``, which is
low in capture. Each gate then follows its enable, and a fault in the enable
logic shows in the registers that the gate loads. This regains the 1,648
sites, the 282 on the GATE pins themselves and the stuck-at-1 sites of the
141 SCE pins, 2,071 in all (0.33%). No other cell changes, because every
other cell already reaches a register, an SRAM or a port by another path.
With only the root gate left open in capture, no cell is hidden, since its
enable comes straight from a register of the stop handshake.

.. list-table:: Clock gates on ``test_mode`` in release 1.1 and the logic they hide
   :header-rows: 1

   * - Module
     - Gates
     - Hidden cells
     - Fault sites
   * - ``fbc_jacobi_sweep``
     - 52
     - 158
     - 1,086
   * - ``fbc_jacobi_transform``
     - 19
     - 19
     - 150
   * - ``fbc_jacobi``
     - 7
     - 12
     - 88
   * - ``fbc_cdc_fifo_write``
     - 16
     - 12
     - 86
   * - ``fbc_regs``
     - 10
     - 10
     - 76
   * - ``fbc_gain``
     - 8
     - 9
     - 56
   * - ``fbc_sched``
     - 6
     - 7
     - 48
   * - ``fbc_tracker``
     - 2
     - 4
     - 26
   * - ``fbc_pkt_port``
     - 3
     - 3
     - 22
   * - ``fbc_tx_port``
     - 1
     - 1
     - 6
   * - ``fbc_cfg_cdc``, ``fbc_spatial``, ``fbc_canceller``,
       ``fbc_cdc_fifo_read``, ``fbc_lanes``, ``fbc_rx_port``
     - 17
     - 0
     - 0
   * - shared by the sweep and the transform
     -
     - 1
     - 4
   * - All
     - 141
     - 236
     - 1,648

The count is structural. A cell is counted where every path from its output
ends at the GATE pin of a gate on ``test_mode``, and a pattern generator may
still find some of these sites untestable. ``scripts/gate_cones.py`` made the
count from the routed netlist, and an OpenSTA fan-out query over the same
netlist finds the same 236 cells.

In the ECO of release 1.2 the layout tool rehung the buffers of
``test_mode`` that served only these gates onto ``scan_en``, and the ECO
moved the loads that then put a ``scan_en`` net over eight pins to a net of
the same tree with room, or behind a new buffer, so the fanout limit holds.
The shift constraints hold ``scan_en`` at 1 as they hold ``test_mode``, so
shift timing does not change, and in func mode the SCE pins come under the
8.51 ns bound on ``scan_en``. ``make test-enable-check`` runs
``scripts/gate_cones.py`` on the routed netlist and fails if any cell is
hidden behind a gate that ``test_mode`` forces open. It fails on release
1.1's layout (236 cells) and passes on release 1.2's. The scan shift check
holds both pins high, and the reset check and the block's bench hold both
low.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Measured by
   * - Throughput
     - one vector per 36 core cycles or better
     - bench FIGURE ``vector_cycles``
   * - Refresh
     - every subband within 100 us, 11,750 core cycles
     - bench FIGURE ``refresh_cycles``
   * - Clock-stop detection
     - within 64 core cycles
     - bench assertion
   * - Stop and restart
     - four stops at random phases lose, repeat or corrupt no vector outside the
       stop windows, and each domain is valid again within two frames
     - bench run ``stops4``
   * - Timing
     - setup at slow, hold at slow and fast, 5% OCV, both modes, recovery and
       removal on every asynchronously reset flop
     - sign-off
   * - Clock trees
     - as in the clock table
     - tree report per clock
   * - Utilization
     - 53% at the floorplan
     - floorplan check
   * - IR drop
     - 3% per rail
     - sign-off
   * - Size
     - planned about 31,500 cells, ceiling 63,000
     - synthesis and sign-off
