#!/usr/bin/env python3
"""Cells and flip-flops by unit, from a synthesis that keeps the hierarchy."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TOP = "vychegda_str"

# The rows of the unit table, in the order of the plan, each with the modules
# whose instances it sums.
UNITS = [
    ("Lane capture", ["lane_rx"]),
    ("Lane FIFOs", ["lane_fifo"]),
    ("Lane alignment", ["lane_align"]),
    ("Sample history", ["sample_history"]),
    ("Timing accumulator", ["timing_nco"]),
    ("Farrow interpolators", ["farrow_interp"]),
    ("Trial branches", ["trial_branch"]),
    ("Trial correlator, shared part", ["trial_correlator"]),
    ("PLS decoder", ["pls_decoder"]),
    ("Frame control", ["frame_ctrl"]),
    ("Parameter tables", ["param_table"]),
    ("APSK slicers", ["apsk_slicer"]),
    ("Detector and loop filter", ["mm_detector", "loop_filter"]),
    ("Register port and bank", ["reg_port", "reg_bank"]),
    ("East pin registers", ["east_port"]),
    ("Reset synchronizers", ["reset_sync"]),
    ("Top level and acquisition wiring", [TOP, "acquisition"]),
]

# Instances listed one by one: every instance of the top level, and below
# these modules their own instances as well.
EXPAND = {"acquisition", "trial_correlator"}

FLIP_FLOP = re.compile(r"^(DFF|ASYNC_DFF|SDF)")
MACRO = re.compile(r"^fake(ram|regfile)_")


def fail(message):
    print(f"unit_size: FAIL {message}", flush=True)
    sys.exit(1)


def module_base(name):
    return name.split("$", 1)[0]


def instance_path(name):
    # read_slang gives every instance a module of its own, named after its path
    return name.split("$", 1)[1].removeprefix(TOP + ".") if "$" in name else name


def load(path):
    try:
        with open(path) as text:
            stat = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return {name.lstrip("\\"): figures for name, figures in stat["modules"].items()}


class Count:
    def __init__(self, modules):
        self.modules = modules
        self.memo = {}

    def children(self, name):
        types = self.modules[name]["num_cells_by_type"]
        return sorted(cell for cell in types if cell in self.modules)

    # standard cells, flip-flops among them, and memory macros
    def own(self, name):
        figures = [0, 0, 0]
        for cell, count in self.modules[name]["num_cells_by_type"].items():
            if cell in self.modules:
                continue
            if MACRO.match(cell):
                figures[2] += count
                continue
            figures[0] += count
            if FLIP_FLOP.match(cell):
                figures[1] += count
        return tuple(figures)

    def total(self, name):
        if name not in self.memo:
            figures = list(self.own(name))
            for child in self.children(name):
                instances = self.modules[name]["num_cells_by_type"][child]
                for index, value in enumerate(self.total(child)):
                    figures[index] += instances * value
            self.memo[name] = tuple(figures)
        return self.memo[name]

    def top(self):
        tops = [name for name in self.modules if module_base(name) == TOP]
        if len(tops) != 1:
            fail(f"expected one module {TOP}, found {len(tops)}")
        return tops[0]


def flat_figures(modules):
    if len(modules) != 1:
        fail(f"the flat netlist has {len(modules)} modules")
    count = Count(modules)
    return count.own(next(iter(modules)))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def number(value):
    return f"{value:,}"


def write_rst(path, count, flat):
    top = count.top()

    # Every unit instance in the order of the unit table. Below an expanded
    # module, an instance of no unit of its own (a clock gate, the pilot
    # scrambler) counts with its parent's shared logic.
    unit_of = {base: label for label, bases in UNITS for base in bases}
    order = {label: index for index, (label, _) in enumerate(UNITS)}
    instance_rows = []

    # an expanded module takes the place of its first unit
    def rank(name):
        if module_base(name) in EXPAND:
            return min(rank(child) for child in listed(name))
        return order[unit_of[module_base(name)]]

    def listed(name):
        children = [child for child in count.children(name) if module_base(child) in unit_of]
        return sorted(children, key=lambda child: (rank(child), instance_path(child)))

    def walk(name):
        for child in listed(name):
            path = instance_path(child)
            figures = count.total(child)
            instance_rows.append([f"``{path}``", f"``{module_base(child)}``", *[number(value) for value in figures]])
            if module_base(child) in EXPAND:
                shared = list(figures)
                for below in listed(child):
                    for index, value in enumerate(count.total(below)):
                        shared[index] -= value
                instance_rows.append([f"``{path}``, shared logic", "", *[number(value) for value in shared]])
                walk(child)

    walk(top)

    # Sum the instances of each unit. The top level and the expanded modules
    # count their own cells, every other instance its cells and those below.
    sums = {label: [0, 0, 0, 0] for label, _ in UNITS}

    def assign(name, parent_unit):
        base = module_base(name)
        unit = unit_of.get(base, parent_unit)
        if unit is None:
            fail(f"module {base} belongs to no unit")
        expanded = base in EXPAND or base == TOP
        figures = count.own(name) if expanded else count.total(name)
        row = sums[unit]
        row[0] += base in unit_of
        for index, value in enumerate(figures):
            row[index + 1] += value
        if expanded:
            for child in count.children(name):
                assign(child, unit)

    assign(top, None)
    unit_rows = []
    for label, bases in UNITS:
        if sums[label][0] == 0:
            fail(f"no instance of {', '.join(bases)}")
        unit_rows.append([label, *[number(value) for value in sums[label]]])

    # the units must add up to the top level
    total = count.total(top)
    for index, value in enumerate(total):
        if sum(row[index + 1] for row in sums.values()) != value:
            fail("the units do not add up to the top level")
    unit_rows.append(["Total", "", *[number(value) for value in total]])

    lines = [
        ".. Generated by scripts/unit_size.py. Edit the script, not this file.",
        "",
        "Cells by unit",
        "=============",
        "",
        "This file is generated by ``scripts/unit_size.py``. The script synthesizes",
        "the RTL in ``rtl/`` with the Liberty, settings and steps of",
        "``flow/synth.tcl``, counts every module before the netlist is flattened,",
        "and sums each instance with the instances below it, at",
        f"``TRIAL_PHASES`` = {sums['Trial branches'][0]} as the package sets it.",
        "Cells are standard cells, clock gates included",
        "and memory macros counted apart. Flip-flops are the flip-flop cells",
        f"before the scan swap, the {sums['Reset synchronizers'][2]} of the reset synchronizers included.",
        "",
        f"The hierarchical count is {number(total[0])} cells, of which "
        f"{number(total[1])} are flip-flops.",
        f"The flat netlist of the same run has {number(flat[0])} cells and "
        f"{number(flat[1])} flip-flops.",
        "The two differ because the cleanup after the flatten sees across unit",
        "boundaries. It removes flip-flops and gates whose outputs no other unit",
        "reads, and adds tie cells and buffers on feed-throughs.",
        "",
        "Units",
        "-----",
        "",
    ]
    lines += table(["Unit", "Instances", "Cells", "Flip-flops", "Macros"], unit_rows)
    lines += [
        "",
        "Instances",
        "---------",
        "",
        "Each row counts the instance with everything below it. The shared logic",
        "of an instance that is broken down further leaves out the rows below it.",
        "",
    ]
    lines += table(["Instance", "Module", "Cells", "Flip-flops", "Macros"], instance_rows)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/unit_size")
    parser.add_argument("--output", default="doc/unit_size.rst")
    parser.add_argument("--reuse", action="store_true", help="read the counts of an earlier run")
    parser.add_argument("--flat-cells", type=int, default=None,
                        help="flat cell count that the run must reproduce, as a check against the flow")
    args = parser.parse_args()

    work = os.path.join(ROOT, args.work)
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, UNIT_SIZE_OUT=work)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    if not os.path.isdir(os.path.join(environment["FLOW_HOME"], "platforms", "asap7")):
        fail(f"no ASAP7 platform under {environment['FLOW_HOME']}")

    # synthesize with the hierarchy kept
    if not args.reuse:
        log = os.path.join(work, "yosys.log")
        print(f"unit_size: synthesizing {TOP} (log {log}), about five minutes", flush=True)
        try:
            with open(log, "w") as out:
                result = subprocess.run(["yosys", "-c", "scripts/unit_size.tcl"], cwd=ROOT, env=environment,
                                        stdout=out, stderr=subprocess.STDOUT, timeout=3600)
        except FileNotFoundError:
            fail("yosys is not installed")
        except subprocess.TimeoutExpired:
            fail("yosys ran past 3600 s")
        if result.returncode != 0:
            fail(f"yosys exited with {result.returncode}, see {log}")

    # count and write the tables
    print("unit_size: counting cells by unit", flush=True)
    count = Count(load(os.path.join(work, "modules.json")))
    flat = flat_figures(load(os.path.join(work, "flat.json")))
    if args.flat_cells is not None and flat[0] != args.flat_cells:
        fail(f"the flat count is {flat[0]} cells, not the {args.flat_cells} expected")
    total = write_rst(os.path.join(ROOT, args.output), count, flat)
    print(f"unit_size: hierarchical {total[0]} cells, {total[1]} flip-flops; "
          f"flat {flat[0]} cells, {flat[1]} flip-flops", flush=True)
    print(f"unit_size: wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
