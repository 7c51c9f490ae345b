#!/usr/bin/env python3
# Position error of found headers and matched pilot blocks

import argparse
import multiprocessing
import os
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from vychegda import constellation, frame, loop, search, units  # noqa: E402

SOF_CANDIDATE = 38
PILOT_THRESHOLD = 0x0900
AMPLITUDE = 64.0
# ends of the range, and rates whose symbol instants repeat within a few symbols
RATIONAL_RATES = (2.05, 2.1, 2.125, 2.2, 2.25, 7 / 3, 2.4, 2.5, 2.6)
SEARCH_LEAD = 8
TRACK_LEAD = 30
MARGIN = 50


def draw_condition(generator, rolloffs=(0.2, 0.35)):
    """Link conditions of one case, half of them at a rational rate."""
    if generator.integers(2):
        samples_per_symbol = RATIONAL_RATES[int(generator.integers(len(RATIONAL_RATES)))]
    else:
        samples_per_symbol = generator.uniform(2.05, 2.6)
    return {
        "samples_per_symbol": samples_per_symbol,
        "rolloff": rolloffs[int(generator.integers(len(rolloffs)))],
        "ppm": generator.uniform(-200.0, 200.0),
        "carrier_phase": generator.uniform(0.0, 1.0),
        "start": 20.0 + generator.uniform(0.0, 1.0),
    }


def draw_data(generator, count):
    """Scrambled data symbols of a random modulation at unit average energy."""
    modulation = constellation.MODULATIONS[int(generator.integers(len(constellation.MODULATIONS)))]
    values = constellation.points(modulation)
    return values[generator.integers(0, len(values), count)] * 1j ** generator.integers(0, 4, count)


def render(symbols, condition):
    """Samples of the symbols and the true instant of symbol MARGIN."""
    actual = condition["samples_per_symbol"] * (1 + condition["ppm"] * 1e-6)
    samples_i, samples_q, _ = loop.matched_samples(
        symbols, actual, condition["rolloff"], condition["start"], AMPLITUDE,
        carrier_phase=condition["carrier_phase"])
    return samples_i, samples_q, actual, condition["start"] + MARGIN * actual


