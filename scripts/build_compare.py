#!/usr/bin/env python3
"""Compare two builds of the chip stage by stage.

usage: build_compare.py BUILD_A BUILD_B [--def-all] [--die-b]
       build_compare.py --eco ROOT_A ROOT_B

BUILD_A and BUILD_B are build/lilac_gc folders, or build/lilac_gc_b folders
with --die-b, whose stages are read from flow/die_b.mk. With --eco, ROOT_A
and ROOT_B are build folders, and the two ECO chips under them are compared:
each one's synthesized netlist and every file of its final and views
folders. Exits 1 on any difference and names the first stage that differs.
"""

import difflib
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# GDS record types whose data are dates
GDS_DATED = {0x01, 0x05}


def stage_order(die_b=False):
    order = []
    makefile_name = os.path.join("flow", "die_b.mk") if die_b else "Makefile"
    macro = "B_STAGE" if die_b else "STAGE"
    with open(os.path.join(ROOT, makefile_name)) as makefile:
        for line in makefile:
            # die B's synthesis line is a continuation, indented further
            found = re.match(r"\t" + (" *" if die_b else "") + r"\$\(" + macro + r"\) (\w+) (\S+) ", line)
            if found:
                order.append(found.group(1))
    if not order:
        sys.exit(f"no stage found in {makefile_name}")
    return order


def read_bytes(path):
    with open(path, "rb") as handle:
        return handle.read()


def gds_without_dates(path):
    data = bytearray(read_bytes(path))
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            sys.exit(f"{path}: bad GDS record at byte {offset}")
        if data[offset + 2] in GDS_DATED:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    if offset != len(data):
        sys.exit(f"{path}: GDS ends inside a record")
    return bytes(data)


def text_lines(path):
    lines = []
    with open(path, errors="replace") as handle:
        for line in handle:
            # Headers that carry the date of writing
            if re.match(r"\s*(\*DATE|date\s*:|\s*date\s*\(|# Date|// Generated on)", line, re.I):
                continue
            lines.append(line)
    return lines


def write_def(odb, def_path):
    script = f"read_db {odb}\nwrite_def {def_path}\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", handle.name],
                            capture_output=True, text=True)
    os.unlink(handle.name)
    if result.returncode != 0 or not os.path.exists(def_path):
        sys.exit(f"write_def failed on {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def first_lines_apart(lines_a, lines_b, count=6):
    diff = list(difflib.unified_diff(lines_a, lines_b, n=0, lineterm=""))
    changed = [line for line in diff if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    return len(changed), [line.rstrip("\n") for line in changed[:count]]


def compare_file(path_a, path_b):
    """Return None when equal, else a short description."""
    for path in (path_a, path_b):
        if not os.path.exists(path):
            return f"missing {path}"
    if read_bytes(path_a) == read_bytes(path_b):
        return None
    if path_a.endswith(".gds"):
        if gds_without_dates(path_a) == gds_without_dates(path_b):
            return None
        return "GDS differs apart from its dates"
    if path_a.endswith(".odb"):
        return "database bytes differ"
    lines_a = text_lines(path_a)
    lines_b = text_lines(path_b)
    if lines_a == lines_b:
        return None
    changed, sample = first_lines_apart(lines_a, lines_b)
    return f"{changed} lines differ, first: " + " | ".join(sample)


def folder_rows(build_a, build_b, folder, label):
    """Rows for every file of one folder of both builds, pictures left out."""
    rows = []
    names = set()
    for build in (build_a, build_b):
        path = os.path.join(build, folder)
        if not os.path.isdir(path):
            sys.exit(f"missing {path}")
        names |= {name for name in os.listdir(path) if os.path.isfile(os.path.join(path, name))}
    for name in sorted(names):
        if name.endswith(".png"):
            continue
        rows.append((label, f"{folder}/{name}", compare_file(os.path.join(build_a, folder, name),
                                                             os.path.join(build_b, folder, name))))
    return rows


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    flags = [arg for arg in sys.argv[1:] if arg.startswith("--")]
    unknown = set(flags) - {"--def-all", "--die-b", "--eco"}
    if unknown or len(args) != 2:
        sys.exit(__doc__)
    def_all = "--def-all" in flags
    build_a, build_b = args
    rows = []

    if "--eco" in flags:
        # ECO CHIPS
        for eco in ("eco1", "eco2"):
            name = f"{eco}/synth/lilac_gc.v"
            rows.append((eco, name, compare_file(os.path.join(build_a, name), os.path.join(build_b, name))))
            for folder in ("final", "views"):
                rows += folder_rows(build_a, build_b, f"{eco}/{folder}", eco)
    else:
        # FLOW STAGES
        for stage in stage_order("--die-b" in flags):
            files = [f"{stage}.odb"]
            if stage == "synth":
                files.insert(0, "synth/lilac_gc.v")
            for corner in ("slow", "fast"):
                if os.path.exists(os.path.join(build_a, f"{stage}_{corner}.spef")):
                    files.append(f"{stage}_{corner}.spef")
            for name in files:
                rows.append((stage, name, compare_file(os.path.join(build_a, name), os.path.join(build_b, name))))

        # FINISHED CHIP AND VIEWS
        for folder in ("final", "views"):
            rows += folder_rows(build_a, build_b, folder, folder)

    # DEF OF DIFFERING DATABASES
    first_db = True
    with tempfile.TemporaryDirectory() as scratch:
        for index, (stage, name, result) in enumerate(rows):
            if result != "database bytes differ" or not (first_db or def_all):
                continue
            first_db = False
            def_a = os.path.join(scratch, "a.def")
            def_b = os.path.join(scratch, "b.def")
            write_def(os.path.join(build_a, name), def_a)
            write_def(os.path.join(build_b, name), def_b)
            lines_a = text_lines(def_a)
            lines_b = text_lines(def_b)
            if lines_a == lines_b:
                rows[index] = (stage, name, "database bytes differ, DEF equal")
            else:
                changed, sample = first_lines_apart(lines_a, lines_b)
                rows[index] = (stage, name, f"DEF: {changed} lines differ, first: " + " | ".join(sample))

    # REPORT
    first = None
    for stage, name, result in rows:
        print(f"{stage:14} {name:40} {'equal' if result is None else 'DIFFERS ' + result}")
        if result is not None and first is None:
            first = stage
    if first is None:
        print(f"PASS: {len(rows)} results equal")
        return 0
    count = sum(1 for row in rows if row[2] is not None)
    print(f"FAIL: first stage that differs is {first}, {count} of {len(rows)} results differ")
    return 1


if __name__ == "__main__":
    sys.exit(main())
