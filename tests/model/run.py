#!/usr/bin/env python3
# Reference model self-tests

import cmath
import itertools
import math
import pathlib
import sys
import traceback

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
from vychegda import constellation, frame, loop, search, units  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# Frame structure

@test
def sof_and_header():
    bits = frame.sof_bits()
    check(len(bits) == 26 and bits[:8] == [0, 1, 1, 0, 0, 0, 1, 1], "SOF bits")
    symbols = frame.header_symbols(0x35)
    check(len(symbols) == 90, "header length")
    check(np.allclose(np.abs(symbols), 1.0), "unit header symbols")
    angles = np.round(np.degrees(np.angle(symbols))) % 360
    even = set(angles[0::2].tolist())
    odd = set(angles[1::2].tolist())
    check(even <= {45.0, 225.0} and odd <= {135.0, 315.0}, "pi/2-BPSK rotation")


@test
def pls_code_distance():
    words = [int("".join(map(str, frame.pls_bits(code))), 2) for code in range(256)]
    check(len(set(words)) == 256, "codes are distinct")
    distance = min(bin(a ^ b).count("1") for a, b in itertools.combinations(words, 2))
    print(f"    minimum distance {distance}")
    check(distance >= 16, "minimum distance below 16")


@test
def pls_bit_equations():
    # code 0x02 is p1 alone: every odd field bit is flipped before scrambling
    scramble = frame.pls_scramble_bits()
    bits = frame.pls_bits(0x02)
    check(all(bits[n] == scramble[n] ^ (n & 1) for n in range(64)), "p1 pattern")
    bits = frame.pls_bits(0x80)
    check(all(bit ^ s == 1 for bit, s in zip(bits, scramble)), "p7 pattern")


@test
def gold_sequences():
    x_bits = frame.gold_sequence(frame.X_TAPS, frame.X_START)
    y_bits = frame.gold_sequence(frame.Y_TAPS, frame.Y_START)
    for i in range(1000):
        check(x_bits[i + 18] == x_bits[i + 7] ^ x_bits[i], "x recursion")
        check(y_bits[i + 18] == y_bits[i + 10] ^ y_bits[i + 7] ^ y_bits[i + 5] ^ y_bits[i],
              "y recursion")
    check(frame.scramble_states(0)[0] == 0x00001, "SCRAMBLE_X reset value")
    generator = np.random.default_rng(7)
    for number in [0, 1, 131071, 262142] + generator.integers(0, 262143, 6).tolist():
        states = frame.scramble_states(int(number))
        index = np.arange(200)
        z = x_bits[(index + number) % frame.GOLD_PERIOD] ^ y_bits[index]
        shifted = index + frame.GOLD_OFFSET
        z_shifted = (x_bits[(shifted + number) % frame.GOLD_PERIOD]
                     ^ y_bits[shifted % frame.GOLD_PERIOD])
        phases = frame.scrambling_phases(200, states)
        check(np.array_equal(phases, 2 * z_shifted + z), f"R(i) for code number {number}")
    print("    code 0: SCRAMBLE_X %05x SCRAMBLE_XS %05x SCRAMBLE_YS %05x"
          % frame.scramble_states(0))


@test
def frame_lengths():
    check(frame.frame_length(1, True) == 180, "one slot")
    check(frame.frame_length(16, True) == 90 + 1440, "no pilot after the last slot")
    check(frame.frame_length(17, True) == 90 + 1530 + 36, "first pilot block")
    check(frame.frame_length(360, True) == 33282, "QPSK normal frame")
    check(frame.frame_length(704, True) == 64998, "longest frame")
    check(frame.frame_length(704, True) <= 65535, "fits 16 bits")
    for slots in (1, 17, 33, 90, 360):
        kinds, slot_first = frame.frame_layout(slots, True)
        check(len(kinds) == frame.frame_length(slots, True), "layout length")
        check(int(slot_first.sum()) == slots + 1, "slot flags")


# Constellations and table entries

@test
def constellations():
    for modulation in constellation.MODULATIONS:
        points = constellation.points(modulation)
        check(len(points) == 2 ** constellation.BITS_PER_SYMBOL[modulation], "point count")
        check(abs(np.mean(np.abs(points) ** 2) - 1) < 1e-9, "unit energy")
        rotated = np.sort_complex(np.round(points * 1j, 9))
        check(np.allclose(rotated, np.sort_complex(np.round(points, 9))),
              f"{modulation} is not quarter-turn symmetric")


