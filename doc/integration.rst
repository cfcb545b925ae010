Integration notes
=================

``jijiga_fbc`` is handed to the chip top as a hard block of 2,666.88 by
1,787.94 um. ``make handoff`` writes its views from the routed layout into
``handoff/`` of the build folder, and then reads them back as the top would
(``make handoff-check`` repeats only that part):

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the signed-off stream, copied unchanged
   * - LEF abstract
     - signal pins on the edges, Metal1 to Metal5 closed, supply pins on
       TopMetal1 and Metal5, antenna values on every signal pin
   * - Netlists
     - the routed netlist without supply pins, and with ``VDD`` and ``VSS``
   * - SPEF
     - one a corner: slow with 12% more wire capacitance than the kit's
       rules, fast with 12% less, cuts with their resistance, as the sign-off
       extracts
   * - Liberty
     - one a mode (``func``, ``shift``) and corner (slow 1.08 V 125 C, fast
       1.32 V -40 C), each written in a session of its own
   * - SDC
     - one a mode, generated from the block's constraints, standing alone

All figures on this page come from the routed layout of commit ``a9952a7`` (release 1.1),
which the whole sign-off passed, unless a row names another source. The tables
marked *generated* are the ones that ``make handoff`` prints at its end, and
are replaced whole when the layout changes.

Pins
----

Every signal pin is a single shape on the die edge. The abstract closes
Metal1 to Metal5 over the whole block, so the top reaches a pin only from
outside the edge, on the pin's own layer.

.. list-table:: Pins by edge and layer (generated)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - Metal3
     - 123
     - ``rx_clk``, ``rx_rst_n``, ``rxs_data[111:0]``, ``rxs_ready``,
       ``rxs_sof``, ``rxs_subband[5:0]``, ``rxs_valid``
   * - east
     - Metal3
     - 139
     - ``tx_clk``, ``tx_rst_n``, ``txs_data[127:0]``, ``txs_ready``,
       ``txs_sof``, ``txs_subband[5:0]``, ``txs_valid``
   * - south
     - Metal2
     - 53
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``,
       ``pkt_in_data[7:0]``, ``pkt_in_ready``, ``pkt_in_valid``,
       ``pkt_out_data[7:0]``, ``pkt_out_ready``, ``pkt_out_valid``,
       ``rf_gain[7:0]``, ``rf_gain_valid``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``sup_stop_ack``, ``sup_stop_req``, ``test_mode``

``core_clk`` and ``core_rst_n`` sit 4 and 6 um from the southwest corner,
``cfg_clk`` and ``cfg_rst_n`` at the west end of the south group, and
``rx_clk`` and ``tx_clk`` midway up the memory channel on the west and east
edge, each with its reset 2 um below it. The north edge has no pins.

Clocks
------

The block has four mutually asynchronous clock pins: ``core_clk`` at 8.51 ns
from a pad, ``rx_clk`` from the channelizer and ``tx_clk`` from the
transmitter at 16.276 ns, and ``cfg_clk`` from the supervisor at 40 ns. The
top must not balance them against each other. Every path between them is
bounded inside the block by ``set_max_delay -ignore_clock_latency`` and
crosses through synchronizers.

Each clock has its own tree inside the block. The Liberty views carry its
insertion as clock tree path arcs, so the top's tree builder can balance the
block's registers against the top's own. The insertion below is the late
arrival of the rising edge at the registers that only this clock reaches,
with the sign-off's extraction and 5% derate.

.. list-table:: Clock insertion in ns, func mode (generated)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Least
     - Mean
     - Most
   * - ``core_clk``
     - slow
     - 10874
     - 1.936
     - 2.171
     - 2.379
   * - ``rx_clk``
     - slow
     - 1121
     - 1.356
     - 1.416
     - 1.478
   * - ``tx_clk``
     - slow
     - 313
     - 1.246
     - 1.342
     - 1.511
   * - ``cfg_clk``
     - slow
     - 259
     - 1.029
     - 1.086
     - 1.223
   * - ``core_clk``
     - fast
     - 10874
     - 0.813
     - 0.943
     - 1.066
   * - ``rx_clk``
     - fast
     - 1121
     - 0.542
     - 0.572
     - 0.599
   * - ``tx_clk``
     - fast
     - 313
     - 0.507
     - 0.547
     - 0.581
   * - ``cfg_clk``
     - fast
     - 259
     - 0.418
     - 0.444
     - 0.514

