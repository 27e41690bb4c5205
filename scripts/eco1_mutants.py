"""Mutants of change 1's new logic, each run against the bench case clamp_flag.

Change 1 adds the clamp flag (STATUS bit 6) and the ID 0x4C470002 (Lilac-GC
specification, Clamp flag and Revisions). Signoff's mutant draw on the level
lilac_gc_eco1 is taken over the whole patched RTL, so it may hold no mutant
of these few lines. This script makes one mutant for each operator, constant,
condition and connection of the new logic in the patched copy under
build/eco1/src (make eco1-src), builds the patched bench with each in
Verilator and runs the case clamp_flag. A mutant is caught when the run does
not end in BENCH PASS. The script fails when the unchanged design does not
pass, when a mutant's text is not found exactly once, or when a mutant
survives, unless it is listed in PROVED_EQUIVALENT with the proof that
shows it equivalent.

    python3 scripts/eco1_mutants.py [--jobs N] [--only NAME,...] [--equivalent]

--equivalent adds a mutant that changes nothing a simulation can see (the
operands of the clamping OR swapped); it must survive, so that run must fail.
The pad and clock-gate cells come from scripts/eco1_mutant_cells.v, our own
function-only models; the SRAM macros from the bench's own models.
"""

import argparse
import json
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRC = ROOT / "build/eco1/src"
OUT = ROOT / "build/eco1/mutants"
CELLS = ROOT / "scripts/eco1_mutant_cells.v"
CASE = "clamp_flag"
PERIOD_NS = 9.259
RUN_SECONDS = 120

