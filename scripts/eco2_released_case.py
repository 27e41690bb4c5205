"""Runs one case of the release 1.2 bench in Verilator on the RTL of release 1.1 or 1.2.

The bench, its cases and the sources other than rtl/ come from the copy that
make eco2-src builds (build/eco2/src). With --rtl 1.1 the RTL is release
1.1's copy from make eco1-src (build/eco1/src/rtl), so a case of change 2
shows what it does on the chip without the fix. The bench's own failure
lines are printed, and the script exits 0 only when the case passes.

    python3 scripts/eco2_released_case.py handshake --rtl 1.1
    python3 scripts/eco2_released_case.py handshake_rescan --rtl 1.2 [--cases FOLDER]

--cases runs the case from another folder of cases, such as a changed copy.
The pad and clock-gate cells come from scripts/eco1_mutant_cells.v, as in
scripts/eco1_mutants.py.
"""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eco1_mutants import CELLS, PERIOD_NS  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SRC = ROOT / "build/eco2/src"
DESIGN = ROOT / "eco/change2/design.json"
RTL = {"1.1": ROOT / "build/eco1/src/rtl", "1.2": SRC / "rtl"}
OUT = ROOT / "build/eco2/released_case"
RUN_SECONDS = 120


def bench_files(rtl_dir):
    """The design and bench files of change 2, with rtl/ taken from rtl_dir."""
    design = json.loads(DESIGN.read_text())
    files = []
    for path in design["files"] + design["bench"]["files"]:
        full = ROOT / path
        if full.parent == SRC / "rtl":
            full = rtl_dir / full.name
        files.append(str(full))
    return files


def build(rtl_dir, work, extra=()):
    """Builds the bench in work/obj. Returns an error text, or None."""
    shutil.rmtree(work / "obj", ignore_errors=True)
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "lilac_gc_tb", "-Mdir", str(work / "obj"), "-j", "2", str(CELLS)]
    command += bench_files(rtl_dir) + [str(path) for path in extra]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    return f"build failed, see {work / 'build.log'}" if result.returncode else None


def run(work, case, cases=None):
    """Runs one case. Returns the verdict (pass, fail or timeout), the output and the run time."""
    command = [str(work / "obj/Vlilac_gc_tb"), f"+test={case}"]
    if cases:
        command.append(f"+cases={cases}")
    command.append(f"+period_ns={PERIOD_NS}")
    started = time.monotonic()
    try:
        sim = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return "timeout", f"no end within {RUN_SECONDS} s", time.monotonic() - started
    seconds = time.monotonic() - started
    output = sim.stdout + sim.stderr
    (work / f"{case}.log").write_text(output)
    lines = [line for line in sim.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    return ("pass" if passed else "fail"), output, seconds


def bench_lines(output):
    return [line for line in output.splitlines() if line.startswith("BENCH")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case")
    parser.add_argument("--rtl", choices=sorted(RTL), default="1.1")
    parser.add_argument("--cases", help="folder of the cases, relative to the project's root")
    args = parser.parse_args()
    for folder in (RTL[args.rtl], SRC / "tb"):
        if not folder.is_dir():
            sys.exit(f"eco2_released_case: {folder} missing; run make eco2-src")

    work = OUT / args.rtl
    error = build(RTL[args.rtl], work)
    if error:
        sys.exit(f"eco2_released_case: {error}")
    verdict, output, seconds = run(work, args.case, args.cases)
    for line in bench_lines(output) if verdict != "timeout" else [output]:
        print(line)
    print(f"eco2_released_case: {args.case} on the release {args.rtl} RTL: {verdict} in {seconds:.1f} s")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
