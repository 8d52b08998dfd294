# ---------------------------------------------------------------------------
# factor.py    Bit-accurate model of the factorization engine
# ---------------------------------------------------------------------------
"""Integer model of thp_factor and thp_cordic.

Every value is a Python int holding the raw two's complement number that the
RTL holds, so the model matches the engine bit for bit.
"""

# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------
ITERATIONS = 16          # CORDIC micro-rotations
FRACTION = 17            # register fraction bits, s2.17
GUARD = 2                # extra CORDIC fraction bits
REG_WIDTH = 3 + FRACTION
CORDIC_WIDTH = 4 + FRACTION + GUARD

# 1/K as signed powers of two, (sign, shift)
GAIN_TERMS = ((1, 1), (1, 3), (-1, 6), (-1, 9), (-1, 12), (1, 14), (1, 16), (-1, 20))

Q_WIDTH = 12
B_WIDTH = 16
B_STEPS = 17             # quotient bits from 2^3 down to 2^-13


def wrap(value, width):
    mask = (1 << width) - 1
    value &= mask
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def field(word, low, width):
    return wrap(word >> low, width)


# ---------------------------------------------------------------------------
# CORDIC
# ---------------------------------------------------------------------------
def gain(value):
    total = 1 << (GUARD - 1)
    for sign, shift in GAIN_TERMS:
        total += sign * (value >> shift)
    return wrap(total >> GUARD, REG_WIDTH)


def cordic(x, y, vectoring, angle=0):
    """One CORDIC operation on s2.F inputs.

    angle packs the direction bits: bit i is 1 where micro-rotation i turned
    counter-clockwise, and bit ITERATIONS is the 180 degree pre-rotation.
    Returns (x, y, angle).
    """
    x = x << GUARD
    y = y << GUARD
    if vectoring:
        negate = x < 0
    else:
        negate = (angle >> ITERATIONS) & 1 == 1
    if negate:
        x = -x
        y = -y
    directions = 0
    for i in range(ITERATIONS):
        if vectoring:
            up = y < 0
        else:
            up = (angle >> i) & 1 == 1
        if up:
            x, y = x - (y >> i), y + (x >> i)
        else:
            x, y = x + (y >> i), y - (x >> i)
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        directions |= int(up) << i
    directions |= int(negate) << ITERATIONS
    return gain(x), gain(y), directions


def inverse(angle):
    """Direction word of the opposite rotation (pre-rotation is its own inverse)."""
    return angle ^ ((1 << ITERATIONS) - 1)


# ---------------------------------------------------------------------------
# Rotation events
# ---------------------------------------------------------------------------
# One event per angle, in issue order: (kind, row p, row i, column j).
# A phase event makes entry (i, j) real. A givens event rotates rows p and i
# so that entry (i, j) becomes zero. Levels group events on disjoint rows.
PHASE = 0
GIVENS = 1
LEVELS = (
    ((PHASE, 0, 0, 0), (PHASE, 1, 1, 0), (PHASE, 2, 2, 0), (PHASE, 3, 3, 0)),
    ((GIVENS, 0, 1, 0), (GIVENS, 2, 3, 0)),
    ((GIVENS, 0, 2, 0),),
    ((PHASE, 1, 1, 1), (PHASE, 2, 2, 1), (PHASE, 3, 3, 1)),
    ((GIVENS, 1, 2, 1),),
    ((GIVENS, 1, 3, 1),),
    ((PHASE, 2, 2, 2), (PHASE, 3, 3, 2)),
    ((GIVENS, 2, 3, 2),),
    ((PHASE, 3, 3, 3),),
)
EVENTS = tuple(event for level in LEVELS for event in level)


def forward_ops():
    """Operations of the QR pass as (vectoring, event, loc_x, loc_y).

    A location is 2 * entry + part, entry = 4 * row + column, part 0 = I, 1 = Q.
    """
    ops = []
    index = 0
    for level in LEVELS:
        first = index
        for kind, p, i, j in level:
            if kind == PHASE:
                ops.append((True, index, 2 * (4 * i + j), 2 * (4 * i + j) + 1))
            else:
                ops.append((True, index, 2 * (4 * p + j), 2 * (4 * i + j)))
            index += 1
        for number, (kind, p, i, j) in enumerate(level):
            for c in range(j + 1, 4):
                if kind == PHASE:
                    ops.append((False, first + number, 2 * (4 * i + c), 2 * (4 * i + c) + 1))
                else:
                    for part in range(2):
                        ops.append((False, first + number, 2 * (4 * p + c) + part, 2 * (4 * i + c) + part))
    return ops


def reverse_ops():
    """Operations that build Q_r = G^H from the identity, last event first."""
    ops = []
    index = len(EVENTS)
    for level in reversed(LEVELS):
        index -= len(level)
        for number, (kind, p, i, j) in enumerate(level):
            for k in range(4):
                if kind == PHASE:
                    ops.append((False, index + number, 2 * (4 * i + k), 2 * (4 * i + k) + 1))
                else:
                    for part in range(2):
                        ops.append((False, index + number, 2 * (4 * p + k) + part, 2 * (4 * i + k) + part))
    return ops


# ---------------------------------------------------------------------------
# Estimate loading
# ---------------------------------------------------------------------------
def exponent(est16):
    """Left shift that puts the largest estimate component at full scale."""
    mask = 0
    for re, im in est16:
        for value in (re, im):
            raw = to_unsigned(value, 12)
            mask |= (raw ^ (raw >> 1)) & 0x7FF
    # mask bit p set: some value has bits p+1 and p different
    for shift in range(11):
        if (mask >> (10 - shift)) & 1:
            return shift
    return 11


