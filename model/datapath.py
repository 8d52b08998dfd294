# ---------------------------------------------------------------------------
# datapath.py    Bit-accurate model of the precoding datapath
# ---------------------------------------------------------------------------
"""Integer model of thp_mapper, thp_cancel, thp_rotate and thp_out.

A complex value is a tuple (I, Q) of raw two's complement integers in the
format that the RTL register holds:

    point s, symbol v     16-bit s6.9
    rotation q            12-bit s0.11
    feedback b            16-bit s3.12
    output x              16-bit s8.7
"""

# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------
V_FRACTION = 9
Q_FRACTION = 11
B_FRACTION = 12
X_FRACTION = 7

CANCEL_SHIFT = B_FRACTION                          # 21 -> 9 fraction bits
ROTATE_SHIFT = Q_FRACTION + V_FRACTION - X_FRACTION  # 20 -> 7 fraction bits

FEEDBACK_ORDER = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))


def wrap(value, width):
    mask = (1 << width) - 1
    value &= mask
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# ---------------------------------------------------------------------------
# Mapper
# ---------------------------------------------------------------------------
def map_index(index12):
    """One 12-bit 4096-QAM index to a point, I from bits 11:6, Q from 5:0."""
    level_i = 2 * ((index12 >> 6) & 0x3F) - 63
    level_q = 2 * (index12 & 0x3F) - 63
    return (level_i << V_FRACTION, level_q << V_FRACTION)


def map_word(word48):
    """The framer word of one subcarrier to the four points s0..s3."""
    return [map_index((word48 >> (12 * k)) & 0xFFF) for k in range(4)]


# ---------------------------------------------------------------------------
# Cancellation
# ---------------------------------------------------------------------------
def cancel(points, b):
    """Feedback cancellation with modulo 128.

    b maps (k, j) to the raw coefficient b(k, j). Each stream is
    v(k) = wrap16(floor((s(k) * 2^12 + 2^11 - sum_j b(k, j) v(j)) / 2^12)),
    which is round half up of the exact sum followed by the modulo.
    """
    v = [tuple(points[0])]
    for k in range(1, 4):
        total_i = (points[k][0] << CANCEL_SHIFT) + (1 << (CANCEL_SHIFT - 1))
        total_q = (points[k][1] << CANCEL_SHIFT) + (1 << (CANCEL_SHIFT - 1))
        for j in range(k):
            product = complex_product(b[(k, j)], v[j])
            total_i -= product[0]
            total_q -= product[1]
        v.append((wrap(total_i >> CANCEL_SHIFT, 16), wrap(total_q >> CANCEL_SHIFT, 16)))
    return v


# ---------------------------------------------------------------------------
# Rotation
# ---------------------------------------------------------------------------
def rotate(v, q):
    """x = Q^H v with q[i][k] = Q^H(i, k), rounded half up and saturated.

    Returns the four outputs and whether any component saturated.
    """
    x = []
    flagged = False
    for i in range(4):
        total_i = 1 << (ROTATE_SHIFT - 1)
        total_q = 1 << (ROTATE_SHIFT - 1)
        for k in range(4):
            product = complex_product(q[i][k], v[k])
            total_i += product[0]
            total_q += product[1]
        value_i, sat_i = saturate(total_i >> ROTATE_SHIFT, 16)
        value_q, sat_q = saturate(total_q >> ROTATE_SHIFT, 16)
        flagged = flagged or sat_i or sat_q
        x.append((value_i, value_q))
    return x, flagged


# ---------------------------------------------------------------------------
# Output packing
# ---------------------------------------------------------------------------
def pack_beat(x):
    """Four outputs to the 128-bit IFFT beat, I in [32k+15:32k], Q above."""
    beat = 0
    for k in range(4):
        beat |= (x[k][0] & 0xFFFF) << (32 * k)
        beat |= (x[k][1] & 0xFFFF) << (32 * k + 16)
    return beat


def precode(word48, q, b):
    """One subcarrier from framer word to IFFT beat; returns (beat, sat)."""
    v = cancel(map_word(word48), b)
    x, flagged = rotate(v, q)
    return pack_beat(x), flagged


# ---------------------------------------------------------------------------
# Memory packing
# ---------------------------------------------------------------------------
def pack_pair(low, high, width):
    """Two complex values into one 48-bit word, each as {Q, I} of width bits."""
    mask = (1 << width) - 1
    word = (low[0] & mask) | ((low[1] & mask) << width)
    word |= ((high[0] & mask) | ((high[1] & mask) << width)) << (2 * width)
    return word


def rotation_words(q):
    """Words 4s+k (k = 0..3) of u_rot0 and u_rot1 for one subband."""
    rot0 = [pack_pair(q[0][k], q[1][k], 12) for k in range(4)]
    rot1 = [pack_pair(q[2][k], q[3][k], 12) for k in range(4)]
    return rot0, rot1


def feedback_words(b):
    """Words 4s..4s+3 of the feedback macro for one subband."""
    string = 0
    for c, key in enumerate(FEEDBACK_ORDER):
        value = b[key]
        string |= ((value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)) << (32 * c)
    return [(string >> (48 * w)) & ((1 << 48) - 1) for w in range(4)]


def unpack_feedback(words):
    string = 0
    for w, word in enumerate(words):
        string |= word << (48 * w)
    b = {}
    for c, key in enumerate(FEEDBACK_ORDER):
        field = string >> (32 * c)
        b[key] = (wrap(field & 0xFFFF, 16), wrap((field >> 16) & 0xFFFF, 16))
    return b


def unpack_rotation(rot0, rot1):
    q = [[None] * 4 for _ in range(4)]
    for k in range(4):
        for row, word in ((0, rot0[k]), (2, rot1[k])):
            for half in range(2):
                field = word >> (24 * half)
                q[row + half][k] = (wrap(field & 0xFFF, 12), wrap((field >> 12) & 0xFFF, 12))
    return q
