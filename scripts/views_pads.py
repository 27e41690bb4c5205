import re
import sys

pads_path, document_path = sys.argv[1], sys.argv[2]
SIDES = ["west", "east", "north", "south"]
SUPPLY_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss", "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}

# PIN ORDER
# The table of the interface document: a slot per row, then one cell per side.
text = open(document_path).read()
section = re.search(r"\nPin order\n~+\n(.*?)\n\S[^\n]*\n~+\n", text, re.S)
if not section:
    sys.exit(f"{document_path}: no Pin order section")
expected = {}
slot = None
column = 0
for line in section.group(1).splitlines():
    row = re.match(r"^   \* - (\d+)$", line)
    cell = re.match(r"^     - (.*)$", line)
    if row:
        slot = int(row.group(1))
        column = 0
    elif cell and slot is not None:
        expected[(SIDES[column], slot)] = cell.group(1).replace("`", "")
        column += 1
if len(expected) != 64:
    sys.exit(f"{document_path}: {len(expected)} slots read from the pin order, 64 expected")

# PAD LIST
listed = {}
with open(pads_path) as file:
    lines = [line.rstrip("\n") for line in file if not line.startswith("#")]
if not lines or lines[0].split("\t") != ["side", "slot", "pin", "pad", "cell", "net", "bond_x_um", "bond_y_um"]:
    sys.exit(f"{pads_path}: unexpected header")
for line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != 8 or fields[0] not in SIDES:
        sys.exit(f"{pads_path}: unparsed line {line!r}")
    key = (fields[0], int(fields[1]))
    if key in listed:
        sys.exit(f"{pads_path}: slot {key} listed twice")
    listed[key] = {"pin": fields[2], "pad": fields[3], "cell": fields[4], "net": fields[5],
                   "x": float(fields[6]), "y": float(fields[7])}

# COMPARE
failures = []
for key in sorted(set(expected) | set(listed)):
    if key not in listed or key not in expected:
        failures.append(f"{key[0]} slot {key[1]} only in the {'pin order' if key in expected else 'pad list'}")
        continue
    entry = listed[key]
    if entry["pin"] != expected[key]:
        failures.append(f"{key[0]} slot {key[1]}: {entry['pin']} ({entry['pad']}), pin order has {expected[key]}")
    supply = SUPPLY_CELLS.get(expected[key])
    if (supply and entry["cell"] != supply) or (not supply and entry["cell"] in SUPPLY_CELLS.values()):
        failures.append(f"{key[0]} slot {key[1]}: {expected[key]} on a {entry['cell']}")

# Slots must follow the bond pads: south to north on west and east, west to
# east on north and south, each side on its own edge.
for side in SIDES:
    entries = [listed[(side, slot)] for slot in range(1, 17) if (side, slot) in listed]
    along = [entry["y"] if side in ("west", "east") else entry["x"] for entry in entries]
    across = {entry["x"] if side in ("west", "east") else entry["y"] for entry in entries}
    if along != sorted(along) or len(set(along)) != len(along):
        failures.append(f"{side}: bond pads out of slot order {along}")
    if len(across) != 1:
        failures.append(f"{side}: bond pads off one line {sorted(across)}")
for failure in failures:
    print(f"FAIL {failure}")
print(f"{pads_path}: {len(listed)} pads against the pin order, {len(failures)} faults")
sys.exit(1 if failures else 0)