The core tree also reaches the ten SRAMs, which the table leaves out (the
tree report, section Clocks of the specification, counts them). In shift the
tester drives every register from ``core_clk``, through the test clock muxes.

Resets
------

Each domain has its own active-low reset pin (``core_rst_n``, ``rx_rst_n``,
``tx_rst_n``, ``cfg_rst_n``), asserted asynchronously and released through a
two-stage synchronizer on the domain's own clock. The pins may be pulsed in
any order and at any time. A reset of one domain alone is
described in :doc:`spec/crossings`. After ``core_rst_n`` rises the block
initializes its memories for 512 core cycles. Until then it accepts no vector
(``rxs_ready`` stays low once its crossing fills) and answers register and
memory requests with the status "core unavailable".

The block bounds each reset pin to its first synchronizer stage by one core
period (8.51 ns) and has no hold check at the pins. The top must bring its
reset to the pins with the same bound, so that an assertion reaches every
first stage within one core period.

Stop handshakes
---------------

The supervisor stops the core clock by raising ``sup_stop_req`` (a level on
``cfg_clk``) and waiting for ``sup_stop_ack``. The block parks at a frame
boundary, drains the transmit side, holds the rx and tx domains in reset and
closes its own root clock gate, so the pad clock may keep running. The
request may only be dropped after the acknowledge has risen, and the
acknowledge falls after the block has restarted. Both streams rejoin at the
next frame start. A ``cfg_rst_n`` during a stop ends it, reopens the gate and
drops the acknowledge. The handshake takes the cfg reset through a
synchronizer on ``core_clk`` and clears on the third ``core_clk`` edge after
``cfg_rst_n`` falls, so the root gate's enable is unknown at power-up until
``core_clk`` has run for three cycles of the cfg reset.

The rx or tx clock may stop at any time. The block notices within 64 core
cycles (21 on the unit bench), holds that domain in reset and empties its
crossing. The domain rejoins at the next frame once its clock has run for 16
core-clock-sampled edges. The top needs no handshake for this.

Ports and budgets
-----------------

The port budgets count from the mean clock arrival at the block's port
registers, which sit at the pins. The outside share is what the top may use
for its own logic and wires, in and out. Read against the clock at the
block's pin, the budgets move by the insertion in the table above: an input
budget of 7.3 ns at ``rx_clk`` allows 7.3 ns plus the mean ``rx_clk``
insertion from the top's clock edge at the pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Edge
     - Outside share, in and out
   * - ``rxs_*``
     - ``rx_clk``
     - west
     - 7.3 ns
   * - ``txs_*``
     - ``tx_clk``
     - east
     - 8.1 ns
   * - ``pkt_*``, ``sup_*``
     - ``cfg_clk``
     - south
     - 16 ns
   * - ``rf_gain``, ``rf_gain_valid``
     - ``core_clk``
     - south
     - 4.3 ns, output only
   * - ``scan_in``, ``scan_out``
     - ``core_clk`` in shift
     - south
     - 16 ns

The sign-off timed the block with an ``sg13g2_buf_4`` driving every input and
10 fF on every pin. The views and the hand-off SDC leave the drivers out, so
the top's own drivers and wires count in full.

Timing views
------------

The Liberty views hold setup and hold arcs at the inputs and clock-to-output
arcs at the outputs for every clock of their mode, and the clock tree path
arcs of every clock pin. The top reads the view of each mode and corner with
only that corner's libraries loaded. Their delay arcs carry no derate, so the
top's own 5% on cell delays applies to the block instance as to its own
cells. Setup and hold arcs already hold the block's derates, and the top's
cell-delay derate does not touch them.

Three kinds of exception in the block's constraints cannot be carried by a
timing model, and the top must constrain those paths itself:

