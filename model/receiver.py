# ---------------------------------------------------------------------------
# receiver.py    Model receiver closing the precoding loop
# ---------------------------------------------------------------------------
"""Far-end receiver of the four streams, in floating point.

The receiver sees y = H x through the channel H that the estimate describes.
It factors H itself, scales stream k by 1/L(k,k), reduces I and Q into
[-64, 64) and slices each to the nearest odd level. It shares no code with
the bit-accurate models, so it checks them as well as the RTL.
"""

import numpy

SPAN = 128.0
LEVELS = 64


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def channel(beats):
    """64 complex 4x4 matrices from the 1024 report beats of one set."""
    matrices = numpy.zeros((64, 4, 4), dtype=complex)
    for number, beat in enumerate(beats):
        subband, entry = divmod(number, 16)
        row, column = divmod(entry, 4)
        matrices[subband, row, column] = complex(signed(beat, 16), signed(beat >> 16, 16))
    return matrices


def lower_factor(matrix):
    """L of H = L Q, with a real non-negative diagonal."""
    _, upper = numpy.linalg.qr(matrix.conj().T)
    phases = numpy.exp(-1j * numpy.angle(numpy.diag(upper)))
    upper = numpy.diag(phases) @ upper
    return upper.conj().T


def samples(beat):
    """x(0) to x(3) of one 128-bit output beat, in s8.7."""
    return numpy.array([complex(signed(beat >> (32 * k), 16), signed(beat >> (32 * k + 16), 16)) / 128.0
                        for k in range(4)])


def wrap(value):
    return (value + SPAN / 2) % SPAN - SPAN / 2


def slice_level(value):
    """Level u of one wrapped component and its distance to the nearest decision boundary."""
    level = int(numpy.clip(numpy.floor((value + 64.0) / 2.0), 0, LEVELS - 1))
    centre = 2 * level - 63
    return level, 1.0 - abs(value - centre)


def receive(matrix, beat, lower=None):
    """The four 12-bit indices recovered from one beat, and the smallest slicing margin."""
    lower = lower_factor(matrix) if lower is None else lower
    scaled = (matrix @ samples(beat)) / numpy.diag(lower).real
    indices, margin = [], 1.0
    for value in scaled:
        level_i, margin_i = slice_level(wrap(value.real))
        level_q, margin_q = slice_level(wrap(value.imag))
        indices.append((level_i << 6) | level_q)
        margin = min(margin, margin_i, margin_q)
    return indices, margin


def check_symbol(matrices, words, beats, skip=()):
    """Compare the indices recovered from 256 beats with the 256 framer words.

    Returns (errors, margin): errors lists (subcarrier, sent, recovered) for every
    subcarrier outside the subbands in skip, margin is the smallest slicing margin.
    """
    lowers = [lower_factor(matrix) for matrix in matrices]
    errors, margin = [], 1.0
    for subcarrier, (word, beat) in enumerate(zip(words, beats)):
        subband = subcarrier // 4
        if subband in skip:
            continue
        sent = [(word >> (12 * k)) & 0xFFF for k in range(4)]
        got, least = receive(matrices[subband], beat, lowers[subband])
        margin = min(margin, least)
        if got != sent:
            errors.append((subcarrier, sent, got))
    return errors, margin


def read_hex(path):
    """Values of a hex memory file, comments and blank lines left out."""
    values = []
    with open(path) as text:
        for line in text:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values
