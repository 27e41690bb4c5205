"""Proof that the change-1 mutant flag_set_first is equivalent to the design.

scripts/eco1_mutants.py makes flag_set_first by swapping the clamp flag's
clear and set branches in the adapter, so that a clamping tap sets the flag
even in the cycle in which the adapter is in ST_LEVEL (where the design
clears it). The two differ only if state == ST_LEVEL and tap_clamping hold in
the same cycle after reset. This script proves that they never do.

It copies the patched adapter, its tap unit and its FIFO from build/eco1/src
(make eco1-src) into build/eco1/mutant_proof, adds to the copies:

* a_not_both:    !(state == ST_LEVEL && tap_clamping)
* a_tap_in_wait: the tap unit is out of TAP_IDLE only while the adapter is
                 in ST_TAP_WAIT (the invariant that makes a_not_both hold)
* a_busy:        busy == (state != ST_IDLE), which keeps the tap unit's gated
                 clock running in every state but ST_IDLE

with reset held until the first clock edge, and proves them with SymbiYosys
by k-induction (smtbmc, yices, depth 12) on the adapter with every input
free and the gated clock modelled (multiclock on). The clock gate is the
kit's scan clock gate with the function of its Verilog model (a latch open
while CLK is low). The FIFO's own assertions are taken out of its copy:
they hold only for a caller that reserves entries, and the free inputs here
do not. An undecided or failed proof fails the script.

    python3 scripts/eco1_mutant_proof.py [--bad]

--bad lets the tap unit also start in ST_LEVEL, a bad input on which the
proof must fail.
"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRC = ROOT / "build/eco1/src/rtl"
OUT = ROOT / "build/eco1/mutant_proof"

CELLS = """module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

ASSERTIONS = """  // PROOF (scripts/eco1_mutant_proof.py)
  logic f_first = 1'b1;
  always_ff @(posedge clk) f_first <= 1'b0;
  always_comb if (f_first) assume (!rst_n);
  always_comb begin
    if (rst_n) begin
      a_not_both: assert (!(state == ST_LEVEL && tap_clamping));
      a_busy: assert (busy == (state != ST_IDLE));
      a_tap_in_wait: assert (!f_tap_active || state == ST_TAP_WAIT);
    end
  end

"""

SBY = """[options]
mode prove
multiclock on
depth 12

[engines]
smtbmc yices

[script]
read_slang --top gc_adapter gc_pkg.sv gc_clock_gate.sv gc_adapter_fifo.sv gc_adapter_tap.sv gc_adapter.sv cells.v
prep -top gc_adapter

[files]
gc_pkg.sv
gc_clock_gate.sv
gc_adapter_fifo.sv
gc_adapter_tap.sv
gc_adapter.sv
cells.v
"""


def edit(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"eco1_mutant_proof: {what}: text found {text.count(old)} times")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    if not SRC.is_dir():
        sys.exit(f"eco1_mutant_proof: {SRC} missing; run make eco1-src")
    shutil.rmtree(OUT, ignore_errors=True)
    OUT.mkdir(parents=True)

    tap = (SRC / "gc_adapter_tap.sv").read_text()
    tap = edit(tap, "  output logic        clamping          // this cluster tap is being clamped\n);",
               "  output logic        clamping,         // this cluster tap is being clamped\n"
               "  output logic        f_active          // proof only: out of TAP_IDLE\n);", "tap ports")
    tap = edit(tap, "  assign clamping = tap_state == TAP_APPLY_LOW && (above || below);\n",
               "  assign clamping = tap_state == TAP_APPLY_LOW && (above || below);\n"
               "  assign f_active = tap_state != TAP_IDLE;\n", "tap clamping")
    (OUT / "gc_adapter_tap.sv").write_text(tap)

    adapter = (SRC / "gc_adapter.sv").read_text()
    adapter = edit(adapter, "  logic        tap_clamping;\n",
                   "  logic        tap_clamping;\n  logic        f_tap_active;\n", "adapter declaration")
    adapter = edit(adapter, "    .clamping   (tap_clamping)\n",
                   "    .clamping   (tap_clamping),\n    .f_active   (f_tap_active)\n", "tap instance")
    if args.bad:
        adapter = edit(adapter, ".start      (state == ST_TAP_WAIT && taps_back[1]),",
                       ".start      ((state == ST_TAP_WAIT || state == ST_LEVEL) && taps_back[1]),", "bad start")
    end = adapter.rindex("endmodule")
    adapter = adapter[:end] + ASSERTIONS + adapter[end:]
    (OUT / "gc_adapter.sv").write_text(adapter)

    fifo = (SRC / "gc_adapter_fifo.sv").read_text()
    start = fifo.find("  // Callers reserve an entry")
    if start < 0:
        sys.exit("eco1_mutant_proof: the FIFO's assertions were not found")
    fifo = fifo[:start] + fifo[fifo.rindex("endmodule"):]
    (OUT / "gc_adapter_fifo.sv").write_text(fifo)

    for name in ("gc_pkg.sv", "gc_clock_gate.sv"):
        shutil.copy(SRC / name, OUT / name)
    (OUT / "cells.v").write_text(CELLS)
    (OUT / "proof.sby").write_text(SBY)

    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=OUT, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        sys.exit("eco1_mutant_proof: sby did not end within 1200 s; nothing is proved")
    (OUT / "sby.log").write_text(result.stdout + result.stderr)
    status = [line for line in result.stdout.splitlines() if " DONE (" in line]
    if result.returncode == 0 and status and "DONE (PASS" in status[-1]:
        print("eco1_mutant_proof: a_not_both, a_busy and a_tap_in_wait proved by k-induction: "
              "flag_set_first is equivalent to the design")
        return
    for line in result.stdout.splitlines():
        if "failed assertion" in line or "Assert failed" in line or "DONE" in line:
            print(line)
    sys.exit(f"eco1_mutant_proof: not proved (sby exit {result.returncode}); see {OUT / 'sby.log'}")


if __name__ == "__main__":
    main()
