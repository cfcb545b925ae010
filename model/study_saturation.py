"""Saturation of the working A: refreshes of a uniform full-scale leakage (rank one) from reset."""

import sys

import numpy as np

import jacobi

REFRESHES = 5
FULL_SCALE = 32767


def main():
    g_matrix = np.full((4, 4), FULL_SCALE + 0j)
    g = [[(FULL_SCALE, 0) for _ in range(4)] for _ in range(4)]
    coupling = g_matrix @ g_matrix.conj().T
    largest = np.linalg.eigvalsh(coupling)[-1]
    v_rx = jacobi.identity()
    v_tx = jacobi.identity()
    pairs = ((0, 1), (0, 1))
    limit = (1 << 23) - 1
    for number in range(REFRESHES):
        result = jacobi.refresh(g, v_rx, v_tx, pairs, number)
        v_rx, v_tx = result["v_rx"], result["v_tx"]
        pairs = (result["pair_rx"], result["pair_tx"])
        weights, _ = np.linalg.qr(jacobi.to_complex(v_rx)[:, list(result["pair_rx"])])
        power = np.real(np.trace(weights.conj().T @ coupling @ weights))
        saturated = any(abs(value) >= limit for value in result["diag_rx"])
        print("refresh %d: receive pair %s, coupled power / largest eigenvalue %.2e, diagonal %s%s" % (
            number + 1, result["pair_rx"], power / largest, result["diag_rx"],
            ", saturated" if saturated else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
