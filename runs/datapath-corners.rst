Datapath arithmetic corners
===========================

The datapath model computes every product and sum exactly, then rounds and
saturates. The RTL keeps fixed widths, and two of them were one bit short at
the extreme input -32768 - 32768j. Squared, that value has an imaginary part
of exactly 2^31, and times its own conjugate a real part of exactly 2^31.
No other pair of 16-bit factors reaches 2^31.

* LMS step. With e = zh = -32768 - 32768j the LMS product e conj(zh) is
  2^31 + 0j. The canceller took bits 31 to 13 of the accumulator, so bit 31
  became the sign and the step came out as -2^31. The tap moved by -512
  instead of +512 (shift 8).
* FIR sum. With all eight taps and history samples at -32768 - 32768j the
  FIR sum is 0 + 2^34 j. The lanes' 35-bit accumulator wrapped it to -2^34,
  so the residual's imaginary part came out as -32768 instead of +32767 and
  e changed sign.

Both corners can be set up directly through the register port, which the
cases below do. In operation e and z saturate at -32768 on large signals, so
the LMS corner needs both parts of e and of a history sample saturated
negative in the same vector, and the FIR corner needs taps adapted to full
scale as well.

Test
----

``model/gen_datapath_corners.py`` writes one case folder for each corner in
``tests/cases/datapath_corners`` from ``model/datapath.py``. Each case loads
the weights, taps and history of subband 0 through the register port, sends
its vectors and closes the frame. The datapath unit testbench then compares
the transmit vectors, the frame gain and every word of subband 0 in the
leakage, weight, tap and history memories with the model.

=========  ==============================================  ===================
Case       Loaded through the register port                Vectors
=========  ==============================================  ===================
lms_step   receive weights 1.0 from every antenna into     two of subband 0,
           both streams, history at -32768 - 32768j,       x = -8192 - 8192j
           taps zero                                       on every antenna
fir_sum    all 16 tap words and the history at             one of subband 0,
           -32768 - 32768j, weights as after reset         x = 0
=========  ==============================================  ===================

``tests/unit_corners.sh`` first checks that the committed cases are what the
generator writes now, then runs both cases at two and three lanes with
``+short_case``, which leaves out the checks that need the long random run
(drops, the two leakage reads, pop spacing). It reads the RTL from
``$RTL_DIR`` (default ``rtl``) and fails on any mismatch or missing result.
It is part of ``make unit``.

Release 1.1
-----------

On the RTL of release 1.1, run as ``RTL_DIR=<copy of rtl> sh
tests/unit_corners.sh``, both cases failed at both lane counts (74 failures
in all; the lines of the two lane counts are the same, and the tap words
other than word 0 repeat word 0)::

    FAIL rf_gain 0: got 83, expected 87
    FAIL tx vector 1: got 0 0 fff8fff8fff8fff88000800080088008, expected 0 0 fff8fff8fff8fff89ff89ff8a008a008
    FAIL memory sel 6 word 0: got 000000000000fc00, expected 0000000000000380
    FAIL memory sel 10 word 1: got 8000800080008000, expected a000a000a000a000
    lms_step, LANES=2: 98 passed, 19 failed
    FAIL tx vector 0: got 1 0 fff8fff8fff8fff87ff7fff87fff0008, expected 1 0 fff8fff8fff8fff88000fff880090008
    FAIL memory sel 6 word 0: got 0000000080008000, expected 0000000081008100
    FAIL memory sel 10 word 0: got 7fff00007fff0000, expected 8001000080010000
    fir_sum, LANES=2: 110 passed, 18 failed

In ``lms_step`` the first vector leaves every tap at -512 instead of +512.
The second vector then sees a residual of the wrong sign, e saturates at
-32768 again and its transmit vector repeats the first, so after two vectors
the taps read -1024 (``fc00``) instead of 896 (``0380``). In ``fir_sum`` the
imaginary part of antenna 0 is +32767 instead of -32759 (probe included),
and the LMS drives the taps to -32768 instead of -32512.

Fix
---

Both fixes widen by the single bit that 2^31 and 2^34 need, and leave the
pipeline, the schedule and every port as they were.

* The canceller takes the LMS product from bits 32 to 13 of the accumulator
  (20 bits). That value already had the width of the shifter and of the
  step register, which used to sign-extend the 19-bit field by one bit, so
  no register changes width.
* The lanes' accumulators keep 36 bits. The lane output was already 36 bits
  wide (the 35-bit sum sign-extended), so it now carries the sum as it is,
  and the canceller's rounding of r already took all 36 bits.

================  =====================================  =====  =====
Module            Register                               Old    New
================  =====================================  =====  =====
fbc_lanes         ``sum0_re``, ``sum0_im``, every lane   35     36
fbc_lanes         ``sum1_re``, ``sum1_im``, lane 2 at    35     36
                  three lanes
================  =====================================  =====  =====

That is 4 more flops at two lanes and 8 at three. We applied each fix on
its own as well. With only the lanes widened ``lms_step`` still failed
(38 failures), and with only the canceller changed ``fir_sum`` still
failed (36), so each fix is needed for its own corner.

Results
-------

===================================================  ===============  ==============
Run                                                  Release 1.1      Fixed RTL
===================================================  ===============  ==============
``tests/unit_corners.sh``                            416 passed,      490 passed,
                                                     74 failed        0 failed
``tests/unit_datapath.sh``                           9,912 passed,    9,912 passed,
                                                     0 failed         0 failed
``tests/unit_jacobi.sh``                             not run          136,489 passed,
                                                                      0 failed
``make unit``                                        not run          520,192 passed,
                                                                      0 failed
sign-off ``lock``, ``design``, ``bench``             not run          3 of 3 passed
                                                                      (18 of 18 bench
                                                                      items)
sign-off ``mutants``                                 not run          passed, 86.7%
                                                                      (26 of 30), 90%
                                                                      in control
                                                                      (18 of 20)
===================================================  ===============  ==============

The bench's figures are unchanged (``bench_vector_cycles`` 24,
``bench_refresh_cycles`` 10,518). The mutant figures are those of release
1.1, with the same six survivors, none of them in the lanes or the LMS step.
The history pointer's survivor in the canceller is now reported at line 487
instead of 486, because the LMS comment above it grew by one line.

Not checked: synthesis, layout and the sign-off's equivalence checks were
not rerun on the fixed RTL, so the cell count and timing of the four or
eight extra accumulator bits are not measured.
