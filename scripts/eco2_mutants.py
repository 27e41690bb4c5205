"""Mutants of change 2's new logic, each run against the bench cases of the handshake.

Change 2 lets the correlator acquire u_taps while the adapter waits in
ST_START and changes the ID to 0x4C470003 (Lilac-GC architecture, Change 2).
This script makes one mutant for each operator, operand and connection of
the new acquire term, for the state compare of in_start, and for bits of the
ID, in the patched copy under build/eco2/src (make eco2-src). Each is built
with the release 1.2 bench in Verilator and run on its cases: handshake and
handshake_rescan for the handshake, spi_regs for the ID. A mutant is caught
when a case does not end in BENCH PASS. The script fails when the unchanged
design does not pass, when a mutant's text is not found exactly once, or
when a mutant survives, unless it is listed in PROVED_EQUIVALENT with the
proof that shows it equivalent.

    python3 scripts/eco2_mutants.py [--jobs N] [--only NAME,...] [--equivalent]

--equivalent adds a mutant that changes nothing a simulation can see (the
operands of the new OR swapped); it must survive, so that run must fail.
"""

import argparse
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eco2_released_case import RTL, SRC, bench_lines, build, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build/eco2/mutants"
HANDSHAKE_CASES = ("handshake", "handshake_rescan")
ID_CASES = ("spi_regs",)

ACQUIRED = "(state == ACQUIRE) & settled & (~adapter_busy | adapter_in_start);"
IN_START = "assign in_start = state == ST_START;"
OUTPUT = ".in_start       (adapter_in_start),"
INPUT = ".adapter_in_start (adapter_in_start),"
CHIP_ID = "CHIP_ID = 32'h4C47_0003;"

# name, file under rtl/, text in the patched copy, mutated text
MUTANTS = [
    ("acquire_busy_only", "gc_correlator.sv", ACQUIRED, "(state == ACQUIRE) & settled & (~adapter_busy);"),
    ("acquire_in_start_only", "gc_correlator.sv", ACQUIRED, "(state == ACQUIRE) & settled & (adapter_in_start);"),
    ("acquire_ignores_adapter", "gc_correlator.sv", ACQUIRED, "(state == ACQUIRE) & settled;"),
    ("acquire_and", "gc_correlator.sv", ACQUIRED,
     "(state == ACQUIRE) & settled & (~adapter_busy & adapter_in_start);"),
    ("acquire_busy_not_inverted", "gc_correlator.sv", ACQUIRED,
     "(state == ACQUIRE) & settled & (adapter_busy | adapter_in_start);"),
    ("acquire_in_start_inverted", "gc_correlator.sv", ACQUIRED,
     "(state == ACQUIRE) & settled & (~adapter_busy | ~adapter_in_start);"),
    ("acquire_or_joined", "gc_correlator.sv", ACQUIRED,
     "(state == ACQUIRE) & settled | (~adapter_busy | adapter_in_start);"),
    ("acquire_xor", "gc_correlator.sv", ACQUIRED,
     "(state == ACQUIRE) & settled & (~adapter_busy ^ adapter_in_start);"),
    ("in_start_not", "gc_adapter.sv", IN_START, "assign in_start = state != ST_START;"),
    ("in_start_idle", "gc_adapter.sv", IN_START, "assign in_start = state == ST_IDLE;"),
    ("in_start_level", "gc_adapter.sv", IN_START, "assign in_start = state == ST_LEVEL;"),
    ("in_start_load_read", "gc_adapter.sv", IN_START, "assign in_start = state == ST_LOAD_READ;"),
    ("in_start_zero", "gc_adapter.sv", IN_START, "assign in_start = 1'b0;"),
    ("in_start_one", "gc_adapter.sv", IN_START, "assign in_start = 1'b1;"),
    ("in_start_busy", "gc_adapter.sv", IN_START, "assign in_start = busy;"),
    ("adapter_output_open", "lilac_gc_core.sv", OUTPUT, ".in_start       (),"),
    ("correlator_input_zero", "lilac_gc_core.sv", INPUT, ".adapter_in_start (1'b0),"),
    ("correlator_input_one", "lilac_gc_core.sv", INPUT, ".adapter_in_start (1'b1),"),
    ("correlator_input_busy", "lilac_gc_core.sv", INPUT, ".adapter_in_start (adapter_busy),"),
    ("correlator_input_placing", "lilac_gc_core.sv", INPUT, ".adapter_in_start (corr_placing),"),
    ("id_old", "gc_pkg.sv", CHIP_ID, "CHIP_ID = 32'h4C47_0002;"),
    ("id_bit_1", "gc_pkg.sv", CHIP_ID, "CHIP_ID = 32'h4C47_0001;"),
    ("id_bit_2", "gc_pkg.sv", CHIP_ID, "CHIP_ID = 32'h4C47_0007;"),
    ("id_bit_16", "gc_pkg.sv", CHIP_ID, "CHIP_ID = 32'h4C46_0003;"),
    ("id_bit_31", "gc_pkg.sv", CHIP_ID, "CHIP_ID = 32'hCC47_0003;"),
]