.. list-table::
   :header-rows: 1

   * - Path
     - What the view shows
     - What the top sets
   * - ``sup_stop_req`` to the core synchronizer, bounded at 24.51 ns from
       the ``cfg_clk`` edge with clock latency ignored
     - a setup arc against ``core_clk`` that credits the core tree's
       insertion at the synchronizer, 1.85 ns (slow) and 0.74 ns (fast)
       looser than the block's bound
     - the same ``set_max_delay -ignore_clock_latency`` from its launching
       register to ``core_clk``, with the view's figure read as that much
       optimistic
   * - ``scan_out`` in func mode, bounded at 8.51 ns
     - a clock-to-output arc from ``core_clk``
     - ``set_max_delay 8.51`` from the pin to its own capture, or nothing
       where the top leaves ``scan_out`` unread outside test
   * - the reset pins, bounded at 8.51 ns to the first synchronizer stage
     - setup arcs against the domain clock
     - ``set_max_delay 8.51`` from its reset source to the first stages,
       taking the block's share from the view's setup arc

The tables below set the views, read back in a wrapper as the top reads
them, beside the routed block's own timing of the same ports, both with the
hand-off SDC of the mode and the same corner's extraction. Both sides count
the budgets from the clock edge at the pin, so input hold reads negative by
about the mean insertion. The top, whose launching registers sit behind its
own tree, sees the margin that the block was signed off with.

.. list-table:: Port timing, worst slack in ns (generated)
   :header-rows: 1

   * - Interface
     - Corner
     - Check
     - Block
     - Model
     - Difference
   * - pkt
     - slow
     - setup, inputs
     - 8.003
     - 9.849
     - +1.846 (a)
   * - pkt
     - slow
     - setup, outputs
     - 20.991
     - 20.991
     - +0.000
   * - pkt
     - slow
     - hold, inputs
     - -0.580
     - -0.579
     - +0.001
   * - pkt
     - slow
     - hold, outputs
     - 1.528
     - 1.528
     - +0.000
   * - reset
     - slow
     - setup, inputs
     - 7.239
     - 7.941
     - +0.702 (a)
   * - rf
     - slow
     - setup, outputs
     - 0.747
     - 0.746
     - -0.001
   * - rf
     - slow
     - hold, outputs
     - 2.645
     - 2.645
     - +0.000
   * - rxs
     - slow
     - setup, inputs
     - 8.580
     - 8.581
     - +0.001
   * - rxs
     - slow
     - setup, outputs
     - 6.069
     - 6.069
     - +0.000
   * - rxs
     - slow
     - hold, inputs
     - -1.057
     - -1.056
     - +0.001
   * - rxs
     - slow
     - hold, outputs
     - 2.102
     - 2.102
     - +0.000
   * - txs
     - slow
     - setup, inputs
     - 7.059
     - 7.059
     - +0.000
   * - txs
     - slow
     - setup, outputs
     - 5.451
     - 5.452
     - +0.001
   * - txs
     - slow
     - hold, inputs
     - -0.745
     - -0.742
     - +0.003
   * - txs
     - slow
     - hold, outputs
     - 1.593
     - 1.593
     - +0.000
   * - pkt
     - fast
     - setup, inputs
     - 8.315
     - 9.050
     - +0.735 (a)
   * - pkt
     - fast
     - setup, outputs
     - 22.215
     - 22.215
     - +0.000
   * - pkt
     - fast
     - hold, inputs
     - -0.277
     - -0.277
     - +0.000
   * - pkt
     - fast
     - hold, outputs
     - 0.580
     - 0.581
     - +0.001
   * - reset
     - fast
     - setup, inputs
     - 7.726
     - 7.727
     - +0.001
   * - rf
     - fast
     - setup, outputs
     - 2.666
     - 2.665
     - -0.001
   * - rf
     - fast
     - hold, outputs
     - 1.053
     - 1.053
     - +0.000
   * - rxs
     - fast
     - setup, inputs
     - 8.571
     - 8.571
     - +0.000
   * - rxs
     - fast
     - setup, outputs
     - 7.584
     - 7.584
     - +0.000
   * - rxs
     - fast
     - hold, inputs
     - -0.445
     - -0.445
     - +0.000
   * - rxs
     - fast
     - hold, outputs
     - 0.778
     - 0.778
     - +0.000
   * - txs
     - fast
     - setup, inputs
     - 7.476
     - 7.476
     - +0.000
   * - txs
     - fast
     - setup, outputs
     - 6.802
     - 6.802
     - +0.000
   * - txs
     - fast
     - hold, inputs
     - -0.343
     - -0.343
     - +0.000
   * - txs
     - fast
     - hold, outputs
     - 0.622
     - 0.622
     - +0.000
   * - scan
     - slow
     - setup, inputs
     - 23.031
     - 23.032
     - +0.001
   * - scan
     - slow
     - setup, outputs
     - 18.449
     - 18.447
     - -0.002
   * - scan
     - slow
     - hold, inputs
     - -1.211
     - -1.210
     - +0.001
   * - scan
     - slow
     - hold, outputs
     - 2.929
     - 2.929
     - +0.000
   * - scan
     - fast
     - setup, inputs
     - 23.623
     - 23.624
     - +0.001
   * - scan
     - fast
     - setup, outputs
     - 21.724
     - 21.724
     - +0.000
   * - scan
     - fast
     - hold, inputs
     - -0.563
     - -0.563
     - +0.000
   * - scan
     - fast
     - hold, outputs
     - 1.158
     - 1.158
     - +0.000