@test
def table_packing():
    generator = np.random.default_rng(11)
    for modulation in constellation.MODULATIONS:
        rings = constellation.ring_fields(modulation, 256)
        slots = int(generator.integers(0, 705))
        table0, table1 = constellation.pack_entry(rings, slots, True)
        check(table0 < 2**128 and table1 < 2**128, "entry width")
        entry = constellation.unpack_entry(table0, table1)
        check(entry["rings"] == rings and entry["slots"] == slots and entry["pilots"],
              "round trip")
        params = constellation.params_word(table0, table1)
        check(units.unpack_params(params) == rings, "slicer view")
    # one field by hand: radius 0x155, bound 0x2AA, 12 points, q 2
    word = constellation.pack_ring(0x155, 0x2AA, 12, 2)
    check(word == 0x155 | 0x2AA << 10 | 11 << 20 | 2 << 26, "ring field layout")
    table0, _ = constellation.pack_entry([(1, 2, 4, 2)] * 3, 704, True)
    check(table0 >> 112 & 7 == 2 and table0 >> 115 & 0x3FF == 704 and table0 >> 125 == 1,
          "entry layout")


# Decision loop units

@test
def farrow_interpolator():
    generator = np.random.default_rng(12)
    worst = 0.0
    for _ in range(2000):
        a, b, c, d = generator.integers(-128, 128, 4).tolist()
        mu = int(generator.integers(0, 1024))
        if mu == 0:
            check(units.farrow(a, b, c, d, 0) == units.saturate((6 * b * 1365 + 1024) >> 11, 12),
                  "mu 0")
        m = mu / 1024
        exact = (-a * m * (m - 1) * (m - 2) / 6 + b * (m + 1) * (m - 1) * (m - 2) / 2
                 - c * (m + 1) * m * (m - 2) / 2 + d * (m + 1) * m * (m - 1) / 6)
        worst = max(worst, abs(units.farrow(a, b, c, d, mu) - 4 * exact))
    print(f"    largest deviation from 4 x Lagrange: {worst:.2f} LSB")
    check(worst < 4.0, "Farrow deviates from the cubic Lagrange interpolator")


@test
def cordic():
    # the CORDIC has no guard bits, so the error grows as the symbol shrinks
    generator = np.random.default_rng(13)
    limits = {(50, 100): (600, 0.07), (200, 400): (150, 0.015), (800, 1200): (60, 0.004)}
    for (low, high), (angle_limit, gain_limit) in limits.items():
        worst_angle = 0.0
        worst_gain = 0.0
        for _ in range(2000):
            radius = generator.uniform(low, high)
            value = radius * cmath.exp(2j * math.pi * generator.random())
            y_i, y_q = round(value.real), round(value.imag)
            magnitude, angle = units.cordic_vector(y_i, y_q)
            exact = (math.atan2(y_q, y_i) / (2 * math.pi)) % 1.0 * 65536
            worst_angle = max(worst_angle, abs((angle - exact + 32768) % 65536 - 32768))
            worst_gain = max(worst_gain, abs(magnitude / abs(complex(y_i, y_q)) - 0.82338))
        print(f"    |y| {low} to {high}: worst angle error {worst_angle:.0f} of 65536, "
              f"worst gain error {worst_gain:.4f}")
        check(worst_angle < angle_limit and worst_gain < gain_limit, "CORDIC accuracy")


@test
def slicer_on_points():
    generator = np.random.default_rng(14)
    for modulation in constellation.MODULATIONS:
        rings = constellation.ring_fields(modulation, 300)
        unit = constellation.unit_rings(modulation)
        for ring, (points, q, radius) in enumerate(unit):
            for point in range(points):
                phase = int(generator.integers(0, 4096))
                angle = (point + q / 4) / points + phase / 4096
                value = 300 * radius * cmath.exp(2j * math.pi * angle)
                (d_i, d_q), detail = units.slice_symbol(round(value.real), round(value.imag),
                                                        phase, rings)
                check(detail["ring"] == ring and detail["point"] == point,
                      f"{modulation} ring {ring} point {point}")
                check(abs(complex(d_i, d_q) - value) < 4, f"{modulation} decision value")


@test
def detector_sign():
    # sampling late on a raised-cosine pulse must give a negative error
    generator = np.random.default_rng(15)
    data = (generator.integers(0, 2, 400) * 2 - 1) + 1j * (generator.integers(0, 2, 400) * 2 - 1)
    for late in (0.1, -0.1):
        detector = units.MuellerMuller()
        total = 0
        for k in range(20, 380):
            offsets = np.arange(k - 12, k + 13)
            value = np.sum(data[offsets] * loop.raised_cosine(k + late - offsets, 0.35)) * 256
            decision = data[k] * 256
            symbol = (int(round(value.real)), int(round(value.imag)),
                      int(decision.real), int(decision.imag), False)
            error = detector.step([symbol])
            total += 0 if error is None else error
        check((total < 0) == (late > 0), f"error sign at {late:+} symbol")


