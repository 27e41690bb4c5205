#!/usr/bin/env python3
# Deliberate test bug for the scan shift simulation. The middle flop of one
# chain takes its scan input from the flop before its predecessor, so the
# chain in the netlist is one flop short of the chain table.
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import gate_sim

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("--chain", default="2")
args = parser.parse_args()

with open(args.chains, newline="") as table:
    rows = [row for row in csv.DictReader(table, delimiter="\t") if row["chain"] == args.chain]
flops = [row["instance"].replace("\\", "") for row in sorted(rows, key=lambda row: int(row["position"]))]
if len(flops) < 3:
    sys.exit(f"chain {args.chain} has {len(flops)} flops")
middle = len(flops) // 2
victim, before = flops[middle], flops[middle - 1]

text = Path(args.netlist).read_text()
cells = {name: match for _, name, match in gate_sim.instances(text)}
if victim not in cells or before not in cells:
    sys.exit(f"{victim} or {before} is not in {args.netlist}")
old_net = gate_sim.pins(cells[victim])["SCD"]
new_net = gate_sim.pins(cells[before])["SCD"]
match = cells[victim]
body, count = re.subn(r"\.SCD\(" + re.escape(old_net) + r"\s*\)", lambda _: f".SCD({new_net} )", match.group(3))
if count != 1:
    sys.exit(f"cannot rewire the scan input of {victim}")
Path(args.netlist).write_text(text[:match.start(3)] + body + text[match.end(3):])
print(f"chain {args.chain} position {middle + 1}: {victim} SCD {old_net} -> {new_net}")
