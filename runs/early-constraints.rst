Constraints under the early sign-off
====================================

The early sign-off run reads both modes' constraints on the placed design.
Its first run on the real RTL failed two checks::

    FAIL  sdc          22 of 23 items passed
        fail input_delay/func: scan_en: no [[timing.port]] gives input_ns
    FAIL  constrained  15 of 19 items passed
        fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
        fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...
        fail input_delay/shift: 132 inputs have no set_input_delay: pkt_in_data[0], ...
        fail output_delay/shift: 157 outputs have no set_output_delay: pkt_in_ready, ...

The specification gives the scan pins a budget in shift mode only, and the
functional ports in functional mode only, so a port delay in the other mode
breaks its limits and none leaves the port untimed. In functional mode the
scan pins are now bounded by one core period with ``set_max_delay``, like
the reset pins; in shift mode the functional ports are bounded by one shift
period. Each bound has its reason in the constraints. A second run caught
``rxs_ready`` among the shift-mode inputs, where the pattern ``rxs_*`` had
put it.

=====  ==========  =====  ===========  ==========
Run    lock        sdc    constrained  exceptions
=====  ==========  =====  ===========  ==========
1      pass        22/23  15/19        3/3
2      pass        23/23  18/19        3/3
3      pass        23/23  19/19        3/3
=====  ==========  =====  ===========  ==========

The last run ends in SIGNOFF PARTIAL, the best an early run gives, with a
note that the reset pins, ``scan_en``, ``sup_stop_req`` and one more port
are timed by their bounds alone. ``sup_stop_req`` keeps its 16 ns input
delay, but its only path is the crossing into the core, which the bound of
two core periods covers. The run used a sign-off configuration with both
modes and the three SRAMs; the project's own configuration is still to be
written.
