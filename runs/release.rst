Release 1.0
===========

The release run judged the layout that the whole sign-off had passed at
commit ``9d63aaf``, in the same clean clone and build, with the release
bars (``signoff run signoff/jijiga_fbc.toml --release -j 8``)::

    PASS  drc          3 of 3 items passed, 1091 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jijiga_fbc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed, and the record check compared the run's figures with
``runs/signoff.csv`` written by the whole run. The release bars leave the
kit's extra DRC rules out at this size; the whole run before it ran them
(862 rules, no marker). Lock was not applicable because the clone has no
locked copy beside it. The project's own open item (``size_ceiling``,
89,166 cells against 63,000) is not a sign-off check and stays open.

Release 1.1
===========

The release run judged the layout that the whole sign-off of release 1.1
had passed at commit ``a9952a7``, in the same clean checkout beside the
locked limits and its build, after the checkout was brought to commit
``80861f8`` (which adds the recorded ``runs/signoff.csv`` and changes no
design, flow or sign-off input; the routed files were those of the whole
run), with the release bars (``signoff run signoff/jijiga_fbc.toml
--release -j 8``, 21 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 918 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1240 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jijiga_fbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed. The lock check compared the locked limits, testbench
and cases with the checkout, and the record check compared the run's
figures with ``runs/signoff.csv`` written by the whole run. The release bars
leave the kit's extra DRC rules out at this size; the whole run before it
ran them (862 rules, no marker). The project's own open item
(``size_ceiling``, 70,870 cells against 63,000) is not a sign-off check and
stays open.

Release 1.2
===========

Release 1.2 is release 1.1's routed block with the ECO of ``eco/``
(``runs/eco-release-1.2.rst``). Its whole sign-off ran in a clean checkout of
commit ``9ae9973`` beside the locked limits (``make signoff
SIGNOFF_ARGS=--record``, 54 minutes): SIGNOFF PASS with 30 checks, ``frozen``
and ``lock`` judged, and all six own checks passed. The release run judged
the same build after the checkout was brought to commit ``6010342``, which
adds the recorded ``runs/signoff.csv`` and the hand-off rule and changes no
design, flow or sign-off input (``signoff run signoff/jijiga_fbc.toml
--release -j 8``, 20 minutes)::

    PASS  frozen       7 of 7 items passed, 356 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jijiga_fbc: 31 passed; not applicable: rebuilt, levels, faults

The release bars leave the kit's extra DRC rules out at this size; the whole
run before it ran them (862 rules, no marker). The project's own open item
(``size_ceiling``, 71,150 cells against 63,000) is not a sign-off check and
stays open.

Release 1.3
===========

Release 1.3 is release 1.2's routed block with the ECO of ``eco/1.3``
(``runs/eco-release-1.3.rst``). Its whole sign-off ran in a checkout of
commit ``283f338`` beside the locked limits (``make signoff
SIGNOFF_ARGS=--record``, 62 minutes): SIGNOFF PASS with 30 checks, ``frozen``
and ``lock`` judged, and all six own checks passed. The release run judged
the same build after the checkout was brought to commit ``c5053fa``, which
adds the recorded ``runs/signoff.csv``, the layout picture and run records
and changes no design, flow or sign-off input (``signoff run
signoff/jijiga_fbc.toml --release -j 8``, 26 minutes beside a CI run)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 535 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jijiga_fbc: 31 passed; not applicable: rebuilt, levels, faults

The release bars leave the kit's extra DRC rules out at this size; the whole
run before it ran them (862 rules, no marker). The project's own open items
(``size_ceiling``, 71,521 cells against 63,000, and ``stop_reset_crossing``,
the reset crossing that the sign-off's crossing entries cannot hold) are not
sign-off checks and stay open.