def load(est16):
    """Register file after loading: A = H^H, normalized, s2.F."""
    shift = exponent(est16)
    registers = [0] * 32
    for e, (re, im) in enumerate(est16):
        row, column = divmod(e, 4)
        entry = 4 * column + row
        re_norm = wrap(re << shift, 12)
        im_norm = wrap(im << shift, 12)
        registers[2 * entry] = re_norm << (FRACTION - 11)
        registers[2 * entry + 1] = -(im_norm << (FRACTION - 11))
    return registers, shift


# ---------------------------------------------------------------------------
# Division
# ---------------------------------------------------------------------------
def divide(numerator, denominator, negate):
    """b = (+/-) numerator / denominator in s3.12, returns (raw, saturated)."""
    negative = (numerator < 0) != negate and numerator != 0
    if denominator <= 0:
        return 0, True
    partial = abs(numerator)
    divisor = denominator << 3
    quotient = 0
    for _ in range(B_STEPS):
        quotient <<= 1
        if partial >= divisor:
            partial -= divisor
            quotient |= 1
        partial <<= 1
    overflow = quotient >> (B_STEPS - 1)
    magnitude = ((quotient & 0xFFFF) + 1) >> 1
    if negative:
        if overflow:
            return -32768, True
        return -magnitude, False
    if overflow or magnitude > 32767:
        return 32767, True
    return magnitude, False


def round_q(raw):
    value = (raw + (1 << (FRACTION - 12))) >> (FRACTION - 11)
    if value > 2047:
        return 2047, True
    if value < -2048:
        return -2048, True
    return value, False


# ---------------------------------------------------------------------------
# Subband
# ---------------------------------------------------------------------------
B_ORDER = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))


def factor_subband(est16):
    """Factorize one subband.

    est16: sixteen (I, Q) pairs of 12-bit signed ints, entry e = H(e // 4, e % 4).
    Returns a dict with q[i][k] = (I, Q) of Q^H, b[(k, j)] = (I, Q), the
    saturation flags q_sat and fb_sat, the shift and the R registers.
    """
    registers, shift = load(est16)
    angles = [0] * len(EVENTS)
    for vectoring, event, loc_x, loc_y in forward_ops():
        if vectoring:
            x, y, angle = cordic(registers[loc_x], registers[loc_y], True)
            angles[event] = angle
        else:
            x, y, _ = cordic(registers[loc_x], registers[loc_y], False, angles[event])
        registers[loc_x] = x
        registers[loc_y] = y
    r_registers = list(registers)

    b = {}
    fb_sat = False
    for k, j in B_ORDER:
        denominator = registers[2 * (4 * k + k)]
        re, sat_re = divide(registers[2 * (4 * j + k)], denominator, False)
        im, sat_im = divide(registers[2 * (4 * j + k) + 1], denominator, True)
        b[(k, j)] = (re, im)
        fb_sat = fb_sat or sat_re or sat_im

    unit = [0] * 32
    for d in range(4):
        unit[2 * (4 * d + d)] = 1 << FRACTION
    for _, event, loc_x, loc_y in reverse_ops():
        x, y, _ = cordic(unit[loc_x], unit[loc_y], False, inverse(angles[event]))
        unit[loc_x] = x
        unit[loc_y] = y

    q = [[None] * 4 for _ in range(4)]
    q_sat = False
    for i in range(4):
        for k in range(4):
            re, sat_re = round_q(unit[2 * (4 * i + k)])
            im, sat_im = round_q(unit[2 * (4 * i + k) + 1])
            q[i][k] = (re, im)
            q_sat = q_sat or sat_re or sat_im
    return {"q": q, "b": b, "q_sat": q_sat, "fb_sat": fb_sat,
            "shift": shift, "r": r_registers, "unit": unit}


# ---------------------------------------------------------------------------
# Memory words
# ---------------------------------------------------------------------------
def pack_pair(re, im, width):
    return to_unsigned(re, width) | (to_unsigned(im, width) << width)


def est_words(est16):
    """The eight u_est words of one subband."""
    words = []
    for w in range(8):
        low = pack_pair(*est16[2 * w], 12)
        high = pack_pair(*est16[2 * w + 1], 12)
        words.append(low | (high << 24))
    return words


def est_from_words(words):
    est16 = []
    for word in words:
        for half in range(2):
            entry = word >> (24 * half)
            est16.append((field(entry, 0, 12), field(entry, 12, 12)))
    return est16


def rot_words(result):
    """Four (u_rot0 word, u_rot1 word) pairs, for words 4s + k."""
    words = []
    for k in range(4):
        q = [pack_pair(*result["q"][i][k], 12) for i in range(4)]
        words.append((q[0] | (q[1] << 24), q[2] | (q[3] << 24)))
    return words


def fb_words(result):
    """The four u_fb words 4s to 4s + 3."""
    string = 0
    for c, key in enumerate(B_ORDER):
        string |= pack_pair(*result["b"][key], 16) << (32 * c)
    return [(string >> (48 * w)) & ((1 << 48) - 1) for w in range(4)]


def subband_words(est16):
    result = factor_subband(est16)
    return rot_words(result), fb_words(result), result
