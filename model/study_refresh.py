"""Refresh accuracy study: warm-started weights against exact eigenvectors, and a forced crossing."""

import sys
import time

import numpy as np

import jacobi

REFRESHES = 600
SUBBANDS = 8
UPDATES_PER_REFRESH = 5
TRACK_SHIFT = 6
DONOR_RMS = 300.0
COUPLING_RMS = 1500.0
SPREAD = [1.0, 0.6, 0.12, 0.05]


def random_unitary(rng):
    z = rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))
    q, r = np.linalg.qr(z)
    return q * (np.diag(r) / np.abs(np.diag(r)))


def coupling(rng, spread):
    return random_unitary(rng) @ np.diag(spread) @ random_unitary(rng).conj().T


def least_pair_metrics(matrix, weights):
    """Coupled power of the weight subspace over the least possible, and its angle to the exact pair."""
    values, vectors = np.linalg.eigh(matrix)
    exact = vectors[:, :2]
    q, _ = np.linalg.qr(weights)
    power = np.real(np.trace(q.conj().T @ matrix @ q))
    overlap = np.linalg.svd(exact.conj().T @ q, compute_uv=False)
    angle = np.degrees(np.arccos(np.clip(overlap.min(), 0.0, 1.0)))
    return power / (values[0] + values[1]), angle


def weights_of(v, pair):
    return jacobi.to_complex(v)[:, list(pair)]


def tracker_run(rng, start, end, refreshes):
    """Leakage estimates seen by the engine: the tracker average with a donor on every receive antenna."""
    estimate = np.zeros((4, 4), dtype=complex)
    shift = 2.0 ** -TRACK_SHIFT
    estimates = []
    truths = []
    for n in range(refreshes):
        blend = 0.5 - 0.5 * np.cos(np.pi * n / refreshes)
        truth = COUPLING_RMS * ((1 - blend) * start + blend * end)
        for _ in range(UPDATES_PER_REFRESH):
            probe = rng.choice([-1.0, 1.0], 4) + 1j * rng.choice([-1.0, 1.0], 4)
            donor = DONOR_RMS * (rng.standard_normal(4) + 1j * rng.standard_normal(4)) / np.sqrt(2)
            received = truth @ probe / 2 + donor
            estimate += (np.outer(received, probe.conj()) - estimate) * shift
        estimates.append(estimate.copy())
        truths.append(truth)
    return estimates, truths


def run_slow(rng):
    engine_ratio = []
    truth_ratio = []
    engine_angle = []
    drift = []
    clears = 0
    pair_changes = 0
    for subband in range(SUBBANDS):
        start = coupling(rng, SPREAD)
        end = coupling(rng, SPREAD)
        estimates, truths = tracker_run(rng, start, end, REFRESHES)
        v_rx = jacobi.identity()
        v_tx = jacobi.identity()
        pairs = ((0, 1), (0, 1))
        for n, (estimate, truth) in enumerate(zip(estimates, truths)):
            g = jacobi.from_complex(estimate, scale=1)
            out = jacobi.refresh(g, v_rx, v_tx, pairs, n)
            if n >= 100:
                clears += out["clear"]
                pair_changes += (out["pair_rx"], out["pair_tx"]) != pairs
            v_rx = out["v_rx"]
            v_tx = out["v_tx"]
            pairs = (out["pair_rx"], out["pair_tx"])
            if n < 100:
                continue
            seen = jacobi.to_complex(g, scale=1)
            for matrix_seen, matrix_true, w in (
                (seen @ seen.conj().T, truth @ truth.conj().T, weights_of(v_rx, pairs[0])),
                (seen.conj().T @ seen, truth.conj().T @ truth, weights_of(v_tx, pairs[1])),
            ):
                ratio, angle = least_pair_metrics(matrix_seen, w)
                engine_ratio.append(ratio)
                engine_angle.append(angle)
                truth_ratio.append(least_pair_metrics(matrix_true, w)[0])
            for v in (v_rx, v_tx):
                basis = jacobi.to_complex(v)
                drift.append(np.abs(basis.conj().T @ basis - np.eye(4)).max())
    return engine_ratio, engine_angle, truth_ratio, drift, clears, pair_changes


