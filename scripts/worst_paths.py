#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import textwrap
from pathlib import Path

MODES = ["func", "mbist", "shift"]
SHOWN = 3
NEAR_NS = 0.2
BEGIN = ".. worst paths: generated from here"
END = ".. worst paths: generated up to here"

NUMBER = re.compile(r"-?\d+(\.\d+)?$")
CLOCK_EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)$")
CLOCK_LABELS = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"}
ADJUSTMENTS = {"clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
               "library recovery time", "library removal time", "output external delay", "max_delay", "min_delay"}
BUFFER = re.compile(r"\(sg13g2_(buf|inv)_\d+\)$")

parser = argparse.ArgumentParser(description="Excerpts of the worst setup and hold paths of a sign-off run.")
parser.add_argument("--run", required=True, help="the run's number in runs/, as the record names it (09)")
parser.add_argument("--signoff", default="build/signoff/lilac_gc", help="the sign-off run's output folder")
parser.add_argument("--out", default="runs/worst_paths.rst")
args = parser.parse_args()


class Unreadable(Exception):
    pass


Row = collections.namedtuple("Row", "numbers edge text line")
TimingPath = collections.namedtuple("TimingPath", "start start_kind end end_kind group kind rows slack")


def row_of(line, where):
    words = line.split()
    count = 0
    while count < len(words) and NUMBER.match(words[count]):
        count += 1
    edge = words[count] if count < len(words) and words[count] in ("^", "v") else ""
    text = " ".join(words[count + bool(edge):])
    if not count or not text:
        raise Unreadable(f"{where}: unparsed line: {line.strip()}")
    return Row([float(word) for word in words[:count]], edge, text, line.rstrip())


