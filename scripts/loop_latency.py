#!/usr/bin/env python3
"""Decision loop latency, measured in a simulation of the loop's units."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = "tests/loop/loop_latency_tb.sv"


def fail(message):
    print(f"loop_latency: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=int, default=24, help="largest latency that passes, in core cycles")
    parser.add_argument("--work", default="build/loop_latency")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    work = os.path.join(ROOT, args.work)
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(work, exist_ok=True)

    # build the bench with the RTL and the macro and clock gate models
    sources = ["rtl/vychegda_pkg.sv"]
    sources += [path for path in sorted(glob.glob("rtl/*.sv", root_dir=ROOT)) if path != "rtl/vychegda_pkg.sv"]
    sources += sorted(glob.glob("tb/macros/*.sv", root_dir=ROOT)) + ["tests/unit/models/ICGx1_ASAP7_75t_R.sv", BENCH]
    for path in sources:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"no file {path}")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "loop_latency_tb",
               "-Mdir", build, "-o", "loop_latency_tb", *sources]
    log = os.path.join(work, "verilator.log")
    print(f"loop_latency: building {BENCH} (log {log})", flush=True)
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=900)
    except FileNotFoundError:
        fail("verilator is not installed")
    except subprocess.TimeoutExpired:
        fail("verilator ran past 900 s")
    if result.returncode != 0:
        with open(log) as text:
            print("\n".join(line for line in text.read().splitlines() if "%Error" in line)[:3000])
        fail("the bench does not build")

    # run with the limit and read the verdict
    print(f"loop_latency: running with a limit of {args.limit} cycles", flush=True)
    try:
        result = subprocess.run([os.path.join(build, "loop_latency_tb"), f"+limit={args.limit}"], cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        fail("the simulation ran past 300 s")
    with open(os.path.join(work, "sim.log"), "w") as out:
        out.write(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith(("loop:", "FIGURE")):
            print(line, flush=True)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("LOOP ")]
    figures = re.findall(r"^FIGURE loop_latency_cycles (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or len(verdicts) != 1 or len(figures) != 1:
        fail("the simulation ended without a verdict and a latency")
    latency = int(figures[0])
    if verdicts[0] != "LOOP PASS" or latency > args.limit:
        fail(f"latency {latency} cycles, limit {args.limit}")
    print(f"loop_latency: PASS latency {latency} cycles, limit {args.limit}", flush=True)


if __name__ == "__main__":
    main()
