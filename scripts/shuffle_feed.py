#!/usr/bin/env python3
"""Put the feed-through buffers of a synthesized netlist in another order.

Before the synthesis stage named its feed-through buffers after their wires,
Yosys's insbuf numbered them in an order that differed from run to run: a
rebuild of release 1.0 on a second machine came out with other numbers for
them, and placed and routed differently from route-08. This script puts the
cells whose names end in ``_feed`` in another order in the file, drawn from
the given seed, names kept, so that a layout run can show whether the file
order alone moves the layout (in route-09-t8 it did not).
Nothing else in the file changes.

Usage: shuffle_feed.py --seed N NETLIST (rewritten in place)
"""

import argparse
import random
import re
import sys

CELL_START = re.compile(r"^  (\S+) (\S+) \($")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as file:
        lines = file.read().split("\n")

    # find each cell's block of lines, from its first line to the "  );" after it
    slots = []
    index = 0
    while index < len(lines):
        match = CELL_START.match(lines[index].replace("  (", " ("))
        if match:
            end = index
            while lines[end] != "  );":
                end += 1
                if end == len(lines):
                    sys.exit(f"shuffle_feed: cell at line {index + 1} has no end")
            if match.group(2).rstrip().endswith("_feed"):
                slots.append((index, end + 1))
            index = end + 1
        else:
            index += 1
    if len(slots) < 2:
        sys.exit(f"shuffle_feed: {len(slots)} feed-through buffers found, nothing to reorder")

    blocks = [lines[start:end] for start, end in slots]
    order = list(range(len(blocks)))
    random.Random(args.seed).shuffle(order)
    out = []
    previous = 0
    for (start, end), source in zip(slots, order):
        out.extend(lines[previous:start])
        out.extend(blocks[source])
        previous = end
    out.extend(lines[previous:])
    moved = sum(1 for slot, source in enumerate(order) if slot != source)

    with open(args.netlist, "w") as file:
        file.write("\n".join(out))
    print(f"shuffle_feed: {len(blocks)} feed-through buffers, {moved} moved, seed {args.seed}")


if __name__ == "__main__":
    main()
