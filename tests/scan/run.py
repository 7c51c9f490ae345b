#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CLOCK_INDEX = {"core_clk": 0, "fe_clk0": 1, "fe_clk1": 2, "fe_clk2": 3, "fe_clk3": 4, "cfg_clk": 5}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"scan: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout):
    print(f"scan: {' '.join(command[:3])} ... (log {log})", flush=True)
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    if result.returncode != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped with status {result.returncode}")


def read_chains(path):
    chains = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            head = re.match(r"^chain (\d+) (\S+) (\d+) stages$", line)
            if head:
                chains.append({"index": int(head[1]), "clock": head[2], "stages": int(head[3]), "flops": 0, "latches": 0, "names": []})
                continue
            stage = re.match(r"^(\S+) (\S+) (rise|fall|latch)$", line)
            if not stage or not chains:
                fail(f"{path} line {number} not understood: {line}")
            chain = chains[-1]
            chain["names"].append((stage[1], stage[3]))
            if stage[3] == "latch":
                chain["latches"] += 1
            else:
                chain["flops"] += 1
    if not chains:
        fail(f"{path} lists no chain")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            fail(f"{path} lists chain {chain['index']} in place {position}")
        if chain["flops"] + chain["latches"] != chain["stages"]:
            fail(f"{path} chain {position} has {chain['flops'] + chain['latches']} stages, not {chain['stages']}")
        if chain["clock"] not in CLOCK_INDEX:
            fail(f"{path} chain {position} on unknown clock {chain['clock']}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/flow/4_detail_place.odb")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--edit", help="Python script that edits the netlist in place before the simulation")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    for path in (args.odb, args.chains):
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"no file {path}")
    work = os.path.join(ROOT, args.work)
    os.makedirs(work, exist_ok=True)

    # chains in order, with their lengths in flip-flops
    chains = read_chains(os.path.join(ROOT, args.chains))
    for chain in chains:
        print(f"scan: chain {chain['index']} on {chain['clock']}: {chain['flops']} flip-flops, {chain['latches']} lockup latches", flush=True)

    # write the netlist from the database
    netlist = os.path.join(work, "netlist.v")
    env = dict(os.environ, SCAN_ODB=args.odb, SCAN_NETLIST=netlist)
    print(f"scan: writing the netlist of {args.odb}", flush=True)
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "tests/scan/write_netlist.tcl"], cwd=ROOT, env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail("openroad ran past 600 s writing the netlist")
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stdout[-2000:])
        fail("the netlist could not be written")
    if args.edit:
        print(f"scan: editing the netlist with {args.edit}", flush=True)
        edit = subprocess.run([sys.executable, os.path.join(ROOT, args.edit), netlist, os.path.join(ROOT, args.chains)], cwd=ROOT)
        if edit.returncode != 0:
            fail(f"{args.edit} stopped with status {edit.returncode}")

    # cell models from the slow-corner Liberty of the platform
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for vt in ("L", "R", "SL"):
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib*")))
            if not found:
                fail(f"no Liberty for {group} {vt}VT in {platform}")
            libraries.append(found[0])
    cells = os.path.join(work, "cells.v")
    # The clock gate has no function in Liberty, and the lockup latch needs its
    # own model, so both come from the project's files.
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; delete DLL* ICG*; write_verilog -noattr {cells}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), 600)

    # every cell of the netlist needs a model; physical cells get an empty one
    with open(netlist) as text:
        masters = set(re.findall(r"^ (\w+) \S+\s+\(", text.read(), re.M))
    models = {"fakeram_256x64": "tb/macros/fakeram_256x64.sv", "fakeram_256x128": "tb/macros/fakeram_256x128.sv",
              "fakeregfile_32x46": "tb/macros/fakeregfile_32x46.sv", "DLLx1_ASAP7_75t_L": "tests/scan/lockup_latch.v",
              "ICGx1_ASAP7_75t_R": "tests/unit/models/ICGx1_ASAP7_75t_R.sv"}
    with open(cells) as text:
        defined = set(re.findall(r"^module (\w+)", text.read(), re.M))
    physical = sorted(master for master in masters if PHYSICAL.match(master))
    missing = sorted(masters - defined - set(models) - set(physical))
    if missing:
        fail(f"no model for {', '.join(missing[:8])}")
    empty = os.path.join(work, "physical_cells.v")
    with open(empty, "w") as out:
        for master in physical:
            out.write(f"module {master} ();\nendmodule\n")
    print(f"scan: {len(masters)} masters, {len(physical)} of them physical only", flush=True)

    # chain table for the testbench
    with open(os.path.join(work, "chains.svh"), "w") as out:
        count = len(chains)
        out.write(f"localparam int CHAINS = {count};\n")
        out.write("localparam int CHAIN_FLOPS [CHAINS] = '{" + ", ".join(str(c["flops"]) for c in chains) + "};\n")
        out.write("localparam int CHAIN_CLOCK [CHAINS] = '{" + ", ".join(str(CLOCK_INDEX[c["clock"]]) for c in chains) + "};\n")
        out.write("localparam string CHAIN_NAME [CHAINS] = '{" + ", ".join(f'"{c["clock"]}"' for c in chains) + "};\n")

    # build and run
    used = sorted(set(models[name] for name in masters if name in models))
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-O1", "-CFLAGS", "-O1",
               "--top-module", "scan_tb", "-I" + work, "-Mdir", build, "-o", "scan_tb",
               cells, empty, *used, netlist, "tests/scan/scan_tb.sv"]
    run(command, os.path.join(work, "verilator.log"), 3000)
    print("scan: shifting", flush=True)
    log = os.path.join(work, "sim.log")
    try:
        result = subprocess.run([os.path.join(build, "scan_tb")], cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("the simulation ran past 600 s")
    with open(log, "w") as out:
        out.write(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("scan:", "SCAN"))]
    print("\n".join(lines), flush=True)
    verdicts = [line for line in lines if line.startswith("SCAN")]
    if result.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("SCAN PASS"):
        fail(f"the shift through {len(chains)} chains did not pass (log {log})")
    print(f"scan: PASS {len(chains)} chains, {sum(c['flops'] for c in chains)} flip-flops", flush=True)


if __name__ == "__main__":
    main()
