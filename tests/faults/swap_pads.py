#!/usr/bin/env python3
# Deliberate test bug for the pin-order compare. Two slots of one side trade
# their pads in the pad list, while the bond pad positions stay.
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("pads")
parser.add_argument("side")
parser.add_argument("slots", nargs=2)
args = parser.parse_args()

lines = Path(args.pads).read_text().splitlines()
found = [index for index, line in enumerate(lines)
         if line.split("\t")[:2] in ([args.side, args.slots[0]], [args.side, args.slots[1]])]
if len(found) != 2:
    sys.exit(f"{args.pads}: {len(found)} of the two slots found")
first, second = (lines[index].split("\t") for index in found)
first[2:6], second[2:6] = second[2:6], first[2:6]
lines[found[0]], lines[found[1]] = "\t".join(first), "\t".join(second)
Path(args.pads).write_text("\n".join(lines) + "\n")
print(f"{args.side} slots {args.slots[0]} and {args.slots[1]}: {first[2]} and {second[2]}")