# name, file under rtl/, text in the patched copy, mutated text
MUTANTS = [
    ("clamping_above_only", "gc_adapter_tap.sv",
     "tap_state == TAP_APPLY_LOW && (above || below);",
     "tap_state == TAP_APPLY_LOW && (above);"),
    ("clamping_below_only", "gc_adapter_tap.sv",
     "tap_state == TAP_APPLY_LOW && (above || below);",
     "tap_state == TAP_APPLY_LOW && (below);"),
    ("clamping_and", "gc_adapter_tap.sv",
     "tap_state == TAP_APPLY_LOW && (above || below);",
     "tap_state == TAP_APPLY_LOW && (above && below);"),
    ("clamping_any_state", "gc_adapter_tap.sv",
     "tap_state == TAP_APPLY_LOW && (above || below);",
     "(above || below);"),
    ("clamping_other_state", "gc_adapter_tap.sv",
     "tap_state == TAP_APPLY_LOW && (above || below);",
     "tap_state == TAP_IDLE && (above || below);"),
    ("clamping_not_state", "gc_adapter_tap.sv",
     "tap_state == TAP_APPLY_LOW && (above || below);",
     "tap_state != TAP_APPLY_LOW && (above || below);"),
    ("clamping_zero", "gc_adapter_tap.sv",
     "tap_state == TAP_APPLY_LOW && (above || below);",
     "1'b0;"),
    ("clamping_or", "gc_adapter_tap.sv",
     "tap_state == TAP_APPLY_LOW && (above || below);",
     "tap_state == TAP_APPLY_LOW || (above || below);"),
    ("flag_reset_one", "gc_adapter.sv",
     "if (!rst_n) begin\n      clamped <= 1'b0;",
     "if (!rst_n) begin\n      clamped <= 1'b1;"),
    ("flag_no_reset", "gc_adapter.sv",
     "if (!rst_n) begin\n      clamped <= 1'b0;",
     "if (!rst_n) begin\n      clamped <= clamped;"),
    ("flag_never_cleared", "gc_adapter.sv",
     "end else if (state == ST_LEVEL) begin\n      clamped <= 1'b0;",
     "end else if (1'b0) begin\n      clamped <= 1'b0;"),
    ("flag_cleared_in_idle", "gc_adapter.sv",
     "end else if (state == ST_LEVEL) begin\n      clamped <= 1'b0;",
     "end else if (state == ST_IDLE) begin\n      clamped <= 1'b0;"),
    ("flag_cleared_at_start", "gc_adapter.sv",
     "end else if (state == ST_LEVEL) begin\n      clamped <= 1'b0;",
     "end else if (state == ST_START) begin\n      clamped <= 1'b0;"),
    ("flag_cleared_at_sign", "gc_adapter.sv",
     "end else if (state == ST_LEVEL) begin\n      clamped <= 1'b0;",
     "end else if (state == ST_SIGN) begin\n      clamped <= 1'b0;"),
    ("flag_clear_sets", "gc_adapter.sv",
     "end else if (state == ST_LEVEL) begin\n      clamped <= 1'b0;",
     "end else if (state == ST_LEVEL) begin\n      clamped <= 1'b1;"),
    ("flag_never_set", "gc_adapter.sv",
     "end else if (tap_clamping) begin\n      clamped <= 1'b1;",
     "end else if (1'b0) begin\n      clamped <= 1'b1;"),
    ("flag_set_clears", "gc_adapter.sv",
     "end else if (tap_clamping) begin\n      clamped <= 1'b1;",
     "end else if (tap_clamping) begin\n      clamped <= 1'b0;"),
    ("flag_set_inverted", "gc_adapter.sv",
     "end else if (tap_clamping) begin\n      clamped <= 1'b1;",
     "end else if (!tap_clamping) begin\n      clamped <= 1'b1;"),
    ("flag_set_first", "gc_adapter.sv",
     "end else if (state == ST_LEVEL) begin\n      clamped <= 1'b0;\n    end else if (tap_clamping) begin\n      clamped <= 1'b1;",
     "end else if (tap_clamping) begin\n      clamped <= 1'b1;\n    end else if (state == ST_LEVEL) begin\n      clamped <= 1'b0;"),
    ("status_bit_zero", "gc_regs.sv",
     "register_rdata[6] = clamped;",
     "register_rdata[6] = 1'b0;"),
    ("status_bit_one", "gc_regs.sv",
     "register_rdata[6] = clamped;",
     "register_rdata[6] = 1'b1;"),
    ("status_bit_inverted", "gc_regs.sv",
     "register_rdata[6] = clamped;",
     "register_rdata[6] = !clamped;"),
    ("status_bit_moved", "gc_regs.sv",
     "register_rdata[6] = clamped;",
     "register_rdata[7] = clamped;"),
    ("regs_flag_unconnected", "lilac_gc_core.sv",
     ".clamped           (clamped),",
     ".clamped           (1'b0),"),
    ("adapter_flag_unconnected", "gc_adapter.sv",
     ".clamping   (tap_clamping)",
     ".clamping   ()"),
    ("id_old", "gc_pkg.sv",
     "CHIP_ID = 32'h4C47_0002;",
     "CHIP_ID = 32'h4C47_0001;"),
    ("id_bit_0", "gc_pkg.sv",
     "CHIP_ID = 32'h4C47_0002;",
     "CHIP_ID = 32'h4C47_0003;"),
    ("id_bit_2", "gc_pkg.sv",
     "CHIP_ID = 32'h4C47_0002;",
     "CHIP_ID = 32'h4C47_0006;"),
    ("id_bit_16", "gc_pkg.sv",
     "CHIP_ID = 32'h4C47_0002;",
     "CHIP_ID = 32'h4C46_0002;"),
]

# Survivors shown equivalent by a proof of their own, which make eco1-mutants
# runs beside this script. A listed mutant that survives is reported as such
# and does not fail this script; any other survivor does.
PROVED_EQUIVALENT = {
    "flag_set_first": "scripts/eco1_mutant_proof.py (clear and set are never due in one cycle)",
}