.. list-table:: Arcs in each view by related clock pin (generated)
   :header-rows: 1

   * - Mode
     - Corner
     - ``core_clk``
     - ``rx_clk``
     - ``tx_clk``
     - ``cfg_clk``
   * - func
     - slow
     - 49
     - 246
     - 278
     - 46
   * - func
     - fast
     - 49
     - 246
     - 278
     - 46
   * - shift
     - slow
     - 480
     - -
     - -
     - -
   * - shift
     - fast
     - 480
     - -
     - -
     - -

Rows marked (a) differ by more than 3% and 20 ps, and every other row agrees
within 5 ps. The pkt input rows are the ``sup_stop_req`` bound above: the
view credits the core tree's insertion at the synchronizer, which the block's
bound ignores. The reset row at the slow corner ends, on the block, at the
test-mode input of the transmit reset bypass mux
(``u_clkrst.u_tx_reset.u_bypass/A1``). The bound
from the pins counts that input as an endpoint although ``test_mode`` = 0
cuts it off, so the block's figure is a path that cannot occur in the
application and the view rightly lacks it. At the fast corner, where the
worst path ends on a synchronizer's reset pin, the two agree within 1 ps.

Exceptions
----------

The hand-off SDC of each mode carries these, each with its reason beside it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - func
     - ``set_case_analysis 0 test_mode``
     - tied low in the application, so every domain runs on its own pin and
       the reset synchronizers are in use
   * - func
     - ``set_max_delay 8.51 -from`` the reset pins, ``set_false_path -hold``
       from them
     - assertion reaches every first stage within one core period; the
       release is retimed by the synchronizers
   * - func
     - ``set_max_delay 8.51`` from ``scan_en``, ``scan_in`` and to
       ``scan_out``, no hold check
     - the chains do not shift in the application; the bound holds the
       ``scan_en`` tree to the core clock for the switch to capture
   * - func
     - ``set_max_delay 8.51 -ignore_clock_latency`` between ``core_clk`` and
       ``rx_clk`` or ``tx_clk``
     - Gray-coded stream pointers and their FIFO words stay within one sample
       of the faster clock
   * - func
     - ``set_max_delay 17.02 -ignore_clock_latency`` between ``core_clk`` and
       ``cfg_clk``
     - the packet word is held while its toggle passes a two-stage
       synchronizer
   * - func
     - ``set_max_delay 24.51 -ignore_clock_latency`` from ``sup_stop_req`` to
       ``core_clk``
     - a lone level into a synchronizer; one core period bounds how late the
       stop is seen
   * - func
     - ``set_false_path -hold`` between ``core_clk`` and each other clock
     - the clocks are unrelated
   * - shift
     - ``set_case_analysis 1`` on ``test_mode``, ``scan_en`` and the four
       reset pins
     - the tester holds them while it shifts; the synchronizers pass the
       pins straight through in test mode
   * - shift
     - ``set_max_delay 40`` from and to the functional ports, no hold check
     - they carry nothing while the tester shifts

Test
----

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, all
shifted on ``core_clk``. In scan shift the top holds ``test_mode`` and
``scan_en`` high and all four reset pins high, and clocks ``core_clk`` at
40 ns. ``test_mode`` must be low in functional operation, since it bypasses
every reset synchronizer and puts every domain on ``core_clk``.
``scan_en`` has its own buffer tree, timed to the core clock in both modes, so
the tester may switch from shift to capture between two clock pulses.

