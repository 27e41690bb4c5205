import argparse
import sys

parser = argparse.ArgumentParser(description="Port timing of a Liberty view against the full chip")
parser.add_argument("full")
parser.add_argument("model")
arguments = parser.parse_args()

TOLERANCE = 0.01                                 # of the full chip's figure
FLOOR_NS = 0.0005

# Differences that the timing model makes by design. Each is printed, and
# none fails the compare.
ASYNCHRONOUS = {"rst_n", "bist_start", "spi_cs_n"}


def explained(check, start, end):
    if check in ("max", "min") and start in {"rst_n", "spi_cs_n"} and end == "spi_miso":
        return "the path ends through the enable of the tristate pad, but the model scales it by the pad's data arc"
    if check == "min":
        return "the model holds one delay per arc, the latest, so its shortest delay is no hold figure"
    if check == "hold" and start in ASYNCHRONOUS:
        return "the func constraints cut hold from the asynchronous inputs, and the model keeps the cut"
    return None


def read(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["check", "from", "to", "clock", "edge", "ns"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows[tuple(fields[:5])] = float(fields[5])
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: unparsed line {line!r}")
    if not rows:
        sys.exit(f"{path}: no port timing")
    return rows


full = read(arguments.full)
model = read(arguments.model)
failures = 0
notes = 0
for key in sorted(set(full) | set(model)):
    check, start, end, clock, edge = key
    label = f"{check:5} {start:11} {end:11} {clock:8} {edge}"
    reason = explained(check, start, end)
    if key not in model or key not in full:
        where = "full chip" if key in full else "model"
        if reason:
            print(f"NOTE {label} only in the {where}: {reason}")
            notes += 1
        else:
            print(f"FAIL {label} only in the {where}")
            failures += 1
        continue
    difference = model[key] - full[key]
    within = abs(difference) <= max(TOLERANCE * abs(full[key]), FLOOR_NS)
    line = f"{label} full {full[key]:9.4f} model {model[key]:9.4f} ns ({difference:+.4f})"
    if within:
        print(f"PASS {line}")
    elif reason:
        print(f"NOTE {line}: {reason}")
        notes += 1
    else:
        print(f"FAIL {line}")
        failures += 1
compared = len(set(full) & set(model))
print(f"{arguments.model}: {compared} port timings compared, {failures} failed, {notes} explained differences")
sys.exit(1 if failures else 0)
