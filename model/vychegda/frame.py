# Frame structure

from functools import lru_cache

import numpy as np

SOF_WORD = 0x18D2E82
SOF_LENGTH = 26
PLS_LENGTH = 64
HEADER_LENGTH = SOF_LENGTH + PLS_LENGTH
SLOT_LENGTH = 90
PILOT_LENGTH = 36
PILOT_SPACING = 16
MAX_SLOTS = 704
PLS_SCRAMBLE_WORD = 0x719D83C953422DFA

GOLD_PERIOD = 2**18 - 1
GOLD_OFFSET = 131072
GOLD_MASK = 2**18 - 1
X_TAPS = (0, 7)
Y_TAPS = (0, 5, 7, 10)
X_START = 0x00001
Y_START = 0x3FFFF


def sof_bits():
    return [(SOF_WORD >> (SOF_LENGTH - 1 - m)) & 1 for m in range(SOF_LENGTH)]


def pls_scramble_bits():
    return [(PLS_SCRAMBLE_WORD >> (PLS_LENGTH - 1 - n)) & 1 for n in range(PLS_LENGTH)]


def pls_bits(code):
    p = [(code >> bit) & 1 for bit in range(8)]
    scramble = pls_scramble_bits()
    bits = []
    for i in range(32):
        i4, i3, i2, i1, i0 = [(i >> bit) & 1 for bit in (4, 3, 2, 1, 0)]
        y = p[7] ^ (p[6] & i4) ^ (p[5] & i3) ^ (p[4] & i2) ^ (p[3] & i1) ^ (p[2] & i0)
        g = p[0] & ((i4 & i3) ^ (i2 & i1))
        bits.append(y ^ g)
        bits.append(y ^ g ^ p[1])
    return [bit ^ s for bit, s in zip(bits, scramble)]


def header_bits(code):
    return sof_bits() + pls_bits(code)


def header_rotation(m):
    # unit components, as the correlator and decoder use them
    return (1, 1) if m % 2 == 0 else (-1, 1)


def header_symbols_unit(code):
    symbols = []
    for m, bit in enumerate(header_bits(code)):
        sign = 1 - 2 * bit
        rotation_i, rotation_q = header_rotation(m)
        symbols.append((sign * rotation_i, sign * rotation_q))
    return symbols


def header_symbols(code):
    unit = header_symbols_unit(code)
    return np.array([complex(i, q) for i, q in unit]) / np.sqrt(2)


# Gold sequences and scrambling

def lfsr_step(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << 17)


def _compose(outer, inner):
    return [_apply(outer, column) for column in inner]


def _apply(columns, state):
    result = 0
    bit = 0
    while state:
        if state & 1:
            result ^= columns[bit]
        state >>= 1
        bit += 1
    return result


def lfsr_advance(state, taps, steps):
    # jump by squaring the one-step matrix, kept as its 18 column images
    columns = [lfsr_step(1 << bit, taps) for bit in range(18)]
    steps %= GOLD_PERIOD
    while steps:
        if steps & 1:
            state = _apply(columns, state)
        columns = _compose(columns, columns)
        steps >>= 1
    return state


def scramble_states(code_number):
    """SCRAMBLE_X, SCRAMBLE_XS and SCRAMBLE_YS for a scrambling code number."""
    if not 0 <= code_number < GOLD_PERIOD:
        raise ValueError("scrambling code number out of range")
    x_state = lfsr_advance(X_START, X_TAPS, code_number)
    xs_state = lfsr_advance(X_START, X_TAPS, code_number + GOLD_OFFSET)
    ys_state = lfsr_advance(Y_START, Y_TAPS, GOLD_OFFSET)
    return x_state, xs_state, ys_state


def scrambling_phases(count, states=None):
    """R(i) for i = 0 .. count-1, from the three register values."""
    if states is None:
        states = scramble_states(0)
    x_state, xs_state, ys_state = states
    y_state = Y_START
    phases = np.empty(count, dtype=np.int64)
    for i in range(count):
        z = (x_state ^ y_state) & 1
        z_shifted = (xs_state ^ ys_state) & 1
        phases[i] = 2 * z_shifted + z
        x_state = lfsr_step(x_state, X_TAPS)
        xs_state = lfsr_step(xs_state, X_TAPS)
        y_state = lfsr_step(y_state, Y_TAPS)
        ys_state = lfsr_step(ys_state, Y_TAPS)
    return phases


@lru_cache(maxsize=None)
def gold_sequence(taps, start):
    """One period of x or y, as bits, for cross-checks."""
    sequence = np.empty(GOLD_PERIOD, dtype=np.uint8)
    state = start
    for i in range(GOLD_PERIOD):
        sequence[i] = state & 1
        state = lfsr_step(state, taps)
    return sequence


# Frame length and layout

def frame_length(slots, pilots):
    if not 0 <= slots <= MAX_SLOTS:
        raise ValueError("slots out of range")
    length = HEADER_LENGTH + SLOT_LENGTH * slots
    if pilots and slots > 0:
        length += PILOT_LENGTH * ((slots - 1) // PILOT_SPACING)
    return length


def frame_layout(slots, pilots):
    """Per symbol: kind (0 header, 1 data, 2 pilot) and first-of-slot flag."""
    kinds = [0] * HEADER_LENGTH
    slot_first = [True] + [False] * (HEADER_LENGTH - 1)
    for slot in range(slots):
        kinds += [1] * SLOT_LENGTH
        slot_first += [True] + [False] * (SLOT_LENGTH - 1)
        if pilots and (slot + 1) % PILOT_SPACING == 0 and slot + 1 < slots:
            kinds += [2] * PILOT_LENGTH
            slot_first += [False] * PILOT_LENGTH
    return np.array(kinds, dtype=np.int8), np.array(slot_first, dtype=bool)


def pilot_block_starts(slots, pilots):
    kinds, _ = frame_layout(slots, pilots)
    starts = []
    for index in range(1, len(kinds)):
        if kinds[index] == 2 and kinds[index - 1] != 2:
            starts.append(index)
    return starts
