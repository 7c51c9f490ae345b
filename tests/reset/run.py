#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus."""

import argparse
import glob
import os
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
MODELS = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeregfile_32x46.sv",
          "tests/unit/models/ICGx1_ASAP7_75t_R.sv"]


def fail(message):
    print(f"reset: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT):
    print(f"reset: {os.path.basename(command[0])} (log {log})", flush=True)
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    with open(log) as text:
        output = text.read()
    if result.returncode != 0:
        print("\n".join(output.splitlines()[-15:]))
        fail(f"{command[0]} stopped with status {result.returncode}")
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/reset")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
    args = parser.parse_args()

    work = os.path.join(ROOT, args.work)
    source = os.path.join(work, "src")
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)

    # copy the RTL, patched if asked
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(source, "rtl"))
    if args.patch:
        patch = os.path.join(ROOT, args.patch)
        if not os.path.isfile(patch):
            fail(f"no patch {args.patch}")
        run(["patch", "-p1", "-d", source, "-i", patch], os.path.join(work, "patch.log"), 60)
        print(f"reset: applied {args.patch} to a copy of the RTL", flush=True)
    files = [os.path.join(source, "rtl", "vychegda_pkg.sv")]
    files += [path for path in sorted(glob.glob(os.path.join(source, "rtl", "*.sv"))) if not path.endswith("vychegda_pkg.sv")]
    for model in MODELS:
        if not os.path.isfile(os.path.join(ROOT, model)):
            fail(f"no model {model}")

    # translate the RTL to Verilog that Icarus reads
    # Icarus does not read every construct of the RTL (unpacked array
    # parameters, assignment patterns with member names), so Yosys elaborates it
    # and writes each module with its processes as plain registers and logic.
    # Undriven and unknown values stay unknown, since no optimization runs.
    translated = os.path.join(work, "rtl.v")
    script = (f"read_verilog -sv -lib {' '.join(MODELS)}; "
              f"read_slang --ignore-assertions --keep-hierarchy --top vychegda_str {' '.join(files)}; "
              f"proc; bwmuxmap; opt_clean; write_verilog -noattr {translated}")
    run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), 600)

    # compile and simulate
    timescale = os.path.join(work, "timescale.v")
    with open(timescale, "w") as out:
        out.write("`timescale 1ns / 1ps\n")
    image = os.path.join(work, "reset.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "reset_tb", timescale, translated, *MODELS, "tests/reset/reset_tb.sv"],
        os.path.join(work, "iverilog.log"), 600)
    output = run(["vvp", "-n", image], os.path.join(work, "sim.log"), 600)
    for line in output.splitlines():
        if line.startswith(("reset:", "RESET")):
            print(line, flush=True)
    verdicts = [line for line in output.splitlines() if line.startswith("RESET ")]
    if len(verdicts) != 1 or verdicts[0] != "RESET PASS":
        fail("an output was unknown after a reset, or the run ended without a verdict")
    print("reset: PASS", flush=True)


if __name__ == "__main__":
    main()