@test
def detector_pairs():
    detector = units.MuellerMuller()
    first = (100, 0, 128, 0, True)
    second = (0, 100, 0, 128, False)
    check(detector.step([first]) is None, "first symbol of a dwell gives no error")
    expected = units.saturate(units.pair_error(first[:4], second[:4]) >> 10, 16)
    check(detector.step([]) is None, "idle cycle")
    check(detector.step([second]) == expected, "pair across an idle cycle")
    check(detector.step([first, second]) == expected, "new dwell on lane 0")


@test
def detector_header_flag():
    detector = units.MuellerMuller()
    header = (100, 0, 128, 0, True, True)
    data = (0, 100, 0, 128, False, False)
    detector.step([header])
    check(detector.step([data]) is not None and detector.header, "pair from the last header symbol")
    check(detector.step([data]) is not None and not detector.header, "pair of data symbols")
    detector.step([data, data])
    check(not detector.header, "data pairs on both lanes")
    detector.step([data, (0, 100, 0, 128, False, True)])
    check(detector.header, "header symbol on lane 1")
    detector.step([data, data])
    check(detector.header, "header symbol as the previous cycle's last")
    detector.step([data])
    check(not detector.header, "data pair after the header")


@test
def loop_filter_arithmetic():
    loop_filter = units.LoopFilter()
    correction, period = loop_filter.step(100, True, 5, 12, 0x020CCCCD)
    check(correction == (100 << 16) >> 5, "proportional path")
    check(period == 0x020CCCCD + ((100 << 16) >> 12), "integral path")
    correction, _ = loop_filter.step(32767, True, 0, 31, 0x020CCCCD)
    check(correction == (1 << 25) - 1, "correction saturates at s26")
    correction, period = loop_filter.step(-5, False, 5, 12, 0x020CCCCD)
    check(correction is None and period == 0x020CCCCD, "loop disabled")
    correction, period = loop_filter.step(50, True, 5, 12, 0x020CCCCD, clear=True)
    check(correction is None and period == 0x020CCCCD, "clear")
    for cycle in range(units.CLEAR_HOLD):
        correction, period = loop_filter.step(100, True, 5, 12, 0x020CCCCD)
        check(correction is not None and period == 0x020CCCCD, f"cycle {cycle + 1} after a clear")
    correction, period = loop_filter.step(100, True, 5, 12, 0x020CCCCD)
    check(period == 0x020CCCCD + ((100 << 16) >> 12), "integrator after the hold")
    correction, period = loop_filter.step(-100, True, 5, 12, 0x020CCCCD, header=True)
    check(correction == (-100 << 16) >> 5 and period == 0x020CCCCD + ((100 << 16) >> 12),
          "header error")


@test
def accumulator():
    position = (0xFFFF << 24) | 0xFFFFFF
    check(units.advance(position, 1) == 0, "position wraps at 40 bits")
    check(units.position_fields((5 << 24) | (0x3FF << 14)) == (5, 0x3FF), "n and mu")
    check(units.pilot_correction(1 << 24, 0, 2) == 1 << 22, "pilot correction")
    check(units.pilot_correction(0, 1, 0) == -1, "pilot correction across zero")


# Correlator and decoder

@test
def correlator_magnitudes():
    generator = np.random.default_rng(17)
    for amplitude in (20, 45, 64):
        header = [(amplitude * i, amplitude * q) for i, q in frame.header_symbols_unit(0)]
        for turns in range(4):
            turned = [units.rotate_quarters(symbol, turns) for symbol in header[:26]]
            check(units.sof_magnitude(turned) == 50, "SOF magnitude of a clean SOF")
        phases = frame.scrambling_phases(36, frame.scramble_states(77))
        pilots = [units.rotate_quarters((amplitude, amplitude), int(r)) for r in phases]
        check(units.pilot_magnitude(pilots, phases) == 72 * amplitude, "pilot magnitude")
    largest = 0
    for _ in range(2000):
        symbols = [tuple(int(v) for v in generator.choice((-40, 40), 2)) for _ in range(26)]
        largest = max(largest, units.sof_magnitude(symbols))
    print(f"    SOF magnitude of random QPSK: at most {largest} of 50 in 2000 windows")
    check(largest < 36, "random symbols reach the reset SOF_CANDIDATE")
    extremes = [units.branch_interpolate([0, a, b, 0], [0, a, b, 0], mu)[0]
                for a in (-128, -124, 124, 127) for b in (-128, -124, 124, 127)
                for mu in range(0, 1024, 16)]
    check(min(extremes) >= -128 and max(extremes) <= 127, "branch symbol fits s8")


