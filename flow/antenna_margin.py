#!/usr/bin/env python3
import re
import sys

NET = re.compile(r"Net:\s+(\S+)")
PIN = re.compile(r"\s+Pin:\s+(\S+) \((\S+)\)")
LAYER = re.compile(r"\s+Layer:\s+(\S+)")
RATIO = re.compile(r"\s+Cumulative area ratio:\s+([\d.]+)")
REQUIRED = re.compile(r"\s+Required ratio:\s+([\d.]+) \(Cumulative area\)")

report, cell_limit, macro_limit, macros = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4:]

# GATE-ONLY RATIOS
# A layer on which the net has not yet reached its driver keeps the bare
# limit of 200, the others get the diffusion's much larger one.
worst = {}
pin = master = layer = None
previous = ""
for line in open(report):
    match = PIN.match(line)
    if match:
        pin, master = match.groups()
    match = LAYER.match(line)
    if match:
        layer = match.group(1)
    match = REQUIRED.match(line)
    if match and float(match.group(1)) == 200.0 and "Metal" in layer:
        ratio = float(RATIO.match(previous).group(1))
        if ratio > worst.get(pin, (0.0, ""))[0]:
            worst[pin] = (ratio, master)
    previous = line

if not worst:
    sys.exit(f"no gate-only ratio read from {report}")

# PINS OVER THE MARGIN
for pin, (ratio, master) in sorted(worst.items()):
    limit = macro_limit if master in macros else cell_limit
    if ratio > limit:
        instance, _, terminal = pin.rpartition("/")
        print(instance, terminal, f"{ratio:.1f}")