EQUIVALENT = ("equivalent_or_swapped", "gc_adapter_tap.sv",
              "tap_state == TAP_APPLY_LOW && (above || below);",
              "tap_state == TAP_APPLY_LOW && (below || above);")


def bench_files(rtl_dir):
    design = json.loads((ROOT / "eco/design.json").read_text())
    files = []
    for path in design["files"] + design["bench"]["files"]:
        full = ROOT / path
        if full.parent == SRC / "rtl":
            full = rtl_dir / full.name
        files.append(str(full))
    return files


def run(name, mutant):
    """Build the bench with one mutant (None: unchanged) and run the case."""
    work = OUT / name
    shutil.rmtree(work, ignore_errors=True)
    rtl = work / "rtl"
    shutil.copytree(SRC / "rtl", rtl)
    if mutant:
        _, file, old, new = mutant
        text = (rtl / file).read_text()
        if text.count(old) != 1:
            return name, "error", f"text found {text.count(old)} times in {file}"
        (rtl / file).write_text(text.replace(old, new))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "lilac_gc_tb", "-Mdir", str(work / "obj"), "-j", "2", str(CELLS)]
    command += bench_files(rtl)
    build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        return name, "build failed", f"see {work / 'build.log'}"
    try:
        sim = subprocess.run([str(work / "obj/Vlilac_gc_tb"), f"+test={CASE}", f"+period_ns={PERIOD_NS}"],
                             cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = sim.stdout + sim.stderr
    except subprocess.TimeoutExpired:
        return name, "timeout", f"no end within {RUN_SECONDS} s"
    (work / "run.log").write_text(output)
    lines = [line for line in sim.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    if passed:
        return name, "pass", ""
    fails = [line for line in output.splitlines() if "FAIL" in line or "rror" in line]
    return name, "fail", (fails[0].strip() if fails else f"exit {sim.returncode}")[:110]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="")
    parser.add_argument("--equivalent", action="store_true")
    args = parser.parse_args()
    if not (SRC / "rtl").is_dir():
        sys.exit(f"eco1_mutants: {SRC / 'rtl'} missing; run make eco1-src")
    mutants = MUTANTS
    if args.only:
        wanted = args.only.split(",")
        unknown = set(wanted) - {mutant[0] for mutant in MUTANTS + [EQUIVALENT]}
        if unknown:
            sys.exit(f"eco1_mutants: unknown mutants {sorted(unknown)}")
        mutants = [mutant for mutant in MUTANTS + [EQUIVALENT] if mutant[0] in wanted]
    if args.equivalent:
        mutants = mutants + [EQUIVALENT]
    OUT.mkdir(parents=True, exist_ok=True)

    name, result, detail = run("unchanged", None)
    print(f"unchanged: {result} {detail}".rstrip())
    if result != "pass":
        sys.exit("eco1_mutants: the unchanged patched design does not pass the case; nothing is judged")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda mutant: run(mutant[0], mutant), mutants))
    survivors, proved, errors = [], [], []
    for name, result, detail in results:
        verdict = {"fail": "caught", "timeout": "caught", "pass": "SURVIVED"}.get(result, "ERROR")
        if verdict == "SURVIVED" and name in PROVED_EQUIVALENT:
            verdict, detail = "survived", "equivalent, proof: " + PROVED_EQUIVALENT[name]
        print(f"{name:28s} {verdict:8s} {result}: {detail}".rstrip())
        if verdict == "SURVIVED":
            survivors.append(name)
        elif verdict == "survived":
            proved.append(name)
        elif verdict == "ERROR":
            errors.append(name)
    caught = len(results) - len(survivors) - len(proved) - len(errors)
    print(f"eco1_mutants: {caught} of {len(results)} caught by {CASE}, "
          f"{len(proved)} survived and listed as proved equivalent, "
          f"{len(survivors)} survived unlisted, {len(errors)} could not run")
    sys.exit(1 if survivors or errors else 0)


if __name__ == "__main__":
    main()