In release 1.1 every clock gate but the root one takes ``test_mode`` as its
test enable, so in capture each gated register loads on every clock and no
pattern sees a fault in the enable logic of the 141 gates. Release 1.2 moves
their test enable to ``scan_en``. The tester's sequence stays the same, with
``test_mode`` and ``scan_en`` high while it shifts and ``scan_en`` low for
capture. The gated registers then hold in capture wherever their enable is
low, so the pattern generator must model the clock gates. This regains 2,071
stuck-at fault sites, 0.33% of the block's 631,502: 1,648 on the 236 cells of
enable logic that only those gates read, 282 on their GATE pins and 141 on
their SCE pins stuck at 1.

.. list-table:: Scan chains (``make scan-shift`` on the signed-off layout)
   :header-rows: 1

   * - Chains
     - Flops each
     - Lockup latches
   * - 0 to 2
     - 1,569
     - two on chain 0
   * - 3 to 7
     - 1,568
     - two each on chains 3 and 7

A lockup latch (``sg13g2_dllrq_1``) sits where a chain passes from one clock
tree to another, open while the launching clock is low, so shift hold holds
across the trees. Every chain shifted 256 or 257 bits correctly in the
simulator on the routed netlist.

Power
-----

The block's grid has Metal1 rails, TopMetal1 straps 2.2 um wide at a pitch of
75.6 um across the whole core, and Metal5 straps 2 um wide over the ten
SRAMs, which join their Metal4 supply pins to the TopMetal1 straps. The
abstract's ``VDD`` and ``VSS`` pins are the TopMetal1 straps (36 each) and
the Metal5 straps. The top connects on the TopMetal1 straps only, from its
TopMetal2 grid through TopVia2, for example with a macro grid that has only
``add_pdn_connect``. The Metal5 straps lie under the Metal5 obstruction and
are listed so that the abstract shows the whole grid of each net.

The static drop inside the block, with ideal supplies on its TopMetal1
straps, is 0.082% on ``VDD`` (0.98 mV) and 0.062% on ``VSS`` (0.75 mV), from
the sign-off's ``ir`` check. The drops of the levels add, so the chip's 3%
leaves 2.92% for the top's grid, bumps and package on ``VDD``, and 2.94% on
``VSS``. The block took 48.1 mW on the workload run at the typical corner,
about 40 mA.

Metal fill and density
----------------------

The block has no metal fill, and its DRC ran without the density rules. The
top fills the block's area on every layer as the kit's density rules ask,
with a keep-out around the block's wires: KLayout's own fill, in tiles, with
the cells' outlines and the block's routing as exclusions, is the expected
way. Fill inside the block must stay out of the routing on Metal1 to Metal5,
which the abstract hides, so the fill is made on the merged GDS.

Antennas
--------

The abstract gives every signal pin its antenna values (gate area and the
partial metal areas inside the block), so the top's router can judge the
nets that cross the edge. Every input meets a buffer of its own inside the
block, so the gate area behind a pin is at most 1.93 um2 (``tx_clk``).
The top should still check its GDS with the stricter copy of the kit's
antenna deck, which does not credit a diode that only a higher metal joins,
since a long top wire onto a pin can break the rule where the kit's deck
passes it.

Halos and keep-outs
-------------------

The block's rows start 10 um inside its edge, and every signal pin reaches
the edge, so the top needs no halo for the block's own sake beyond the kit's
spacing to the pins' layers. The top keeps a channel along the west, east and
south edges wide enough for the stream and south pins' wires (262 and 53
pins at a 2-track spacing). TopMetal1 between the straps and TopMetal2 over
the block are open to the top.

Views and checks
----------------

``make handoff`` also checks the abstract: every port has a pin on one edge,
the obstructions and pins close Metal1 to Metal5 over the whole block, and
every supply strap on Metal5 and TopMetal1 is a pin. The read-back fails when
a view lacks arcs of one of its mode's clocks, or when the view and the block
do not constrain the same port paths. On the signed-off layout the whole
target took about four minutes on four threads. The run record *Hand-off
views* gives the figures of its first run.