# Survivors shown equivalent by a proof, which make eco2-proof runs. A listed
# mutant that survives is reported as such and does not fail this script;
# any other survivor does.
PROVED_EQUIVALENT = {
    "acquire_xor": "scripts/eco2_handshake_proof.py, a_start_busy (never in ST_START with busy low)",
}

EQUIVALENT = ("equivalent_or_swapped", "gc_correlator.sv", ACQUIRED,
              "(state == ACQUIRE) & settled & (adapter_in_start | ~adapter_busy);")


def cases_for(mutant):
    if mutant is None:
        return HANDSHAKE_CASES + ID_CASES
    return ID_CASES if mutant[1] == "gc_pkg.sv" else HANDSHAKE_CASES


def judge(name, mutant):
    """Build the bench with one mutant (None: unchanged) and run its cases until one fails."""
    work = OUT / name
    shutil.rmtree(work, ignore_errors=True)
    rtl = work / "rtl"
    shutil.copytree(RTL["1.2"], rtl)
    if mutant:
        _, file, old, new = mutant
        text = (rtl / file).read_text()
        if text.count(old) != 1:
            return name, "error", f"text found {text.count(old)} times in {file}"
        (rtl / file).write_text(text.replace(old, new))
    error = build(rtl, work)
    if error:
        return name, "build failed", error
    for case in cases_for(mutant):
        verdict, output, _ = run(work, case)
        if verdict == "timeout":
            return name, "timeout", f"{case}: {output}"
        if verdict == "fail":
            lines = bench_lines(output) or [f"{case}: no BENCH line"]
            return name, "fail", f"{case}: {lines[0]}"[:120]
    return name, "pass", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=2, help="mutants at a time, each built on two threads")
    parser.add_argument("--only", default="")
    parser.add_argument("--equivalent", action="store_true")
    args = parser.parse_args()
    if not (SRC / "rtl").is_dir() or not (SRC / "tests/cases/handshake").is_dir():
        sys.exit(f"eco2_mutants: {SRC} has no patched RTL or no handshake case; run make eco2-src")
    mutants = MUTANTS
    if args.only:
        wanted = args.only.split(",")
        unknown = set(wanted) - {mutant[0] for mutant in MUTANTS + [EQUIVALENT]}
        if unknown:
            sys.exit(f"eco2_mutants: unknown mutants {sorted(unknown)}")
        mutants = [mutant for mutant in MUTANTS + [EQUIVALENT] if mutant[0] in wanted]
    if args.equivalent:
        mutants = mutants + [EQUIVALENT]
    OUT.mkdir(parents=True, exist_ok=True)

    name, result, detail = judge("unchanged", None)
    print(f"unchanged: {result} {detail}".rstrip())
    if result != "pass":
        sys.exit("eco2_mutants: the unchanged patched design does not pass its cases; nothing is judged")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda mutant: judge(mutant[0], mutant), mutants))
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
    print(f"eco2_mutants: {caught} of {len(results)} caught, {len(proved)} survived and listed as proved equivalent, "
          f"{len(survivors)} survived unlisted, {len(errors)} could not run")
    sys.exit(1 if survivors or errors else 0)


if __name__ == "__main__":
    main()
