#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# condition_sweep.py    Index loss of the model against channel condition
# ---------------------------------------------------------------------------
"""Precodes one random symbol over channels of rising condition number with
the bit-accurate models and counts the indices that the model receiver loses
on a noise-free link.
"""

import argparse
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import receiver  # noqa: E402


def channel_set(random, condition):
    # Singular values 1, 0.5, 0.25 and 1/condition, one random channel a subband
    singular = (1.0, 0.5, 0.25, 1.0 / condition)
    subbands = []
    for _ in range(64):
        left, _ = numpy.linalg.qr(gen_cases.gaussian(random, (4, 4)))
        right, _ = numpy.linalg.qr(gen_cases.gaussian(random, (4, 4)))
        subbands.append(gen_cases.scaled(left @ numpy.diag(singular) @ right.conj().T, 26000))
    return subbands


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=2027)
    parser.add_argument("--conditions", type=float, nargs="+", default=[6, 10, 12, 14, 17, 20, 30])
    args = parser.parse_args()
    random = numpy.random.default_rng(args.seed)
    words = gen_cases.random_symbol(random)

    print("condition  lost subcarriers  lost of 256  margin")
    for condition in args.conditions:
        beats = gen_cases.link_beats(channel_set(random, condition))
        rotation, feedback, _ = gen_cases.coefficients(beats)
        out, _ = gen_cases.precode_symbol(words, rotation, feedback)
        errors, margin = receiver.check_symbol(receiver.channel(beats), words, out)
        print(f"{condition:9.1f}  {len(errors):16d}  {len(errors) / 256:11.3f}  {margin:6.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