def branch_offsets(period, phases):
    step = (period // phases) & ~0xFFF
    return [branch * step for branch in range(phases)]


def plateau(peaks, first_symbol):
    """Header decision over consecutive symbols, as the correlator compares them.

    peaks holds (largest M, first branch, last branch) per symbol. Returns the
    first and last symbol and branch of the plateau and whether it reached
    SOF_CANDIDATE.
    """
    magnitude, first_branch, last_branch = peaks[0]
    start_symbol = last_symbol = first_symbol
    for index, (size, first, last) in enumerate(peaks[1:], start=first_symbol + 1):
        if size > magnitude:
            magnitude, first_branch, start_symbol = size, first, index
        if size >= magnitude:
            last_branch, last_symbol = last, index
    return start_symbol, first_branch, last_symbol, last_branch, magnitude >= SOF_CANDIDATE


def symbol_peaks(samples_i, samples_q, origin, period, offsets, count):
    """Largest SOF magnitude of each symbol with the first and last branch that reach it."""
    rows = []
    for offset in offsets:
        symbols = search.branch_symbols(samples_i, samples_q, origin + offset, period, count)
        rows.append([units.sof_magnitude(symbols[end - frame.SOF_LENGTH + 1:end + 1])
                     if end >= frame.SOF_LENGTH - 1 else 0 for end in range(len(symbols))])
    magnitudes = np.array(rows)
    peaks = []
    for column in magnitudes.T:
        best = int(column.max())
        reached = np.flatnonzero(column == best)
        peaks.append((best, int(reached[0]), int(reached[-1])))
    return peaks


def header_position(origin, period, offsets, decision):
    start_symbol, first_branch, last_symbol, last_branch, _ = decision
    span = (last_symbol - start_symbol) * period + offsets[first_branch] + offsets[last_branch]
    return origin + start_symbol * period + (span >> 1) - (frame.SOF_LENGTH - 1) * period


def header_case(arguments):
    """Header error in symbols, found by search and in track, for one random case."""
    seed, phases, grid_error, rolloffs = arguments
    generator = np.random.default_rng(seed)
    condition = draw_condition(generator, rolloffs)
    symbols = np.concatenate([draw_data(generator, MARGIN),
                              frame.header_symbols(int(generator.integers(256))),
                              draw_data(generator, MARGIN)])
    samples_i, samples_q, actual, true_sample = render(symbols, condition)
    errors = {}

    # step the search by the nominal period from an arbitrary place before the header
    nominal = int(round(condition["samples_per_symbol"] * 2**24))
    offsets = branch_offsets(nominal, phases)
    origin = int(round((true_sample - (SEARCH_LEAD + generator.uniform(0.0, 1.0)) * actual)
                       * 2**24))
    count = SEARCH_LEAD + frame.SOF_LENGTH + 8
    peaks = symbol_peaks(samples_i, samples_q, origin, nominal, offsets, count)
    candidates = [index for index in range(frame.SOF_LENGTH - 1, count - 1)
                  if peaks[index][0] >= SOF_CANDIDATE]
    if candidates:
        decision = plateau(peaks[candidates[0]:candidates[0] + 2], candidates[0])
        found = header_position(origin, nominal, offsets, decision)
        errors["search"] = (found / 2**24 - true_sample) / actual if decision[4] else None
    else:
        errors["search"] = None

    # centre the track branches on the predicted header, up to grid_error off
    period = int(round(actual * 2**24))
    offsets = branch_offsets(period, phases)
    centre = offsets[phases // 2]
    predicted = true_sample + generator.uniform(-grid_error, grid_error) * actual
    origin = int(round((predicted - TRACK_LEAD * actual) * 2**24)) - centre
    peaks = symbol_peaks(samples_i, samples_q, origin, period, offsets,
                         TRACK_LEAD + frame.SOF_LENGTH + 2)
    decide = TRACK_LEAD + frame.SOF_LENGTH - 2
    decision = plateau(peaks[decide:decide + 3], decide)
    found = header_position(origin, period, offsets, decision)
    errors["track"] = (found / 2**24 - true_sample) / actual if decision[4] else None
    return errors


def pilot_case(arguments):
    """Pilot block error in symbols for one random case."""
    seed, phases, grid_error, rolloffs = arguments
    generator = np.random.default_rng(seed)
    condition = draw_condition(generator, rolloffs)
    block_phases = generator.integers(0, 4, frame.PILOT_LENGTH)
    data = draw_data(generator, 2 * MARGIN)
    symbols = np.concatenate([data[:MARGIN], (1 + 1j) / np.sqrt(2) * 1j ** block_phases,
                              data[MARGIN:]])
    samples_i, samples_q, actual, true_sample = render(symbols, condition)

    # scan the branches in order, a tie keeps the earlier one
    period = int(round(actual * 2**24))
    offsets = branch_offsets(period, phases)
    predicted = true_sample + generator.uniform(-grid_error, grid_error) * actual
    origin = int(round(predicted * 2**24)) - offsets[phases // 2]
    best = None
    best_magnitude = -1
    for branch, offset in enumerate(offsets):
        symbols = search.branch_symbols(samples_i, samples_q, origin + offset, period,
                                        frame.PILOT_LENGTH)
        magnitude = units.pilot_magnitude(symbols, block_phases)
        if magnitude > best_magnitude:
            best, best_magnitude = branch, magnitude
    if best_magnitude < PILOT_THRESHOLD:
        return {"pilot": None}
    measured = origin + offsets[best]
    return {"pilot": (measured / 2**24 - true_sample) / actual}


def summarize(name, phases, results):
    errors = [error for error in results if error is not None]
    missed = len(results) - len(errors)
    errors = np.array(errors)
    worst = np.max(np.abs(errors)) if len(errors) else float("nan")
    late = np.max(errors) if len(errors) else float("nan")
    early = np.min(errors) if len(errors) else float("nan")
    spacing = 1.0 / phases
    print(f"{phases:6d}  {name:6s}  {len(results):5d}  {missed:6d}  {early:+7.3f}  {late:+7.3f}  "
          f"{worst:6.3f}  {worst / spacing:7.2f}", flush=True)
    return missed


def main():
    parser = argparse.ArgumentParser(description="Position error of found headers and pilot blocks")
    parser.add_argument("--cases", type=int, default=20000, help="cases per count and kind")
    parser.add_argument("--phases", type=lambda text: [int(value) for value in text.split(",")],
                        default=list(range(4, 13)), help="trial phase counts, comma separated")
    parser.add_argument("--grid-error", type=float, default=0.375,
                        help="largest offset of the branch centre from the true position in "
                             "track, in symbols")
    parser.add_argument("--rolloffs", type=lambda text: [float(value) for value in text.split(",")],
                        default=[0.2, 0.35], help="roll-off factors, comma separated")
    parser.add_argument("--jobs", type=int, default=os.cpu_count(),
                        help="worker processes; the results do not depend on it")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rolloffs = ", ".join(str(value) for value in arguments.rolloffs)
    print(f"{arguments.cases} clean cases per count and kind, 2.05 to 2.6 samples per symbol "
          f"(half at rational rates), roll-off {rolloffs}, -200 to 200 ppm, track and pilot "
          f"grid within {arguments.grid_error} symbol", flush=True)
    print("phases  kind    cases  missed  early    late     worst  spacings")
    began = time.time()
    missed_total = 0
    with multiprocessing.Pool(arguments.jobs) as pool:
        for phases in arguments.phases:
            jobs = [(arguments.seed * 1000003 + phases * 100003 + case, phases, arguments.grid_error,
                     tuple(arguments.rolloffs)) for case in range(arguments.cases)]
            headers = pool.map(header_case, jobs, chunksize=8)
            pilots = pool.map(pilot_case, jobs, chunksize=8)
            for kind in ("search", "track"):
                missed = summarize(kind, phases, [errors[kind] for errors in headers])
                missed_total += missed
            missed = summarize("pilot", phases, [errors["pilot"] for errors in pilots])
            missed_total += missed
    print("errors in symbols, positive late; spacings is the worst error in branch spacings")
    print(f"done in {time.time() - began:.0f} s, {missed_total} cases not found")
    return 1 if missed_total else 0


if __name__ == "__main__":
    sys.exit(main())
