# Bit-exact units of the decision loop and the correlator

import math

import numpy as np

from . import frame

POSITION_BITS = 40
POSITION_MASK = (1 << POSITION_BITS) - 1
FRACTION_BITS = 24
PERIOD_BITS = 26
PERIOD_MASK = (1 << PERIOD_BITS) - 1
MU_BITS = 10

CORDIC_STEPS = 10
CORDIC_ANGLES = [math.floor(math.atan(2.0**-i) * 65536 / (2 * math.pi) + 0.5)
                 for i in range(CORDIC_STEPS)]
COSINE = [math.floor(2047 * math.cos(2 * math.pi * i / 1024) + 0.5) for i in range(1024)]
SINE = [math.floor(2047 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(1024)]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Farrow interpolator

def farrow(a, b, c, d, mu, mu_bits=MU_BITS):
    v3 = -a + 3 * b - 3 * c + d
    v2 = 3 * a - 6 * b + 3 * c
    v1 = -2 * a - 3 * b + 6 * c - d
    v0 = 6 * b
    h3 = (v3 * mu) >> mu_bits
    h2 = ((h3 + v2) * mu) >> mu_bits
    h1 = ((h2 + v1) * mu) >> mu_bits
    y6 = h1 + v0
    return saturate((y6 * 1365 + 1024) >> 11, 12)


def interpolate(samples_i, samples_q, mu):
    """One symbol lane: four I and four Q samples (n-1 .. n+2) and mu (u10)."""
    return farrow(*samples_i, mu), farrow(*samples_q, mu)


def branch_interpolate(samples_i, samples_q, mu):
    """Branch symbol of the trial correlator, four times the six-bit sample.

    Takes samples n-1 to n+2 like the symbol lanes and interpolates linearly
    between n and n+1. The result always fits s8.
    """
    fraction = mu >> 4

    def linear(samples):
        first = samples[1] >> 2
        second = samples[2] >> 2
        return 4 * first + (((second - first) * fraction) >> 4)

    return linear(samples_i), linear(samples_q)


# APSK slicer

def cordic_vector(y_i, y_q):
    """Magnitude (u10, CORDIC gain over two) and angle (u16) of a symbol."""
    if y_i < 0:
        x, z, angle = -y_i, -y_q, 0x8000
    else:
        x, z, angle = y_i, y_q, 0
    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, z, angle = x + (z >> i), z - (x >> i), angle + CORDIC_ANGLES[i]
        else:
            x, z, angle = x - (z >> i), z + (x >> i), angle - CORDIC_ANGLES[i]
    return min(x >> 1, 1023), angle & 0xFFFF


def reciprocal(points):
    return (65536 + points // 2) // points


def select_ring(magnitude, rings):
    for index in range(len(rings) - 1):
        if magnitude <= rings[index][1]:
            return index
    return len(rings) - 1


def slice_symbol(y_i, y_q, phase, rings):
    """Decide one symbol. rings holds (radius, bound, N, q) from the inside out.

    Returns (d_i, d_q) and the intermediate values in a dict.
    """
    magnitude, angle = cordic_vector(y_i, y_q)
    rotation = 16 * phase
    theta = (angle - rotation) & 0xFFFF
    ring = select_ring(magnitude, rings)
    radius, _, points, q = rings[ring]
    point = ((theta * points - q * 16384 + 32768) // 65536) % points
    theta_decided = (((4 * point + q) * reciprocal(points)) >> 2) & 0xFFFF
    theta_out = (theta_decided + rotation) & 0xFFFF
    d_i = (radius * COSINE[theta_out >> 6] + 1024) >> 11
    d_q = (radius * SINE[theta_out >> 6] + 1024) >> 11
    detail = {"magnitude": magnitude, "angle": angle, "theta": theta, "ring": ring,
              "point": point, "theta_decided": theta_decided}
    return (d_i, d_q), detail


def unpack_params(params):
    """Ring list from the 256-bit slicer parameter set."""
    table0 = params & ((1 << 128) - 1)
    table1 = params >> 128
    count = ((table0 >> 112) & 0x7) + 1
    fields = [(table0 >> (28 * index)) & 0xFFFFFFF for index in range(4)]
    fields += [(table1 >> (28 * index)) & 0xFFFFFFF for index in range(4)]
    rings = []
    for field in fields[:count]:
        rings.append((field & 0x3FF, (field >> 10) & 0x3FF, ((field >> 20) & 0x3F) + 1,
                      (field >> 26) & 0x3))
    return rings


# Mueller-Muller detector

def pair_error(earlier, later):
    """Error of one pair; each symbol is (y_i, y_q, d_i, d_q)."""
    y_i1, y_q1, d_i1, d_q1 = earlier
    y_i2, y_q2, d_i2, d_q2 = later
    return d_i1 * y_i2 + d_q1 * y_q2 - d_i2 * y_i1 - d_q2 * y_q1


class MuellerMuller:
    def __init__(self):
        self.last = None
        self.last_header = False
        self.header = False

    def reset(self):
        self.last = None
        self.last_header = False
        self.header = False

    def step(self, symbols):
        """symbols: up to two (y_i, y_q, d_i, d_q, dwell_first[, header]), lane 0 first.

        Returns e_out (s16) or None when the cycle gives no error. header is
        then True when a header symbol is in any pair of the error.
        """
        errors = []
        self.header = False
        for symbol in symbols:
            y_i, y_q, d_i, d_q, dwell_first = symbol[:5]
            header = len(symbol) > 5 and bool(symbol[5])
            current = (y_i, y_q, d_i, d_q)
            if dwell_first:
                self.last = None
            if self.last is not None:
                errors.append(pair_error(self.last, current))
                self.header = self.header or self.last_header or header
            self.last = current
            self.last_header = header
        if not errors:
            return None
        return saturate(sum(errors) >> 10, 16)


# Loop filter

# Errors that reach the filter in the cycles after a clear come from symbols
# emitted before the restart, as do their corrections, which the accumulator drops.
CLEAR_HOLD = 22


class LoopFilter:
    def __init__(self):
        self.integral = 0
        self.hold = 0

    def reset(self):
        self.integral = 0
        self.hold = 0

    def step(self, error, loop_enable, kp_shift, ki_shift, period_nominal, clear=False,
             header=False):
        """One cycle. error is e_out or None, header its header flag.

        Returns (correction or None, period). The correction is saturated to
        s26, the period to u26, and the integrator is held at zero while the
        loop is disabled. A header error and an error in the CLEAR_HOLD cycles
        after a clear give a correction but leave the integrator as it is.
        """
        correction = None
        held = self.hold > 0
        if self.hold:
            self.hold -= 1
        if clear:
            self.hold = CLEAR_HOLD
        if clear or not loop_enable:
            self.integral = 0
        elif error is not None:
            scaled = error << 16
            if not header and not held:
                self.integral = saturate(self.integral + (scaled >> ki_shift), PERIOD_BITS)
            correction = saturate(scaled >> kp_shift, PERIOD_BITS)
        period = max(0, min(PERIOD_MASK, period_nominal + self.integral))
        return correction, period


# Timing accumulator

def position_fields(position):
    """Sample index n (u16) and mu (u10) of a 40-bit position."""
    return (position >> FRACTION_BITS) & 0xFFFF, (position >> (FRACTION_BITS - MU_BITS)) & 0x3FF


def advance(position, period):
    return (position + period) & POSITION_MASK


def correct(position, correction):
    return (position + correction) & POSITION_MASK


def pilot_correction(pilot_position, position, pilot_shift):
    difference = to_signed(pilot_position - position, POSITION_BITS)
    return difference >> pilot_shift


# Trial correlator

def _multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def _conjugate(a):
    return a[0], -a[1]


def quadrant(value, diagonal=False):
    """0 to 3, one step for each quarter turn, from the signs of both parts.

    The diagonal set decides value (1 + j), whose axes lie halfway between
    those of the straight set.
    """
    if diagonal:
        value = (value[0] - value[1], value[0] + value[1])
    negative_i = value[0] < 0
    negative_q = value[1] < 0
    return 2 * negative_q + (negative_i ^ negative_q)


def near_axis(value):
    """True for a symbol within 21.8 degrees of a straight axis: 5 s < 2 l.

    l and s are the larger and the smaller part in ones' complement size, and
    the real part counts as the larger when Re - Im and Re + Im have equal signs.
    """
    size_i = value[0] ^ -1 if value[0] < 0 else value[0]
    size_q = value[1] ^ -1 if value[1] < 0 else value[1]
    if ((value[0] - value[1]) < 0) == ((value[0] + value[1]) < 0):
        larger, smaller = size_i, size_q
    else:
        larger, smaller = size_q, size_i
    return 5 * smaller < 2 * larger


def header_quadrants():
    """Quadrant g_m of each header symbol of code 0."""
    return [quadrant(symbol) for symbol in frame.header_symbols_unit(0)]


SOF_STEPS = [(header_quadrants()[k] - header_quadrants()[k - 1]) % 4
             for k in range(1, frame.SOF_LENGTH)]


def approximate_magnitude(value):
    high = max(abs(value[0]), abs(value[1]))
    low = min(abs(value[0]), abs(value[1]))
    return high + (low >> 1)


def quarter_sum(turns):
    """Sum of j^t over the given quarter turns, as (real, imaginary)."""
    unit = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    return (sum(unit[t % 4][0] for t in turns), sum(unit[t % 4][1] for t in turns))


def quarter_magnitude(turns):
    real, imaginary = quarter_sum(turns)
    high = max(abs(real), abs(imaginary))
    low = min(abs(real), abs(imaginary))
    return 2 * high + low


def differential(earlier, later):
    """Quadrant step between two symbols, in the diagonal set when both are near an axis."""
    diagonal = near_axis(earlier) and near_axis(later)
    return (quadrant(later, diagonal) - quadrant(earlier, diagonal)) % 4


def sof_magnitude(symbols):
    """Hard-decision SOF magnitude M over the last 26 branch symbols (oldest first), 0 to 50."""
    turns = [(differential(symbols[k - 1], symbols[k]) - SOF_STEPS[k - 1]) % 4
             for k in range(1, frame.SOF_LENGTH)]
    return quarter_magnitude(turns)


def pair_magnitude(symbols):
    """Hard-decision PLS pair magnitude M_P over header symbols 26 to 89, 0 to 64.

    The larger of the magnitudes in the straight and the diagonal set.
    """
    scramble = frame.pls_scramble_bits()
    magnitudes = []
    for diagonal in (False, True):
        turns = []
        for pair in range(frame.PLS_LENGTH // 2):
            flip = scramble[2 * pair] ^ scramble[2 * pair + 1]
            first = quadrant(symbols[2 * pair], diagonal)
            second = quadrant(symbols[2 * pair + 1], diagonal)
            turns.append((second - first - 1 - 2 * flip) % 4)
        magnitudes.append(quarter_magnitude(turns))
    return max(magnitudes)


def rotate_quarters(value, quarters):
    i, q = value
    for _ in range(quarters % 4):
        i, q = -q, i
    return i, q


def pilot_magnitude(symbols, phases):
    """Magnitude of one pilot block: 36 branch symbols and their R(i), u16."""
    total_i = 0
    total_q = 0
    for symbol, phase in zip(symbols, phases):
        term = _multiply(rotate_quarters(symbol, -int(phase)), (1, -1))
        total_i += term[0]
        total_q += term[1]
    return min(approximate_magnitude((total_i, total_q)), 0xFFFF)


# PLS decoder

def _code_signs():
    signs = np.empty((256, frame.PLS_LENGTH), dtype=np.int64)
    for code in range(256):
        signs[code] = 1 - 2 * np.array(frame.pls_bits(code), dtype=np.int64)
    return signs


CODE_SIGNS = _code_signs()


def pls_soft_values(symbols):
    """u_i for the 64 PLS symbols from the 90 header branch symbols."""
    known = frame.header_symbols_unit(0)
    reference_i = 0
    reference_q = 0
    for m in range(frame.SOF_LENGTH):
        term = _multiply(symbols[m], _conjugate(known[m]))
        reference_i += term[0]
        reference_q += term[1]
    conjugate_reference = (reference_i, -reference_q)
    values = []
    for i in range(frame.PLS_LENGTH):
        m = frame.SOF_LENGTH + i
        rotated = _multiply(symbols[m], _conjugate(frame.header_rotation(m)))
        values.append(_multiply(rotated, conjugate_reference)[0])
    return values


def pls_decode(symbols):
    """Maximum-likelihood code and its metric; ties go to the lowest code."""
    values = np.array(pls_soft_values(symbols), dtype=np.int64)
    metrics = CODE_SIGNS @ values
    code = int(np.argmax(metrics))
    return code, int(metrics[code])
