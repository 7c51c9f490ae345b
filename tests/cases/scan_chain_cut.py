#!/usr/bin/env python3
"""Scan chain 7 cut at its hundredth stage: the scan input of that flip-flop is tied low."""

import re
import sys

CHAIN = 7
STAGE = 100

netlist, chains = sys.argv[1], sys.argv[2]

# name of the stage from the chain list
stages = []
current = None
with open(chains) as text:
    for line in text:
        head = re.match(r"^chain (\d+) ", line)
        if head:
            current = int(head[1])
        elif current == CHAIN and line.strip() and not line.startswith("#"):
            stages.append(line.split()[0])
name = stages[STAGE].replace("\\", "")

# tie the scan input of that instance low
with open(netlist) as text:
    source = text.read()
pattern = re.compile(r"(^ \w+ (?:\\" + re.escape(name) + r" |" + re.escape(name) + r") \((?:[^;]*?))\.SI\([^)]*\)", re.M)
source, count = pattern.subn(r"\1.SI(1'b0)", source)
if count != 1:
    sys.exit(f"scan_chain_cut: found {count} instances named {name}")
with open(netlist, "w") as out:
    out.write(source)
print(f"scan_chain_cut: chain {CHAIN} cut at stage {STAGE}, {name}/SI tied low")
