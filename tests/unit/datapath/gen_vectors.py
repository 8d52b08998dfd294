#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_vectors.py    Datapath unit bench vectors from the model
# ---------------------------------------------------------------------------
"""Writes sets.hex, symbols.hex and expected.hex into the folder given.

sets.hex       per set: 256 words of u_rot0, 256 of u_rot1, 256 of u_fb
symbols.hex    per symbol: 256 framer words
expected.hex   per symbol and set: 256 lines of {sat, beat[127:0]}
"""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import datapath  # noqa: E402

SETS = 3
SYMBOLS = 6


def random_complex(rng, width, corner):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if corner:
        pick = (low, high, low + 1, -1, 0, 1)
        return (rng.choice(pick), rng.choice(pick))
    return (rng.randint(low, high), rng.randint(low, high))


def make_set(rng, corner):
    subbands = []
    for _ in range(64):
        q = [[random_complex(rng, 12, corner) for _ in range(4)] for _ in range(4)]
        b = {key: random_complex(rng, 16, corner) for key in datapath.FEEDBACK_ORDER}
        subbands.append((q, b))
    return subbands


def make_symbol(rng, corner):
    words = []
    for _ in range(256):
        word = 0
        for k in range(4):
            if corner:
                index = rng.choice((0x000, 0xFFF, 0x03F, 0xFC0, 0x820, 0x7DF))
            else:
                index = rng.randrange(4096)
            word |= index << (12 * k)
        words.append(word)
    return words


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(20261223)

    sets = [make_set(rng, corner=(c == 1)) for c in range(SETS)]
    symbols = [make_symbol(rng, corner=(j == 3)) for j in range(SYMBOLS)]

    with open(os.path.join(folder, "sets.hex"), "w") as out:
        for subbands in sets:
            rot0 = []
            rot1 = []
            fb = []
            for q, b in subbands:
                words0, words1 = datapath.rotation_words(q)
                rot0 += words0
                rot1 += words1
                fb += datapath.feedback_words(b)
            for word in rot0 + rot1 + fb:
                out.write("%012x\n" % word)

    with open(os.path.join(folder, "symbols.hex"), "w") as out:
        for words in symbols:
            for word in words:
                out.write("%012x\n" % word)

    saturated = 0
    with open(os.path.join(folder, "expected.hex"), "w") as out:
        for words in symbols:
            for subbands in sets:
                for n, word in enumerate(words):
                    q, b = subbands[n // 4]
                    beat, flagged = datapath.precode(word, q, b)
                    saturated += flagged
                    out.write("%033x\n" % ((int(flagged) << 128) | beat))
    print("vectors: %d sets, %d symbols, %d saturated beats of %d"
          % (SETS, SYMBOLS, saturated, SETS * SYMBOLS * 256))


if __name__ == "__main__":
    main()