# REPORT
# A path is its header, the table up to the slack, and a blank line.
def read_paths(path, kind):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    lines = path.read_text().splitlines()
    paths = []
    number = 0
    while number < len(lines):
        if not lines[number].strip():
            number += 1
            continue
        header = {}
        while number < len(lines) and not lines[number].startswith("Fanout"):
            line = lines[number]
            match = re.match(r"(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
            if match:
                header[match.group(1)] = match.group(2).strip()
                last = match.group(1)
            elif line.startswith(" ") and line.strip().startswith("(") and header:
                header[last] += " " + line.strip()
            elif line.strip():
                raise Unreadable(f"{path}:{number + 1}: unparsed line: {line.strip()}")
            number += 1
        if set(header) != {"Startpoint", "Endpoint", "Path Group", "Path Type"} or number >= len(lines):
            raise Unreadable(f"{path}:{number}: path header incomplete")
        if not re.fullmatch(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description", lines[number].strip()):
            raise Unreadable(f"{path}:{number + 1}: unparsed line: {lines[number].strip()}")
        number += 1
        rows = []
        slack = None
        while number < len(lines) and slack is None:
            line = lines[number]
            number += 1
            if not line.strip() or re.fullmatch(r"-+", line.strip()):
                continue
            row = row_of(line, f"{path}:{number}")
            match = re.fullmatch(r"slack \((MET|VIOLATED)\)", row.text)
            if match:
                slack = row.numbers[-1]
            else:
                rows.append(row)
        if slack is None:
            raise Unreadable(f"{path}: the last path has no slack line")
        start, _, start_kind = header["Startpoint"].partition(" ")
        end, _, end_kind = header["Endpoint"].partition(" ")
        if header["Path Type"] != kind:
            raise Unreadable(f"{path}: a path of type {header['Path Type']}, {kind} expected")
        paths.append(TimingPath(start, start_kind.strip("()"), end, end_kind.strip("()"),
                                header["Path Group"], kind, rows, slack))
    if len(paths) < SHOWN:
        raise Unreadable(f"{path}: {len(paths)} paths, at least {SHOWN} expected")
    return paths


def is_clock_row(row):
    return bool(CLOCK_EDGE.fullmatch(row.text)) or row.text in CLOCK_LABELS or bool(row.edge)


# LAUNCH, DATA AND CAPTURE
# The clock tree is cut at the startpoint's clock pin (or, from a port, at
# its external delay) and at the endpoint's clock pin.
def split(path, where):
    texts = [row.text for row in path.rows]
    if texts.count("data arrival time") != 2 or texts.count("data required time") != 2:
        raise Unreadable(f"{where}: {path.end}: no single data arrival and required time")
    arrival_at = texts.index("data arrival time")
    required_at = texts.index("data required time")
    launch = path.rows[:arrival_at]
    capture = path.rows[arrival_at + 1:required_at]
    closing = path.rows[required_at:]

    start = next((index for index, row in enumerate(launch)
                  if row.text == "input external delay" or row.text.startswith(path.start + "/")), None)
    if start is None:
        raise Unreadable(f"{where}: {path.end}: startpoint {path.start} not found in the path")
    clock_rows = launch[:start + 1] if launch[start].text.startswith(path.start + "/") else launch[:start]
    data_rows = launch[len(clock_rows):]
    for row in launch:
        if not (row.edge or CLOCK_EDGE.fullmatch(row.text) or row.text in CLOCK_LABELS):
            raise Unreadable(f"{where}: unparsed line: {row.line.strip()}")

    captured = 0
    while captured < len(capture) and is_clock_row(capture[captured]):
        captured += 1
    for row in capture[captured:]:
        if row.text not in ADJUSTMENTS:
            raise Unreadable(f"{where}: unparsed line: {row.line.strip()}")
    labels = [row.text for row in closing]
    if labels != ["data required time", "data required time", "data arrival time"]:
        raise Unreadable(f"{where}: {path.end}: unexpected summary {labels}")
    required, arrival = closing[1].numbers[-1], closing[2].numbers[-1]
    margin = required + arrival if path.kind == "max" else -(required + arrival)
    if abs(margin - path.slack) > 0.00015:
        raise Unreadable(f"{where}: {path.end}: slack {path.slack} does not follow from required {required} "
                         f"and arrival {-arrival}")
    return clock_rows, data_rows, capture[:captured], capture[captured:], required, -arrival


def clock_summary(side, rows):
    if not rows:
        return [f"{side}: no clock (a bounded path)"]
    pin = rows[-1]
    where = pin.text.split(" (")[0] if pin.edge else pin.text
    if not CLOCK_EDGE.fullmatch(rows[0].text):
        return [f"{side}: {pin.numbers[-1]:.4f} ns at {where}, clock latency not counted (a bounded path)"]
    left_out = f"{len(rows)} line{'s' if len(rows) > 1 else ''} of the clock path left out"
    return [f"{side}: {rows[0].text} at {rows[0].numbers[-1]:.4f} ns, "
            f"{pin.numbers[-1]:.4f} ns at {where} ({left_out})"]


# Lines that a path shares with the first one shown from the same startpoint
# are replaced by a note.
def excerpt(path, where, first):
    launch, data, capture, adjustments, required, arrival = split(path, where)
    lines = clock_summary("launch ", launch)
    shared = 0
    if first is not None:
        first_data, first_index = first
        while shared < min(len(data), len(first_data)) - 1 and data[shared].line == first_data[shared].line:
            shared += 1
    if shared > 2:
        last = data[shared - 1].text.split(" (")[0]
        lines.append(f"   ({shared} lines as in path {first_index}, through {last})")
        lines += [row.line for row in data[shared:]]
    else:
        lines += [row.line for row in data]
    lines.append(f"{'':40}{arrival:>9.4f}   data arrival time")
    lines += clock_summary("capture", capture)
    lines += [row.line for row in adjustments]
    lines.append(f"{'':40}{required:>9.4f}   data required time")
    lines.append(f"{'':40}{path.slack:>9.4f}   slack")
    cells = [row for row in data if row.edge and re.search(r"\(sg13g2_\w+\)$", row.text)
             and len(row.numbers) == 5]
    buffers = [row for row in cells if BUFFER.search(row.text)]
    before = launch + [row for row in data if row.text == "input external delay"]
    launched = before[-1].numbers[-1] if before else 0.0
    delay = arrival - launched
    share = sum(row.numbers[3] for row in buffers)
    through = f"Data path {delay:.3f} ns through {len(cells)} cell{'s' if len(cells) != 1 else ''}"
    if buffers:
        summary = f"{through}, of which buffers and inverters ({len(buffers)}) take {share:.3f} ns."
    else:
        summary = f"{through}, none of them a buffer or inverter."
    return lines, summary, data


# ENDPOINT SLACKS
# sta.tsv holds every endpoint's slack and the worst of each side, and ends
# with a line of its own, so a cut-off table shows.
def read_slacks(path, side):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    slacks = collections.defaultdict(list)
    worst = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or not NUMBER.match(fields[4]):
                raise Unreadable(f"{path}:{number}: unparsed line")
            if fields[1] == side:
                slacks[fields[5]].append(float(fields[4]))
        elif fields[0] == "worst":
            if len(fields) != 3 or not NUMBER.match(fields[2]):
                raise Unreadable(f"{path}:{number}: unparsed line")
            if fields[1] == side:
                worst = float(fields[2])
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise Unreadable(f"{path}: no end line, the table is cut off")
    if worst is None or not slacks:
        raise Unreadable(f"{path}: no {side} slacks")
    lowest = min(min(values) for values in slacks.values())
    if abs(lowest - worst) > 1e-6:
        raise Unreadable(f"{path}: worst {side} slack {worst} but the lowest endpoint has {lowest}")
    near = sum(1 for values in slacks.values() if min(values) <= worst + NEAR_NS)
    return worst, near, len(slacks)


def corner_folder(mode, role):
    found = sorted(Path(args.signoff, "timing", mode).glob(f"{role}_*"))
    if len(found) != 1:
        raise Unreadable(f"{args.signoff}/timing/{mode}: {len(found)} {role} corners, one expected")
    return found[0]


# RECORD
def fill(paragraph, indent=""):
    return textwrap.fill(paragraph, width=100, subsequent_indent=indent, break_long_words=False,
                         break_on_hyphens=False)


def generated():
    report = Path(args.signoff, "report.json")
    try:
        version = json.loads(report.read_text())["version"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{report}: no signoff version ({error})")
    text = [BEGIN, "", fill(
        f"The part up to the analysis below is generated by ``scripts/worst_paths.py`` from the timing "
        f"reports of run {args.run} (``{args.signoff}/timing``, signoff {version}). It is written again with "
        f"``python3 scripts/worst_paths.py --run NN``, and the analysis is kept."), "", fill(
        f"For every mode the three worst setup paths at the slow corner and the three worst hold paths at "
        f"the fast corner are shown from ``setup.rpt`` and ``hold.rpt``, with the clock tree cut to the "
        f"arrival at the startpoint's and the endpoint's clock pin. Every check of a side counts "
        f"(recovery, removal, port and bounded paths too). The endpoints within {NEAR_NS} ns of the "
        f"worst are counted from ``sta.tsv``, which holds every endpoint's slack."), ""]
    table = []
    sections = []
    shown = {}
    for mode in MODES:
        part = []
        row = [f"``{mode}``"]
        for role, side, report_name, title in (("slow", "max", "setup.rpt", "Setup"),
                                               ("fast", "min", "hold.rpt", "Hold")):
            folder = corner_folder(mode, role)
            paths = sorted(read_paths(folder / report_name, side), key=lambda path: path.slack)
            worst, near, total = read_slacks(folder / "sta.tsv", side)
            if abs(round(worst, 4) - paths[0].slack) > 0.00015:
                raise Unreadable(f"{folder}: {report_name} has {paths[0].slack} as its worst path, "
                                 f"sta.tsv {worst}")
            row += [f"{worst:+.4f}", f"{near} of {total}"]
            heading = f"{title} at {folder.name}"
            part += [heading, "~" * len(heading), ""]
            first = {}
            for index, path in enumerate(paths[:SHOWN], start=1):
                lines, summary, data = excerpt(path, f"{folder / report_name}", first.get(path.start))
                first.setdefault(path.start, (data, index))
                part += [fill(f"Path {index} runs from ``{path.start}`` to ``{path.end}`` ({path.group}, "
                              f"{path.end_kind or 'register'}), slack {path.slack:+.4f} ns. {summary}"),
                         "", "::", ""]
                part += ["   " + line for line in lines] + [""]
        table.append(row)
        same = next((other for other, lines in shown.items() if lines == part), None)
        sections += [mode, "-" * len(mode), ""]
        sections += [f"The paths are the same as in ``{same}``, line for line.", ""] if same else part
        shown[mode] = part
    text += [".. list-table::", "   :header-rows: 1", ""]
    header = ["mode", "worst setup at slow (ns)", f"endpoints within {NEAR_NS} ns",
              "worst hold at fast (ns)", f"endpoints within {NEAR_NS} ns"]
    for row in [header] + table:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    text.append("")
    return "\n".join(text + sections + [END])


try:
    body = generated()
except Unreadable as error:
    print(f"FAIL {error}")
    sys.exit(1)

out = Path(args.out)
if out.exists():
    old = out.read_text()
    if old.count(BEGIN) != 1 or old.count(END) != 1 or old.index(BEGIN) > old.index(END):
        print(f"FAIL {out}: the markers of the generated part are missing or repeated")
        sys.exit(1)
    new = old[:old.index(BEGIN)] + body + old[old.index(END) + len(END):]
else:
    new = "Worst paths\n===========\n\n" + body + "\n"
partial = out.with_name(out.name + ".partial")
partial.write_text(new)
partial.replace(out)
print(f"{out}: run {args.run}, {len(MODES)} modes")