def run_drift_without_correction(rng):
    """Same slow coupling with the orthonormality correction switched off, for comparison."""
    saved = jacobi.correct_pair
    jacobi.correct_pair = lambda v, p, q: v
    start = coupling(rng, SPREAD)
    end = coupling(rng, SPREAD)
    estimates, _ = tracker_run(rng, start, end, REFRESHES)
    v_rx = jacobi.identity()
    v_tx = jacobi.identity()
    pairs = ((0, 1), (0, 1))
    for n, estimate in enumerate(estimates):
        out = jacobi.refresh(jacobi.from_complex(estimate, scale=1), v_rx, v_tx, pairs, n)
        v_rx = out["v_rx"]
        v_tx = out["v_tx"]
        pairs = (out["pair_rx"], out["pair_tx"])
    jacobi.correct_pair = saved
    basis = jacobi.to_complex(v_rx)
    return np.abs(basis.conj().T @ basis - np.eye(4)).max()


def run_crossing(rng):
    """Second and third singular values of the coupling cross: the least pair changes membership."""
    left = random_unitary(rng)
    right = random_unitary(rng)
    steps = 200
    v_rx = jacobi.identity()
    v_tx = jacobi.identity()
    pairs = ((0, 1), (0, 1))
    events = []
    settled = []
    for n in range(steps + 60):
        blend = min(1.0, max(0.0, (n - 60) / steps))
        spread = [1.0, 0.6 - 0.55 * blend, 0.05 + 0.45 * blend, 0.02]
        truth = COUPLING_RMS * left @ np.diag(spread) @ right.conj().T
        g = jacobi.from_complex(truth, scale=1)
        out = jacobi.refresh(g, v_rx, v_tx, pairs, n)
        new_pairs = (out["pair_rx"], out["pair_tx"])
        if n >= 60 and (out["clear"] or new_pairs != pairs):
            events.append((n, pairs, new_pairs, out["clear"]))
        v_rx = out["v_rx"]
        v_tx = out["v_tx"]
        pairs = new_pairs
        if n >= steps + 50:
            seen = jacobi.to_complex(g, scale=1)
            settled.append(least_pair_metrics(seen @ seen.conj().T, weights_of(v_rx, pairs[0]))[0])
            settled.append(least_pair_metrics(seen.conj().T @ seen, weights_of(v_tx, pairs[1]))[0])
    return events, settled


def main():
    began = time.time()
    rng = np.random.default_rng(20)
    engine_ratio, engine_angle, truth_ratio, drift, clears, pair_changes = run_slow(rng)
    undamped = run_drift_without_correction(rng)
    events, settled = run_crossing(rng)

    print("slow coupling, %d subbands x %d refreshes, donor %.0f rms, coupling %.0f rms" % (SUBBANDS, REFRESHES, DONOR_RMS, COUPLING_RMS))
    print("FIGURE coupled_power_vs_engine_input median %.4f p99 %.4f max %.4f" % (
        np.median(engine_ratio), np.percentile(engine_ratio, 99), np.max(engine_ratio)))
    print("FIGURE subspace_angle_deg median %.4f p99 %.4f max %.4f" % (
        np.median(engine_angle), np.percentile(engine_angle, 99), np.max(engine_angle)))
    print("FIGURE coupled_power_vs_true_coupling median %.3f p99 %.3f max %.3f" % (
        np.median(truth_ratio), np.percentile(truth_ratio, 99), np.max(truth_ratio)))
    print("FIGURE orthonormality_max_error %.2e (without correction %.2e after %d refreshes)" % (
        np.max(drift), undamped, REFRESHES))
    print("FIGURE slow_case_pair_changes %d clears %d" % (pair_changes, clears))
    for n, before, after, clear in events:
        print("crossing: refresh %d pairs %s -> %s clear %d" % (n, before, after, clear))
    print("FIGURE crossing_settled_coupled_power max %.4f" % max(settled))
    failed = 0
    if not events or not all(event[3] for event in events):
        print("FAIL crossing without tap clear")
        failed += 1
    if any(before == after for _, before, after, _ in events):
        print("FAIL tap clear without membership change")
        failed += 1
    if clears != pair_changes:
        print("FAIL clears and pair changes disagree in the slow case")
        failed += 1
    print("run time %.1f s" % (time.time() - began))
    return failed


if __name__ == "__main__":
    sys.exit(1 if main() else 0)
