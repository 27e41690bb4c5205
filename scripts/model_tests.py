#!/usr/bin/env python3
import re
import subprocess
import sys

# LISTED MISSES
# A model test that fails must have a row in tb/pending, and a row whose
# test passes must be removed.
listed = set()
with open("tb/pending") as pending:
    for line in pending:
        match = re.match(r"model/test_model\.py\s+(test_\w+)", line)
        if match:
            listed.add(match.group(1))

run = subprocess.run([sys.executable, "model/test_model.py"], capture_output=True, text=True)
print(run.stdout, end="")
print(run.stderr, end="", file=sys.stderr)

passed = set()
failed = set()
for line in run.stdout.splitlines():
    match = re.match(r"(pass|FAIL) (test_\w+)", line)
    if match:
        (passed if match.group(1) == "pass" else failed).add(match.group(2))
    elif line.strip():
        print(f"unparsed line: {line}")
        sys.exit(1)

errors = []
if not passed and not failed:
    errors.append("no model test ran")
if run.returncode not in (0, 1):
    errors.append(f"model tests exited with {run.returncode}")
errors += [f"{name} fails and is not listed in tb/pending" for name in sorted(failed - listed)]
errors += [f"{name} passes but is listed in tb/pending" for name in sorted(listed & passed)]
errors += [f"{name} is listed in tb/pending but did not run" for name in sorted(listed - passed - failed)]
for error in errors:
    print(error)
print(f"model: {len(passed)} passed, {len(failed)} failed")
sys.exit(1 if errors else 0)
