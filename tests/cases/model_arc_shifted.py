#!/usr/bin/env python3
# Timing model with one arc shifted
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--in", dest="source", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--type", required=True)
parser.add_argument("--shift", type=float, required=True)
args = parser.parse_args()

text = open(args.source).read()
start = text.find(f'pin("{args.pin}")')
if start < 0:
    sys.exit(f"model_arc_shifted: no pin {args.pin} in {args.source}")
arc = re.compile(r'timing_type : ' + args.type + r';\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)')
match = arc.search(text, start)
if not match or text.find('pin("', start + 1, match.start()) >= 0:
    sys.exit(f"model_arc_shifted: no {args.type} arc on {args.pin}")

# move the rising data constraint later
value = float(match.group(1))
text = text[:match.start(1)] + f"{value + args.shift:.5f}" + text[match.end(1):]
open(args.out, "w").write(text)
print(f"model_arc_shifted: {args.pin} {args.type} rise {value:.2f} -> {value + args.shift:.2f} ps in {args.out}")
