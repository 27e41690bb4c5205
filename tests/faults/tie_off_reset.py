#!/usr/bin/env python3
# Deliberate test bug for the four-state reset simulation. One flop of the
# netlist has its reset pin tied high, so it keeps an unknown value.
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import gate_sim

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("register", help="register name of the RTL, as synthesis left it before its '$' suffix")
args = parser.parse_args()

text = Path(args.netlist).read_text()
found = [(name, match) for _, name, match in gate_sim.instances(text) if name.split("$")[0] == args.register]
if len(found) != 1:
    sys.exit(f"{len(found)} flops of the register {args.register}")
name, match = found[0]
body, count = re.subn(r"\.RESET_B\((\\\S+ |[^()\s]+)\s*\)", ".RESET_B(1'b1)", match.group(3))
if count != 1:
    sys.exit(f"{name} has no reset pin")
Path(args.netlist).write_text(text[:match.start(3)] + body + text[match.end(3):])
print(f"{name}: RESET_B {gate_sim.pins(match)['RESET_B']} -> 1'b1")
