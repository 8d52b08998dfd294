#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_model.py    Factorization model against floating point QR
# ---------------------------------------------------------------------------
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
from model import factor  # noqa: E402

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
def quantize(h, peak):
    scale = peak / np.max(np.abs(np.concatenate([h.real.ravel(), h.imag.ravel()])))
    est16 = []
    for e in range(16):
        value = h[e // 4, e % 4] * scale
        est16.append((int(np.clip(np.round(value.real), -2048, 2047)),
                      int(np.clip(np.round(value.imag), -2048, 2047))))
    return est16


def random_channel(rng):
    return (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) / np.sqrt(2)


def conditioned_channel(rng, condition):
    u, _ = np.linalg.qr(random_channel(rng))
    v, _ = np.linalg.qr(random_channel(rng))
    singular = np.geomspace(1.0, 1.0 / condition, 4)
    return u @ np.diag(singular) @ v.conj().T


def to_matrix(est16):
    h = np.zeros((4, 4), complex)
    for e, (re, im) in enumerate(est16):
        h[e // 4, e % 4] = re + 1j * im
    return h


# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------
def reference(h):
    q_r, r = np.linalg.qr(h.conj().T)
    phase = np.diag(r) / np.abs(np.diag(r))
    q_r = q_r @ np.diag(phase)
    r = np.diag(phase.conj()) @ r
    b = {(k, j): np.conj(r[j, k]) / r[k, k].real for k, j in factor.B_ORDER}
    return q_r, r, b


def receiver_errors(h, q_fixed, b_fixed, rng, vectors):
    """Index errors of a THP link through h with the fixed-point coefficients."""
    _, r, _ = reference(h)
    lower = r.conj().T
    points = np.arange(-63, 64, 2)
    errors = 0
    for _ in range(vectors):
        s = rng.choice(points, 4) + 1j * rng.choice(points, 4)
        v = np.zeros(4, complex)
        for k in range(4):
            acc = s[k] - sum(b_fixed[k, j] * v[j] for j in range(k))
            v[k] = ((acc.real + 64) % 128 - 64) + 1j * ((acc.imag + 64) % 128 - 64)
        x = q_fixed @ v
        x = np.round(x.real * 128) / 128 + 1j * np.round(x.imag * 128) / 128
        z = (h @ x) / np.diag(lower).real
        z = ((z.real + 64) % 128 - 64) + 1j * ((z.imag + 64) % 128 - 64)
        decided = 2 * np.floor(z.real / 2) + 1 + 1j * (2 * np.floor(z.imag / 2) + 1)
        errors += int(np.sum(decided != s))
    return errors


def fixed_coefficients(result):
    q = np.array([[complex(*result["q"][i][k]) for k in range(4)] for i in range(4)]) / 2048
    b = np.zeros((4, 4), complex)
    for key, (re, im) in result["b"].items():
        b[key] = complex(re, im) / 4096
    return q, b


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=300)
    parser.add_argument("--vectors", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    kinds = [("random", lambda: random_channel(rng)),
             ("condition 10", lambda: conditioned_channel(rng, 10)),
             ("condition 30", lambda: conditioned_channel(rng, 30))]
    failed = False
    print(f"{'channels':14s} {'q max LSB':>10s} {'q rms LSB':>10s} {'b max LSB':>10s} "
          f"{'b rms LSB':>10s} {'unitary':>10s} {'b sat':>6s} {'index err':>10s}")
    for name, make in kinds:
        q_err = []
        b_err = []
        unitary = 0.0
        index_errors = 0
        saturated = 0
        for _ in range(args.channels):
            est16 = quantize(make(), rng.uniform(300, 2047))
            h = to_matrix(est16)
            result = factor.factor_subband(est16)
            q_ref, _, b_ref = reference(h)
            q_fixed, b_fixed = fixed_coefficients(result)
            q_err.append(np.abs(q_fixed - q_ref).ravel() * 2048)
            exact = unit_matrix(result)
            unitary = max(unitary, np.max(np.abs(exact.conj().T @ exact - np.eye(4))))
            for key, value in b_ref.items():
                if abs(value.real) < 7.9 and abs(value.imag) < 7.9:
                    b_err.append(abs(b_fixed[key] - value) * 4096)
            if result["fb_sat"]:
                saturated += 1
            else:
                index_errors += receiver_errors(h, q_fixed, b_fixed, rng, args.vectors)
        q_err = np.concatenate(q_err)
        b_err = np.array(b_err)
        print(f"{name:14s} {q_err.max():10.2f} {np.sqrt(np.mean(q_err**2)):10.2f} "
              f"{b_err.max():10.2f} {np.sqrt(np.mean(b_err**2)):10.2f} {unitary:10.2e} {saturated:6d} {index_errors:10d}")
        if q_err.max() > 3 or index_errors:
            failed = True

    # diagonal channel: q must be diag(-j, 1, 1, 1) up to saturation, b zero
    result = factor.factor_subband([(0, 2047) if e == 0 else ((2047, 0) if e % 5 == 0 else (0, 0))
                                    for e in range(16)])
    q_fixed, b_fixed = fixed_coefficients(result)
    diagonal_ok = (np.max(np.abs(q_fixed - np.diag([-1j, 1, 1, 1]))) < 2 / 2048
                   and np.max(np.abs(b_fixed)) == 0)
    print(f"diag(j,1,1,1)  q(0,0) = {result['q'][0][0]}  q_sat = {result['q_sat']}  "
          f"b zero = {np.max(np.abs(b_fixed)) == 0}")
    failed = failed or not diagonal_ok

    print("MODEL FAIL" if failed else "MODEL PASS")
    return 1 if failed else 0


def unit_matrix(result):
    unit = result["unit"]
    scale = 2.0 ** factor.FRACTION
    return np.array([[complex(unit[2 * (4 * i + k)], unit[2 * (4 * i + k) + 1]) / scale
                      for k in range(4)] for i in range(4)])


if __name__ == "__main__":
    sys.exit(main())
