# Trial correlator magnitudes over a sample stream

import numpy as np

from . import frame, units


def branch_symbols(samples_i, samples_q, first_position, period, count):
    """Branch symbols from a 40-bit start position stepped by period."""
    symbols = []
    position = first_position
    for _ in range(count):
        sample = position >> 24
        if sample - 1 < 0 or sample + 3 > len(samples_i):
            break
        mu = (position >> 14) & 0x3FF
        window = slice(sample - 1, sample + 3)
        symbols.append(units.branch_interpolate(samples_i[window].tolist(),
                                                samples_q[window].tolist(), mu))
        position += period
    return symbols


def sof_profile(samples_i, samples_q, start_position, period, count, phases=8):
    """M for each branch and each symbol that ends a 26-symbol window.

    Row b holds the branch at start_position + b * period / phases.
    """
    rows = []
    for branch in range(phases):
        offset = start_position + branch * period // phases
        symbols = branch_symbols(samples_i, samples_q, offset, period, count)
        row = [units.sof_magnitude(symbols[end - frame.SOF_LENGTH + 1:end + 1])
               for end in range(frame.SOF_LENGTH - 1, len(symbols))]
        rows.append(row)
    width = min(len(row) for row in rows)
    return np.array([row[:width] for row in rows])


def pilot_profile(samples_i, samples_q, start_position, period, count, phases_r, phases=8):
    """Pilot magnitude for each branch and each 36-symbol window start.

    phases_r gives R(i) for the window, the same for every start, so only the
    true block start is matched.
    """
    rows = []
    for branch in range(phases):
        offset = start_position + branch * period // phases
        symbols = branch_symbols(samples_i, samples_q, offset, period, count)
        row = [units.pilot_magnitude(symbols[first:first + frame.PILOT_LENGTH], phases_r)
               for first in range(len(symbols) - frame.PILOT_LENGTH + 1)]
        rows.append(row)
    width = min(len(row) for row in rows)
    return np.array([row[:width] for row in rows])
