#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# factor_accuracy.py    Engine error against the exact factorization
# ---------------------------------------------------------------------------
"""Factorizes random channels of rising condition number with the bit-accurate
model and gives the largest error of q and b, in LSB of their words, against
the exact LQ factorization of the stored 12-bit estimate. The error of b(k,j)
grows as the pivots L(0,0) to L(k,k) shrink and as abs(b) grows, so it is also
given times L_min / (m (1 + abs(b))), where L_min is the smallest of those
pivots, m the largest I or Q value of the stored estimate and abs(b) the
magnitude of the exact b. --spread picks the singular values of the channels
besides the smallest, 1 / condition.
"""

import argparse
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import factor  # noqa: E402
import gen_cases  # noqa: E402
import receiver  # noqa: E402

Q_SCALE = 2.0 ** 11
B_SCALE = 2.0 ** 12


# Singular values of a channel as a function of its condition number c.
# sweep is the construction of condition_sweep.channel_set.
SPREADS = {
    "sweep": lambda c: (1.0, 0.5, 0.25, 1.0 / c),
    "flat": lambda c: (1.0, 1.0, 1.0, 1.0 / c),
    "pair": lambda c: (1.0, 1.0, 1.0 / c, 1.0 / c),
    "low": lambda c: (1.0, 1.0 / c, 1.0 / c, 1.0 / c),
    "geometric": lambda c: (1.0, c ** (-1.0 / 3.0), c ** (-2.0 / 3.0), 1.0 / c),
}


def channel(random, condition, spread="sweep"):
    singular = SPREADS[spread](condition)
    left, _ = numpy.linalg.qr(gen_cases.gaussian(random, (4, 4)))
    right, _ = numpy.linalg.qr(gen_cases.gaussian(random, (4, 4)))
    return gen_cases.scaled(left @ numpy.diag(singular) @ right.conj().T, 26000)


def stored_estimate(matrix):
    """The sixteen 12-bit (I, Q) entries that the estimate writer keeps."""
    entries = []
    for beat in gen_cases.link_beats([matrix]):
        re, _ = gen_cases.stored(receiver.signed(beat, 16))
        im, _ = gen_cases.stored(receiver.signed(beat >> 16, 16))
        entries.append((re, im))
    return entries


def exact_words(entries):
    """Q^H and b of the exact LQ factorization in LSB of their words, and L(k,k) / m."""
    matrix = numpy.array([complex(re, im) for re, im in entries]).reshape(4, 4)
    lower = receiver.lower_factor(matrix)
    unitary = numpy.linalg.solve(lower, matrix)
    q = unitary.conj().T * Q_SCALE
    b = {(k, j): lower[k, j] / lower[k, k].real * B_SCALE for k, j in factor.B_ORDER}
    peak = max(max(abs(re), abs(im)) for re, im in entries)
    pivots = numpy.diag(lower).real / peak
    return q, b, pivots


def saturated_feedback(result, k, j):
    # The model flags saturation per coefficient only through divide itself
    registers = result["r"]
    denominator = registers[2 * (4 * k + k)]
    _, saturated_re = factor.divide(registers[2 * (4 * j + k)], denominator, False)
    _, saturated_im = factor.divide(registers[2 * (4 * j + k) + 1], denominator, True)
    return saturated_re or saturated_im


def errors(entries):
    """Largest q error, b error and b error times L_min / (m (1 + abs(b))), and the saturated b count."""
    result = factor.factor_subband(entries)
    q_exact, b_exact, pivots = exact_words(entries)

    q_error = 0
    for i in range(4):
        for k in range(4):
            for part, exact in enumerate((q_exact[i, k].real, q_exact[i, k].imag)):
                reference = min(max(int(numpy.rint(exact)), -2048), 2047)
                q_error = max(q_error, abs(result["q"][i][k][part] - reference))

    b_error, b_scaled, saturated = 0, 0.0, 0
    for key in factor.B_ORDER:
        if saturated_feedback(result, *key):
            saturated += 1
            continue
        scale = min(pivots[: key[0] + 1]) / (1.0 + abs(b_exact[key]) / B_SCALE)
        for part, exact in enumerate((b_exact[key].real, b_exact[key].imag)):
            error = abs(result["b"][key][part] - int(numpy.rint(exact)))
            b_error = max(b_error, error)
            b_scaled = max(b_scaled, error * scale)
    return q_error, b_error, b_scaled, saturated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=2027)
    parser.add_argument("--channels", type=int, default=200)
    parser.add_argument("--conditions", type=float, nargs="+", default=[6, 10, 12, 14, 17, 20, 30])
    parser.add_argument("--spread", choices=sorted(SPREADS), default="sweep")
    args = parser.parse_args()
    random = numpy.random.default_rng(args.seed)

    print("Largest error in LSB against the rounded exact word, the larger of I and Q.")
    print("Saturated b are left out of the b column and counted of 6 per channel.")
    print()
    print(f"Spread {args.spread}, seed {args.seed}, {args.channels} channels at each condition.")
    print()
    print("condition  q error  b error  b error x L_min/(m(1+abs(b)))  b saturated")
    for condition in args.conditions:
        q_error, b_error, b_scaled, saturated = 0, 0, 0.0, 0
        for _ in range(args.channels):
            matrix = channel(random, condition, args.spread)
            one_q, one_b, one_scaled, one_saturated = errors(stored_estimate(matrix))
            q_error = max(q_error, one_q)
            b_error = max(b_error, one_b)
            b_scaled = max(b_scaled, one_scaled)
            saturated += one_saturated
        print(f"{condition:9.1f}  {q_error:7d}  {b_error:7d}  {b_scaled:30.2f}  {saturated:5d} of {6 * args.channels}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