@test
def correlator_on_samples():
    dwell = loop.build_dwell((0x46,), 256, 256, slots=2)
    samples_i, samples_q, _ = loop.matched_samples(dwell.symbols, 2.3, 0.25, 30.2, 64.0)
    period = int(round(2.3 * 2**24))
    first = int(round((30.2 - 2 * 2.3) * 2**24))
    profile = search.sof_profile(samples_i, samples_q, first, period, 200)
    branch, end = np.unravel_index(np.argmax(profile), profile.shape)
    away = np.delete(profile, [1, 2, 3], axis=1).max()
    print(f"    SOF peak {profile.max()} at branch {branch}, window {end}; "
          f"at most {away} elsewhere")
    check(end == 2 and branch in (0, 7), "SOF peak position")
    check(profile.max() == 50, "SOF peak height")
    check(away < 36, "SOF magnitude away from the header reaches SOF_CANDIDATE")


@test
def pls_decoder():
    generator = np.random.default_rng(16)
    for code in range(256):
        symbols = gen_vectors.header_branch_symbols(code, 40, generator.random(), 0.0, generator)
        check(units.pls_decode(symbols)[0] == code, f"code {code}")
    check(units.pls_decode([(0, 0)] * 90)[0] == 0, "tie goes to the lowest code")
    errors = 0
    for _ in range(100):
        code = int(generator.integers(0, 256))
        symbols = gen_vectors.header_branch_symbols(code, 40, generator.random(), 20, generator)
        errors += units.pls_decode(symbols)[0] != code
    print(f"    {errors} of 100 wrong at Es/N0 = 6 dB")
    check(errors <= 2, "decoder in noise")


# Loop

@test
def loop_converges():
    cases = [(0.2, 2.05, 0x06), (0.35, 2.6, 0x06), (0.2, 2.6, 0x46), (0.35, 2.05, 0xA6)]
    for rolloff, samples_per_symbol, code in cases:
        settings = loop.LoopSettings(samples_per_symbol=samples_per_symbol, rolloff=rolloff,
                                     codes=(code,), slots=20, timing_offset=0.0625, ppm=50,
                                     rms_radius=256, header_radius=256, kp_shift=4, ki_shift=12,
                                     pilot_shift=4)
        summary = loop.simulate(settings).summary()
        print(f"    roll-off {rolloff}, {samples_per_symbol} samples/symbol, code {code:#04x}: "
              f"settled after {summary['settle_symbol']} symbols, "
              f"final error {summary['mean_error'] * 1000:+.1f} "
              f"rms {summary['rms_error'] * 1000:.1f} milli-symbol")
        check(abs(summary["mean_error"]) < 0.005 and summary["peak_error"] < 0.03,
              "loop did not hold")
        check(summary["settle_symbol"] < 1000, "loop settles too slowly")
        check(summary["decision_errors"] <= 2, "decision errors")


@test
def reset_gains_at_reset_radius():
    settings = loop.LoopSettings(samples_per_symbol=2.05, rolloff=0.35, codes=(0x06,), slots=20,
                                 timing_offset=0.0625, ppm=50, rms_radius=384, header_radius=384)
    summary = loop.simulate(settings).summary()
    print(f"    settled after {summary['settle_symbol']} symbols, "
          f"{summary['clipped'] * 100:.1f}% of samples clipped")
    check(abs(summary["mean_error"]) < 0.005, "reset gains do not converge")


# Vectors

@test
def vectors_are_current():
    folder = ROOT / "tests" / "cases"
    for name in gen_vectors.GENERATORS:
        path = folder / name
        check(path.exists(), f"{path} is missing")
        text = path.read_text()
        check(text == gen_vectors.render(name), f"{name} differs from the model")
        check(len(text) < 200_000, f"{name} is too large")
        print(f"    {name}: {text.count(chr(10))} lines")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        print(f"{function.__name__} ...", flush=True)
        try:
            function()
        except Exception:
            failed += 1
            traceback.print_exc()
            print(f"FAIL {function.__name__}", flush=True)
        else:
            passed += 1
            print(f"pass {function.__name__}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
