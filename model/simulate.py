#!/usr/bin/env python3
# Decision loop and correlator check

import argparse
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from vychegda import constellation, frame, loop, search  # noqa: E402

RESET = {"rms_radius": 256, "header_radius": 0x100, "kp_shift": 4, "ki_shift": 12,
         "pilot_shift": 4}
RECOMMENDED = {"rms_radius": 256, "header_radius": 0x100, "kp_shift": 4, "ki_shift": 12,
               "pilot_shift": 4}
CONDITIONS = [(0.2, 2.05), (0.35, 2.05), (0.2, 2.6), (0.35, 2.6)]


def loop_table(arguments, registers):
    print("roll-off  samples/symbol  modulation  settled  final error  rms    peak   "
          "decision errors  clipped")
    failures = 0
    for rolloff, samples_per_symbol in CONDITIONS:
        for code in arguments.codes:
            settings = loop.LoopSettings(
                samples_per_symbol=samples_per_symbol, rolloff=rolloff, codes=(code, code),
                slots=arguments.slots, timing_offset=arguments.offset, ppm=arguments.ppm,
                snr_db=arguments.snr, delay=arguments.delay, seed=arguments.seed,
                pilot_grid_error=arguments.pilot_error, **registers)
            result = loop.simulate(settings)
            summary = result.summary()
            modulation = constellation.example_format(code)[0]
            held = abs(summary["mean_error"]) < 0.01 and summary["peak_error"] < 0.05
            failures += not held
            print(f"{rolloff:8.2f}  {samples_per_symbol:14.2f}  {modulation:10s}  "
                  f"{summary['settle_symbol']:7d}  {summary['mean_error'] * 1000:+11.1f}  "
                  f"{summary['rms_error'] * 1000:5.1f}  {summary['peak_error'] * 1000:5.1f}  "
                  f"{summary['decision_errors']:6d} of {summary['symbols'] // 2:6d}  "
                  f"{summary['clipped'] * 100:6.3f}%{'' if held else '  LOST'}", flush=True)
    print("errors in milli-symbol over the second half of the run; settled is the last "
          "symbol of the first 64 whose mean stays within 0.01 symbol for 512 symbols")
    return failures


def threshold_table(registers):
    amplitude = registers["rms_radius"] / 4
    print(f"correlator magnitudes at an RMS radius of {amplitude:.0f} input LSB")
    print("roll-off  samples/symbol  modulation  SOF peak  SOF data max  pilot peak  "
          "pilot data max")
    for rolloff, samples_per_symbol in CONDITIONS:
        for code in (0x06, 0xC6):
            dwell = loop.build_dwell((code,), registers["rms_radius"], registers["header_radius"],
                                     slots=18)
            start = 40.37
            samples_i, samples_q, _ = loop.matched_samples(
                dwell.symbols, samples_per_symbol, rolloff, start, amplitude)
            period = int(round(samples_per_symbol * 2**24))
            first = int(round((start - 3 * samples_per_symbol) * 2**24)) + period // 40
            total = len(dwell.symbols)
            sof = search.sof_profile(samples_i, samples_q, first, period, total)
            sof_peak = int(sof[:, 3].max())
            sof_data = int(sof[:, 8:].max())
            pilot_start = dwell.pilot_starts[0]
            phases = frame.scrambling_phases(total - frame.HEADER_LENGTH)
            phases = phases[pilot_start - frame.HEADER_LENGTH:][:frame.PILOT_LENGTH]
            pilot = search.pilot_profile(samples_i, samples_q, first, period, total, phases)
            target = pilot_start + 3
            pilot_peak = int(pilot[:, target - 1:target + 1].max())
            mask = np.ones(pilot.shape[1], dtype=bool)
            mask[target - 4:target + 4] = False
            pilot_data = int(pilot[:, mask].max())
            modulation = constellation.example_format(code)[0]
            print(f"{rolloff:8.2f}  {samples_per_symbol:14.2f}  {modulation:10s}  {sof_peak:8d}  "
                  f"{sof_data:12d}  {pilot_peak:10d}  {pilot_data:14d}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Decision loop and correlator check")
    parser.add_argument("--reset", action="store_true",
                        help="reset register values at the matching input level")
    parser.add_argument("--codes", type=lambda text: [int(code, 0) for code in text.split(",")],
                        default=[0x06, 0x46, 0xC6], help="PLS codes, comma separated")
    parser.add_argument("--slots", type=int, default=None, help="data slots per frame")
    parser.add_argument("--offset", type=float, default=0.25,
                        help="start error in symbols")
    parser.add_argument("--pilot-error", type=float, default=0.375,
                        help="largest pilot position error in symbols")
    parser.add_argument("--ppm", type=float, default=50.0, help="symbol rate offset")
    parser.add_argument("--snr", type=float, default=None, help="Es/N0 in dB")
    parser.add_argument("--delay", type=int, default=27, help="loop delay in cycles")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--thresholds", action="store_true",
                        help="also print correlator peaks and data maxima")
    arguments = parser.parse_args()

    registers = RESET if arguments.reset else RECOMMENDED
    print("registers: HEADER_RADIUS %#05x KP_SHIFT %d KI_SHIFT %d PILOT_SHIFT %d, "
          "RMS radius %d input LSB" % (registers["header_radius"], registers["kp_shift"],
                                        registers["ki_shift"], registers["pilot_shift"],
                                        registers["rms_radius"] // 4))
    print(f"start error {arguments.offset} symbol, pilot error up to {arguments.pilot_error} "
          f"symbol, {arguments.ppm} ppm, delay "
          f"{arguments.delay} cycles, Es/N0 {arguments.snr or 'noise-free'}", flush=True)
    began = time.time()
    failures = loop_table(arguments, registers)
    if arguments.thresholds:
        threshold_table(registers)
    print(f"done in {time.time() - began:.0f} s, {failures} runs lost lock")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
