#!/usr/bin/env python3
"""Proof that the bench mutant 107 is equivalent to the design.

Mutant 107 (runs/bench_mutants.rst) inverts bit 1 of 'sign_count + 10'd1' in
the adapter. The proof has two parts, and fails if either cannot be shown.

1. Uses. In rtl/gc_adapter.sv the register sign_count must appear only in its
   declaration, in resets to zero, in one increment by one, and in compares
   '!= SIGN_LEN', where SIGN_LEN is ADAPT_LEN of rtl/gc_pkg.sv. Then both
   designs reset the register on the same conditions and count on the same
   condition, and nothing else sees it but the compare.
2. Counts. Let k be the number of increments since the last reset. The
   design holds k mod 2^W, the mutant f^k(0) with f(x) = (x + 1) xor 2^B.
   For every k, f^k(0) = SIGN_LEN exactly when k mod 2^W = SIGN_LEN. This is
   checked for all k up to the period of both sequences.

By induction over the cycles, the compare then has the same value in both
designs at every cycle, so every other register and output is the same.

Usage: mutant_107_proof.py [--adapter FILE] [--pkg FILE] [--bit B]
--bit chooses the inverted bit (1 for mutant 107); another bit is a bad
input on which the proof must fail.
"""
import argparse
import math
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--adapter", default="rtl/gc_adapter.sv")
    parser.add_argument("--pkg", default="rtl/gc_pkg.sv")
    parser.add_argument("--bit", type=int, default=1)
    args = parser.parse_args()

    pkg = open(args.pkg).read()
    match = re.search(r"localparam\s+int\s+ADAPT_LEN\s*=\s*(\d+)\s*;", pkg)
    if not match:
        fail(f"no ADAPT_LEN in {args.pkg}")
    adapt_len = int(match.group(1))

    rtl = open(args.adapter).read()
    rtl = re.sub(r"//[^\n]*", "", rtl)
    if not re.search(r"localparam\s+logic\s*\[9:0\]\s*SIGN_LEN\s*=\s*10'\(ADAPT_LEN\)\s*;", rtl):
        fail("SIGN_LEN is not 10'(ADAPT_LEN)")

    # USES
    # Every occurrence of sign_count must be matched by one of these forms.
    forms = {
        "declaration": r"logic\s*\[(\d+):0\]\s*sign_count\s*;",
        "reset": r"sign_count\s*<=\s*'0\s*;",
        "increment": r"sign_count\s*<=\s*sign_count\s*\+\s*10'd1\s*;",
        "compare": r"sign_count\s*!=\s*SIGN_LEN\b",
    }
    found = {name: [] for name in forms}
    spans = []
    for name, pattern in forms.items():
        for m in re.finditer(pattern, rtl):
            found[name].append(m)
            spans.append((m.start(), m.end()))
    for m in re.finditer(r"\bsign_count\b", rtl):
        if not any(start <= m.start() < end for start, end in spans):
            line = rtl.count("\n", 0, m.start()) + 1
            fail(f"a use of sign_count that the proof does not cover, line {line}")
    if len(found["declaration"]) != 1 or len(found["increment"]) != 1:
        fail(f"{len(found['declaration'])} declarations and {len(found['increment'])} increments, expected one each")
    if not found["reset"] or not found["compare"]:
        fail("no reset to zero or no compare with SIGN_LEN")
    width = int(found["declaration"][0].group(1)) + 1
    if width != 10:
        fail(f"sign_count is {width} bits wide, the increment is 10 bits")
    modulus = 1 << width
    if not 0 <= adapt_len < modulus:
        fail(f"ADAPT_LEN {adapt_len} does not fit {width} bits")
    if not 0 <= args.bit < width:
        fail(f"bit {args.bit} is outside the register")

    # COUNTS
    mask = 1 << args.bit
    x = 0
    period = None
    for k in range(1, modulus + 1):
        x = ((x + 1) % modulus) ^ mask
        if x == 0:
            period = k
            break
    if period is None:
        fail(f"the mutant's count from 0 does not return to 0 within {modulus} steps")
    span = math.lcm(period, modulus)
    x = 0
    for k in range(span):
        if (x == adapt_len) != (k % modulus == adapt_len):
            fail(f"after {k} increments the design holds {k % modulus} and the mutant {x}: "
                 f"the compare with {adapt_len} differs")
        x = ((x + 1) % modulus) ^ mask
    print(f"uses: declaration 1, resets to zero {len(found['reset'])}, increment 1, "
          f"compares with SIGN_LEN = {adapt_len}: {len(found['compare'])}")
    print(f"counts: bit {args.bit} inverted, mutant period {period}, "
          f"compare equal for all {span} increment counts of the joint period")
    print("PASS mutant 107 is equivalent")


if __name__ == "__main__":
    main()
