Integration notes
=================

``jijiga_fbc`` is handed to the chip top as a hard block: GDS, LEF abstract,
Liberty timing views per corner, the gate-level netlist, SPEF and the SDC of
each mode. ``make handoff`` writes them under ``build/jijiga_fbc/handoff/``
from the routed database. The Liberty views (slow and fast) are written one
corner a session from the func constraints without the port driving cells,
on wires extracted with the kit's nominal rules. The timing model leaves out
the exceptions that end on a pin (``-to``), so it is tighter than the block
on those paths. This page lists what the top has to provide and what it can
rely on.

Clocks and resets
-----------------

The block has four mutually asynchronous clock pins. ``core_clk`` enters at
the southwest corner and must come from a pad with the period of 8.51 ns,
``rx_clk`` (west edge) from the channelizer and ``tx_clk`` (east edge) from
the transmitter at 16.276 ns, and ``cfg_clk`` (south edge) from the supervisor
at 40 ns. The top must not balance these clocks against each other. Every
path between them is bounded inside the block by ``set_max_delay
-ignore_clock_latency`` and crosses through synchronizers.

Each domain has its own active-low reset pin, asserted asynchronously and
released synchronously inside the block. The pins may be pulsed in any order
and at any time. A reset of one domain alone is described in
:doc:`spec/crossings`. After ``core_rst_n`` rises the block initializes its
memories for 512 core cycles, and until then it accepts no vector
(``rxs_ready`` stays low after its crossing fills) and answers register and
memory requests with the status "core unavailable".

Stopping the core clock
-----------------------

The supervisor stops the core clock by raising ``sup_stop_req`` and waiting for
``sup_stop_ack``. The block parks at a frame boundary, drains the transmit
side, holds the rx and tx domains in reset and closes its own root gate, so the
pad clock may keep running. The request may only be dropped after the
acknowledge has risen, and the acknowledge falls after the block has restarted.
Both streams rejoin at the next frame start.

The rx or tx clock may stop at any time. The block notices within 64 core
cycles, holds that domain in reset and empties its crossing, and the domain
rejoins at the next frame once its clock has run for 16 core-clock-sampled
edges.

Ports and budgets
-----------------

The port budgets below count from the mean clock arrival at the block's port
registers, which sit at the pins. The outside share is what the top may use.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Side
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

The block is timed with an ``sg13g2_buf_4`` driving every input and 10 fF on
every output.

Test
----

In scan shift the top holds ``test_mode`` and ``scan_en`` high, all four reset
pins high, and clocks ``core_clk`` at 40 ns. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` must be low in functional
operation, since it bypasses every reset synchronizer.

Power
-----

The block's grid runs on Metal5 and TopMetal1. The top connects ``VDD`` and
``VSS`` on the TopMetal1 straps. The static drop inside the block is at most
3% of the supply, and the top's own drop adds to it, so the chip's budget
must be shared between the two levels.
