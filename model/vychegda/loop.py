# Symbol-level simulation of the decision loop

from dataclasses import dataclass, field

import numpy as np

from . import constellation, frame, units

HEADER, DATA, PILOT = 0, 1, 2
TRIAL_PHASES = 4


def raised_cosine(t, rolloff):
    """Raised-cosine pulse at t symbols."""
    t = np.asarray(t, dtype=float)
    pulse = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    window = np.where(singular, np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff)),
                      np.cos(np.pi * rolloff * t) / safe)
    return pulse * window


@dataclass
class Transmission:
    """Symbols of one dwell with everything the loop check needs."""
    symbols: np.ndarray
    kinds: np.ndarray
    slot_first: np.ndarray
    frame_first: np.ndarray
    frame_last: np.ndarray
    rings: list
    ring_index: np.ndarray
    point_index: np.ndarray
    pilot_starts: list


def build_dwell(codes, rms_radius, header_radius, scrambling=0, seed=1, slots=None):
    """Frames of the given codes back to back, scaled to unit average energy.

    slots overrides the example table's frame length (for short runs).
    """
    generator = np.random.default_rng(seed)
    states = frame.scramble_states(scrambling)
    parts = []
    kinds = []
    slot_first = []
    frame_first = []
    frame_last = []
    rings = []
    ring_index = []
    point_index = []
    pilot_starts = []
    offset = 0
    for code in codes:
        modulation, table_slots, pilots = constellation.example_format(code)
        frame_slots = table_slots if slots is None else slots
        frame_kinds, frame_slot_first = frame.frame_layout(frame_slots, pilots)
        length = len(frame_kinds)
        body = length - frame.HEADER_LENGTH
        phases = frame.scrambling_phases(body, states)
        points = constellation.points(modulation)
        point_rings = constellation.ring_of_point(modulation)
        data_rings = constellation.ring_fields(modulation, rms_radius)
        header_rings = constellation.header_ring(header_radius)
        ring_starts = np.cumsum([0] + [ring[2] for ring in data_rings])
        symbols = np.empty(length, dtype=complex)
        symbols[:frame.HEADER_LENGTH] = frame.header_symbols(code)
        chosen = generator.integers(0, len(points), body)
        body_kinds = frame_kinds[frame.HEADER_LENGTH:]
        unscrambled = np.where(body_kinds == PILOT, (1 + 1j) / np.sqrt(2), points[chosen])
        symbols[frame.HEADER_LENGTH:] = unscrambled * (1j ** phases)
        for index in range(length):
            kind = frame_kinds[index]
            if kind == DATA:
                choice = chosen[index - frame.HEADER_LENGTH]
                ring = point_rings[choice]
                count = data_rings[ring][2]
                position = (choice - ring_starts[ring]
                            + phases[index - frame.HEADER_LENGTH] * count // 4) % count
                rings.append(data_rings)
                ring_index.append(ring)
                point_index.append(position)
            else:
                rings.append(header_rings)
                angle = np.angle(symbols[index]) / (2 * np.pi) % 1.0
                ring_index.append(0)
                point_index.append(int(np.floor(angle * 4 - 0.5 + 0.5)) % 4)
        pilot_starts += [offset + start for start in frame.pilot_block_starts(frame_slots, pilots)]
        parts.append(symbols)
        kinds.append(frame_kinds)
        slot_first.append(frame_slot_first)
        first = np.zeros(length, dtype=bool)
        first[0] = True
        last = np.zeros(length, dtype=bool)
        last[-1] = True
        frame_first.append(first)
        frame_last.append(last)
        offset += length
    return Transmission(np.concatenate(parts), np.concatenate(kinds), np.concatenate(slot_first),
                        np.concatenate(frame_first), np.concatenate(frame_last), rings,
                        np.array(ring_index), np.array(point_index), pilot_starts)


def matched_samples(symbols, samples_per_symbol, rolloff, start, amplitude, snr_db=None,
                    carrier_offset=0.0, carrier_phase=0.0, span=16, lead=24, seed=2):
    """Matched-filter output at the sample instants, s8 I and Q.

    Symbol k lies at sample start + k * samples_per_symbol. carrier_offset is
    in turns per sample. Returns I, Q and the clipped fraction.
    """
    generator = np.random.default_rng(seed)
    count = int(np.ceil(start + (len(symbols) + lead) * samples_per_symbol))
    times = np.arange(count, dtype=float)
    nearest = np.round((times - start) / samples_per_symbol).astype(np.int64)
    signal = np.zeros(count, dtype=complex)
    for shift in range(-span, span + 1):
        index = nearest + shift
        valid = (index >= 0) & (index < len(symbols))
        offset = (times - start) / samples_per_symbol - index
        signal[valid] += symbols[index[valid]] * raised_cosine(offset[valid], rolloff)
    signal *= amplitude
    if snr_db is not None:
        # noise after the matched filter, per sample, at the symbol Es/N0
        sigma = amplitude * np.sqrt(0.5 * 10 ** (-snr_db / 10))
        signal += sigma * (generator.standard_normal(count) + 1j * generator.standard_normal(count))
    signal *= np.exp(2j * np.pi * (carrier_offset * times + carrier_phase))
    real = np.round(signal.real)
    imag = np.round(signal.imag)
    clipped = np.mean((np.abs(real) > 127) | (np.abs(imag) > 127))
    return (np.clip(real, -128, 127).astype(np.int64), np.clip(imag, -128, 127).astype(np.int64),
            float(clipped))


@dataclass
class LoopSettings:
    samples_per_symbol: float = 2.05
    rolloff: float = 0.2
    rms_radius: float = 256.0
    header_radius: int = 256
    kp_shift: int = 5
    ki_shift: int = 12
    pilot_shift: int = 2
    pilot_correct: bool = True
    loop_enable: bool = True
    ppm: float = 0.0
    timing_offset: float = 0.0
    carrier_offset: float = 0.0
    snr_db: float = None
    delay: int = 27
    lag_min: int = 384
    codes: tuple = (0x02,)
    slots: int = None
    seed: int = 1
    period_nominal: int = None
    pilot_grid_error: float = None


@dataclass
class LoopResult:
    timing_error: np.ndarray
    cycles: np.ndarray
    lanes: np.ndarray
    decision_errors: np.ndarray
    periods: list = field(default_factory=list)
    clipped: float = 0.0
    final_period: int = 0
    cycle_count: int = 0

    def settle_symbol(self, limit=0.01, span=64, hold=512):
        """End of the first stretch of hold symbols over which the error,
        averaged over span symbols, stays within limit of its final mean."""
        error = self.timing_error
        if len(error) < 2 * span + hold:
            return len(error)
        average = np.convolve(error, np.ones(span) / span, mode="valid")
        final = np.mean(error[len(error) // 2:])
        inside = np.abs(average - final) <= limit
        run = 0
        for index, good in enumerate(inside):
            run = run + 1 if good else 0
            if run >= hold:
                return index - hold + 1 + span
        return len(error)

    def summary(self, tail=0.5):
        start = int(len(self.timing_error) * (1 - tail))
        tail_error = self.timing_error[start:]
        data = self.decision_errors[start:]
        return {
            "symbols": len(self.timing_error),
            "cycles": self.cycle_count,
            "settle_symbol": self.settle_symbol(),
            "mean_error": float(np.mean(tail_error)),
            "rms_error": float(np.sqrt(np.mean(tail_error**2))),
            "peak_error": float(np.max(np.abs(tail_error))),
            "decision_errors": int(np.sum(data)),
            "clipped": self.clipped,
        }


def simulate(settings, progress=None):
    """Run accumulator, interpolators, slicers, detector and filter cycle by cycle.

    A correction that the symbols of cycle c cause reaches the accumulator in
    cycle c + delay.
    """
    rms_radius = settings.rms_radius
    amplitude_in = rms_radius / 4.0
    dwell = build_dwell(settings.codes, rms_radius, settings.header_radius, seed=settings.seed,
                        slots=settings.slots)
    period_nominal = settings.period_nominal
    if period_nominal is None:
        period_nominal = int(round(settings.samples_per_symbol * 2**24))
    actual = settings.samples_per_symbol * (1 + settings.ppm * 1e-6)
    start = 40.0 + 0.37
    samples_i, samples_q, clipped = matched_samples(
        dwell.symbols, actual, settings.rolloff, start, amplitude_in, settings.snr_db,
        settings.carrier_offset, 0.1, seed=settings.seed + 1)
    total = len(dwell.symbols)
    true_position = start + actual * np.arange(total)
    generator = np.random.default_rng(settings.seed + 2)

    # start position from the correlator, with the requested error in symbols
    position = int(round((true_position[0] + settings.timing_offset * actual) * 2**24))
    position &= units.POSITION_MASK

    # draw each pilot position up to pilot_grid_error symbol off, half a branch if unset
    grid_error = settings.pilot_grid_error
    if grid_error is None:
        grid_error = 0.5 / TRIAL_PHASES
    pilot_positions = {}
    for index in dwell.pilot_starts:
        error = generator.uniform(-grid_error, grid_error) * actual
        pilot_positions[index] = int(round((true_position[index] + error) * 2**24))

    # the history holds the header and a little more when the loop starts
    written = int(true_position[0]) + settings.lag_min + 100
    window_base = max(0, (position >> 24) - 1) // 4
    unwrapped = position

    detector = units.MuellerMuller()
    loop_filter = units.LoopFilter()
    period = period_nominal
    pending = {}
    timing_error = np.zeros(total)
    cycles = np.zeros(total, dtype=np.int64)
    lanes = np.zeros(total, dtype=np.int64)
    decision_errors = np.zeros(total, dtype=bool)
    periods = []
    index = 0
    cycle = 0
    limit = len(samples_i) - 4
    while index < total:
        if cycle % 3 == 0:
            written += 8
        if cycle in pending:
            correction, new_period = pending.pop(cycle)
            if correction is not None:
                position = units.correct(position, correction)
            period = new_period
            periods.append(period)
        unwrapped += units.to_signed(position - unwrapped, units.POSITION_BITS)

        # move the window one word a cycle towards the next symbol
        if (unwrapped >> 24) - 1 >= 4 * (window_base + 1):
            window_base += 1

        emitted = []
        for lane in range(2):
            if index >= total:
                break
            if lane == 1 and (not emitted or dwell.frame_last[index - 1]):
                break
            if lane == 1 and dwell.frame_first[index]:
                break
            if settings.pilot_correct and index in pilot_positions:
                measured = pilot_positions.pop(index) & units.POSITION_MASK
                position = units.correct(position, units.pilot_correction(
                    measured, position, settings.pilot_shift))
                unwrapped += units.to_signed(position - unwrapped, units.POSITION_BITS)
            sample = unwrapped >> 24
            if sample - 1 < 4 * window_base or sample + 2 > 4 * window_base + 11:
                break
            if sample + 2 >= written - settings.lag_min or sample + 2 >= limit:
                break
            _, mu = units.position_fields(position)
            window = slice(sample - 1, sample + 3)
            y_i, y_q = units.interpolate(samples_i[window].tolist(), samples_q[window].tolist(), mu)
            phase_turns = settings.carrier_offset * true_position[index] + 0.1
            phase = int(np.floor(phase_turns * 4096 + 0.5)) % 4096
            rings = dwell.rings[index]
            (d_i, d_q), detail = units.slice_symbol(y_i, y_q, phase, rings)
            timing_error[index] = (unwrapped / 2**24 - true_position[index]) / actual
            cycles[index] = cycle
            lanes[index] = lane
            decision_errors[index] = (detail["ring"] != dwell.ring_index[index]
                                      or detail["point"] != dwell.point_index[index])
            emitted.append((y_i, y_q, d_i, d_q, index == 0, dwell.kinds[index] == HEADER))
            position = units.advance(position, period)
            unwrapped += units.to_signed(position - unwrapped, units.POSITION_BITS)
            index += 1

        error = detector.step(emitted) if emitted else None
        correction, new_period = loop_filter.step(error, settings.loop_enable, settings.kp_shift,
                                                  settings.ki_shift, period_nominal,
                                                  header=detector.header)
        if correction is not None or new_period != period:
            pending[cycle + settings.delay] = (correction, new_period)
        cycle += 1
        if progress and cycle % 20000 == 0:
            progress(f"cycle {cycle}, symbol {index} of {total}")
        if cycle > 4 * total + 10000:
            raise RuntimeError("accumulator stalled")
    return LoopResult(timing_error, cycles, lanes, decision_errors, periods, clipped, period,
                      cycle)
