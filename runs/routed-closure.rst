Routed closure
==============

The first routed layouts were taken through the timing, electrical and
logic checks of the sign-off (``--only`` runs, about 3 to 7 minutes each)
before the whole sign-off was run, and each fix went into the next run. All
runs start from synthesis of the same RTL, and every stage was run afresh.

Run A was the flow as it stood: one detailed route, the antenna repair on
the global routes only, and timing reported right after routing. The router
left five Metal2 spacing markers, ``check_antennas`` found 428 nets over the
ratio on the detailed wires, and the reported timing (setup +0.043 ns at
``u_regs.reg_rdata[24]``) was still the global-route estimate. The sign-off,
on extracted wires, read it as::

    fail setup/func/slow_1p08V_125C: -0.52029 ns (at least 0), u_regs.state[0]$_DFFE_PP0P_/Q to u_regs.reg_rdata[16]$_DFFE_PP0P_/D
    fail hold/func/fast_1p32V_m40C: -0.017876 ns (at least 0), u_tracker.write_data[34]$_DFF_PP0_/Q to u_leak0.u_mem/A_DIN[34]
    fail hold/shift/fast_1p32V_m40C: -0.11511 ns (at least 0), scan_in[4] to u_canceller.history_wdata[15]$_DFF_PP0_/SCD
    fail port_buffers: 234 ports meet logic with no buffer or pad between

Run B closes the last markers from the router's own wires, repairs antennas
on the detailed wires and routes each repair again, repairs setup and hold on
the extracted wires with 0.05 ns of setup margin, and gives the supervisor
request its own bound (16 ns plus one core period from the pin). Its input
delay already holds the supervisor's 16 ns and the mean cfg tree latency,
so the shared bound of two core periods had left it 1 ns, and it missed by
0.80 ns in run A. Setup and func hold then passed. Left were hold from the
scan inputs in shift mode, 216 unbuffered ports and slew into the SRAMs'
bit-mask pins (1.036 ns against 0.595 ns at ``u_leak0.u_mem/A_BM[23]``).

Run C buffers the ports after stitching (``test_mode`` by hand, being a
constant in the func constraints) and starts each chain with a delay cell at
its pin. Three chains lost the delay cell to later repairs, which saw a plain
buffer on a net with no hold check in the func mode, so run D puts it under
dont_touch. The bit-mask slew came from placement buffering the one tie net
that fed 546 constant SRAM pins along the macro edges; run D splits the ties
per pin before global placement. Run D then failed only ``structure``: every
``scan_out`` had two drivers, because stitching had left the synthesized tie
buffer on a dead net with the port's name. Run E removes dead drivers back to
live logic.

The tree report found the root clock gate in the middle of the die, where
the tree builder and legalizing had moved it. Run F holds it firm at the
southwest corner once legal, as planned. The core tree's insertion fell from
2.03 to 2.55 ns to 1.63 to 2.13 ns, and its skew from 0.525 to 0.499 ns,
because the trunk no longer runs from the pin to the middle first.

=====  ========  =========  ===========  ======  =====  =================================
Run    setup     func hold  shift hold   ports   slew   checks run, failing besides these
=====  ========  =========  ===========  ======  =====  =================================
A      -0.520    -0.018     -0.115       234     4      slack, electrical, clocks
B      +0.516    met        -0.099       216     8      slack, electrical
C      +0.381    met        -0.044       3       8      slack, electrical
D      +0.139    met        met          0       0      18 checks; structure fails
=====  ========  =========  ===========  ======  =====  =================================

Setup is the sign-off's worst slack at the slow corner and hold the worst at
any corner (ns); run D's worst hold is +0.044 ns. "ports" counts ports with
no buffer and "slew" the pins over their limit. Runs E and F were judged by
the whole sign-off (see ``runs/whole-signoff.rst``).

The whole sign-off of run F then asked for two more fixes (see
``runs/whole-signoff.rst``), which run G carries: a shift-mode hold repair
after the tree, and a routed setup margin of 0.35 ns for the sign-off's
slow-corner wire capacitance. A slack, electrical, structure and clocks run
on it passed every item.

Run H is run G's flow on the RTL with the scheduler fix. Its whole sign-off
failed ``electrical`` on four SRAM outputs (``u_leak0.u_mem/A_DOUT[42]``
145.3 fF against 64): timing repair had placed the first buffer of that read
path 921 um from the macro, next to its load. The tree report also read the
core skew as 0.613 ns against 0.6. Run I buffers every SRAM output whose
farthest load lies beyond 120 um at its pin (31 outputs), bounds the tree
builder's skew at 0.3 ns in place of 0.4, and routes the nets of markers
that the router gives up on again from their guides, which cleared one
Metal2 spacing marker at (2507.4, 1471.8) um. The tree report reads its
core tree at 2.125 to 2.657 ns with 0.532 ns of skew.

Not done: the router's wiring check lists one ring of Metal1 on net
``_011127_`` near the west edge in runs D and F, which the sign-off's
routing check passes; it was left as it is, and runs G to I have none.
