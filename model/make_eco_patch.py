import argparse
import difflib
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from make_cases import CASES, FIRST_RELEASE, ROOT, make_case  # noqa: E402

# The bench runs from the project's root, so the patched bench must be told
# where the patched cases are.
RELEASE_1_1_EDITS = {
    "tb/lilac_gc_tb.sv": [
        ("  string test = \"workload\";\n",
         "  string test = \"workload\";\n  string case_root = \"build/eco1/src/tests/cases\";  // or +cases=FOLDER\n"),
        ("    case_dir = {\"tests/cases/\", test};\n",
         "    void'($value$plusargs(\"cases=%s\", case_root));\n    case_dir = {case_root, \"/\", test};\n"),
    ],
}

# Release 1.2 adds a write frame whose edge 56 is planned at a core clock
# edge counted from a sample's slot, as the timed STATUS reads are.
SLOT_EDGE_TASK = """\
  // SLOT EDGES
  // The edge that starts the slot of sample index, found from the sample now
  // presented. The stream must run without a gap from here to that sample.
  task automatic slot_edge_of(input int index, output longint slot_edge);
    int entry_slot;
    entry_slot = slot;
    do @(negedge clk_core); while (slot == entry_slot);
    slot_edge = cycle + 8 * (index - presented[slot % HISTORY]);
  endtask

  // CORRELATION TIME
"""

TIMED_WRITE_TASK = """\
  // TIMED WRITE
  // SPI edge 56 of the write falls at edge cycles after the edge that starts
  // the slot of sample index. The frame begins WRITE_LEAD_CYCLES before it,
  // which is more than its first 55 edges take, so a frame that cannot keep
  // the plan says so.
  localparam int WRITE_LEAD_CYCLES = 700;

  task automatic timed_write(input int index, input int cycles, input logic [6:0] target,
                             input logic [15:0] address, input logic [31:0] data, input int number);
    longint      slot_edge;
    longint      planned;
    logic [31:0] unused;
    wait_index(index - FRAME_LEAD_CYCLES / 8);
    if (!streaming) begin
      fail($sformatf("command %0d: the stream ended before sample %0d", number, index));
      return;
    end
    slot_edge_of(index, slot_edge);
    planned = slot_edge + cycles;
    if (planned - cycle > WRITE_LEAD_CYCLES) begin
      #((planned - cycle - WRITE_LEAD_CYCLES) * period_ns);
    end
    spi_frame(1'b0, target, address, data, 56, unused, planned, 56);
  endtask

  task automatic chip_reset(input int low_ns);
"""

RELEASE_1_2_EDITS = {
    "tb/lilac_gc_tb.sv": [
        ("  string case_root = \"build/eco1/src/tests/cases\";",
         "  string case_root = \"build/eco2/src/tests/cases\";"),
        ("""\
  // With edge24_cycle given, rising edge 24 waits for the clk_core fall at
  // which cycle holds that value. It is then half a period clear of both
  // clock edges, and the longer low time only slows spi_sck.
""", """\
  // With planned_cycle given, rising edge planned_edge waits for the clk_core
  // fall at which cycle holds that value. It is then half a period clear of
  // both clock edges, and the longer low time only slows spi_sck.
"""),
        ("                           input longint edge24_cycle = -1);\n",
         "                           input longint planned_cycle = -1, input int planned_edge = 24);\n"),
        ("""\
      if (edge_number == 24 && edge24_cycle >= 0) begin
        do @(negedge clk_core); while (cycle < edge24_cycle);
        if (cycle != edge24_cycle) begin
          fail($sformatf("SPI edge 24 planned in cycle %0d reached it only in cycle %0d", edge24_cycle, cycle));
""", """\
      if (edge_number == planned_edge && planned_cycle >= 0) begin
        do @(negedge clk_core); while (cycle < planned_cycle);
        if (cycle != planned_cycle) begin
          fail($sformatf("SPI edge %0d planned in cycle %0d reached it only in cycle %0d", planned_edge,
                         planned_cycle, cycle));
"""),
        ("  // CORRELATION TIME\n", SLOT_EDGE_TASK),
        ("""\
    int          entry_slot;
    longint      slot_edge;
    longint      end_edge;
""", """\
    longint      slot_edge;
    longint      end_edge;
"""),
        ("""\
    // Slot edge of the sample
    entry_slot = slot;
    do @(negedge clk_core); while (slot == entry_slot);
    slot_edge = cycle + 8 * (index - presented[slot % HISTORY]);
    end_edge = slot_edge + start + cycles;
""", """\
    slot_edge_of(index, slot_edge);
    end_edge = slot_edge + start + cycles;
"""),
        ("  task automatic chip_reset(input int low_ns);\n", TIMED_WRITE_TASK),
        ("""\
      "corr_time": check_correlation_time(a, b, c, number);
""", """\
      "corr_time": check_correlation_time(a, b, c, number);
      "wr_at": timed_write(a, b, c[6:0], d[15:0], e, number);
"""),
    ],
}

