Refresh model study
===================

The study runs the bit-exact refresh model (``model/jacobi.py``) on tracker
estimates of a slowly changing leakage matrix with a donor on every receive
antenna, and on a coupling whose second and third singular values cross. It was
run from the repository root as::

    python3 model/study_refresh.py

and took 16.5 s. Its output:

.. code-block:: text

   slow coupling, 8 subbands x 600 refreshes, donor 300 rms, coupling 1500 rms
   FIGURE coupled_power_vs_engine_input median 1.0001 p99 1.0030 max 1.0435
   FIGURE subspace_angle_deg median 0.1095 p99 0.9722 max 2.7420
   FIGURE coupled_power_vs_true_coupling median 1.302 p99 3.615 max 6.443
   FIGURE orthonormality_max_error 8.52e-04 (without correction 7.17e-03 after 600 refreshes)
   FIGURE slow_case_pair_changes 0 clears 0
   crossing: refresh 171 pairs ((2, 3), (2, 3)) -> ((0, 2), (1, 3)) clear 1
   FIGURE crossing_settled_coupled_power max 1.0000

Each subband starts from the identity, and figures are taken from refresh 100
on. The coupling blends between two random matrices with singular values 1,
0.6, 0.12 and 0.05 over 600 refreshes. Between refreshes the tracker recursion
(shift 6) runs five updates with a QPSK probe and a complex Gaussian donor. The
coupled power is the trace of W^H R W for the chosen pair, over the sum of the
two smallest eigenvalues of R, for both sides. Measured against the matrix the
engine was given, the warm-started weights stay within 0.3% of the least
coupled power in 99% of refreshes, and the worst case is 4.4%. Measured against
the true coupling, the median is 1.30 times the least power. That gap is the
tracker's estimation noise from the donor, which the engine cannot remove.

With the orthonormality correction the largest entry of V^H V - I stays below
8.5e-4 (14 LSB of Q1.14) on both sides through 600 refreshes. With the
correction switched off, one subband reached 7.2e-3 in the same run and was
still growing.

In the crossing case the least-coupled pair changed membership once, at the
refresh where the singular values cross, and that refresh set the tap-clear
flag. No other refresh of the study changed a pair or cleared taps. Fifty
refreshes after the crossing, the weights sit at the least coupled power (ratio
1.0000).

Not checked: the tracker here is a floating-point stand-in, so its rounding is
not modelled. Only one donor level and one rate of change were run. Runs longer
than 600 refreshes per subband were not made, so the orthonormality figure is a
bound seen over 600 refreshes, not a proof for longer runs.