# Each release's bench is a patch against the copy that the release before it
# builds from: release 1.1 against the locked tb/ and tests/cases, release 1.2
# against build/eco1/src (make eco1-src).
RELEASES = {
    "1.1": {"base": ROOT, "edits": RELEASE_1_1_EDITS, "out": os.path.join("eco", "20_bench.patch"),
            "against": "the locked tb/ and tests/cases"},
    "1.2": {"base": os.path.join(ROOT, "build", "eco1", "src"), "edits": RELEASE_1_2_EDITS,
            "out": os.path.join("eco", "change2", "20_bench.patch"), "against": "release 1.1's copy in build/eco1/src"},
}

HEADER = """Bench of release {revision} against {against}.
Generated by model/make_eco_patch.py from model/make_cases.py --revision {revision}.

"""


def tree(folder, prefix):
    files = {}
    for base, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(base, name)
            with open(path) as text:
                files[os.path.join(prefix, os.path.relpath(path, folder))] = text.readlines()
    return files


def bench_files(base, edits):
    """The bench files as they are, and as the edits leave them."""
    old = {}
    new = {}
    for path, changes in edits.items():
        with open(os.path.join(base, path)) as source:
            text = source.read()
        old[path] = text.splitlines(keepends=True)
        for before, after in changes:
            if text.count(before) != 1:
                raise SystemExit(f"{path}: the text to replace is not there exactly once: {before!r}")
            text = text.replace(before, after)
        new[path] = text.splitlines(keepends=True)
    return old, new


def main():
    parser = argparse.ArgumentParser(description="Write the bench patch of a release from the case generator.")
    parser.add_argument("--revision", default="1.1", choices=sorted(RELEASES))
    parser.add_argument("--out", help="the patch, by default the release's own in eco/")
    args = parser.parse_args()
    release = RELEASES[args.revision]
    out = args.out or os.path.join(ROOT, release["out"])
    if not os.path.isdir(os.path.join(release["base"], "tests", "cases")):
        raise SystemExit(f"{release['base']} has no tests/cases; release {args.revision} is patched against it")

    # Cases of the release, written where nothing else looks
    old, new = bench_files(release["base"], release["edits"])
    old.update(tree(os.path.join(release["base"], "tests", "cases"), "tests/cases"))
    with tempfile.TemporaryDirectory() as scratch:
        for name in CASES:
            if FIRST_RELEASE.get(name, "1.0") <= args.revision:
                make_case(name, args.revision).write(scratch)
        new.update(tree(scratch, "tests/cases"))

    # One unified diff for every file that differs, new files from /dev/null
    hunks = []
    changed = []
    for path in sorted(set(old) | set(new)):
        if old.get(path) == new.get(path):
            continue
        if path not in new:
            raise SystemExit(f"{path} has no case in release {args.revision}")
        source = f"a/{path}" if path in old else "/dev/null"
        hunks += difflib.unified_diff(old.get(path, []), new[path], source, f"b/{path}")
        changed.append(path)
    with open(out, "w") as patch:
        patch.write(HEADER.format(revision=args.revision, against=release["against"]))
        patch.writelines(hunks)
    print(f"{os.path.relpath(out, ROOT)}: {len(changed)} files, {', '.join(changed)}")


if __name__ == "__main__":
    main()
