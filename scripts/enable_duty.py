"""Lists the registers of release 1.2's RTL that load on an enable without a clock gate, with the duty of each enable in the bench's peak window."""

import argparse
import collections
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "eco/change2/design.json"
CELLS = ROOT / "scripts/eco1_mutant_cells.v"
KIT = Path("/opt/pdk/ihp-sg13g2/libs.ref")
GATE_WRAPPER = "gc_clock_gate"
GATE_CELL = "sg13g2_slgcp_1"
FLOP_TYPES = {"$adff", "$adffe", "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
              "$dffsr", "$dffsre"}
ENABLE_PREFIX = "enable_duty_"
LOW_DUTY = 0.25


class Failure(Exception):
    pass


def run(command, log, cwd=ROOT, timeout=None):
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(command[0]).name} gave no result within {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        raise Failure(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return result.stdout, time.monotonic() - started


def liberty_files(design):
    files = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
             KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    files += [KIT / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
    for path in files:
        if not path.is_file():
            raise Failure(f"no Liberty file {path}")
    return files


def sources(design):
    files = [ROOT / path for path in design["files"]]
    if not all(path.is_file() for path in files):
        subprocess.run(["make", "--no-print-directory", "eco2-src"], cwd=ROOT, check=False)
    missing = [str(path) for path in files + [ROOT / path for path in design["bench"]["files"]]
               if not path.is_file()]
    if missing:
        raise Failure(f"missing after make eco2-src: {' '.join(missing)}")
    return files


# YOSYS
def elaborate(design, work):
    libraries = "\n".join(f"read_liberty -lib {path}" for path in liberty_files(design))
    files = " ".join(str(path) for path in sources(design))
    top = design["top"]

    # The instance tree comes from a second read that keeps the hierarchy,
    # because the flat read names generate blocks and instances alike.
    (work / "hierarchy.ys").write_text(
        f"{libraries}\nread_slang --keep-hierarchy --top {top} {files}\n"
        f"hierarchy -top {top}\nwrite_json {work / 'hierarchy.json'}\n")
    run(["yosys", "-q", "-l", str(work / "hierarchy.log"), str(work / "hierarchy.ys")], work / "hierarchy.out")

    # Keep stops opt_merge from folding equal registers of different units
    # into one, so every register of the RTL is listed under its own name.
    # It is taken off after opt to let opt_clean drop the registers that fed
    # only the removed assertions, as synthesis does.
    flops = " ".join(f"t:{kind}" for kind in sorted(FLOP_TYPES))
    (work / "flat.ys").write_text(
        f"{libraries}\nread_slang --top {top} {files}\nhierarchy -top {top}\nproc\n"
        "setattr -set register_q 1 t:$aldff %co:+[Q] t:* %d\n"
        "setattr -set keep 1 t:$aldff\n"
        "flatten\ndelete t:$check\nopt\n"
        f"setattr -unset keep {flops}\nopt_dff\nopt_clean\nopt_expr\nopt_dff\nopt_clean\n"
        f"stat\nwrite_json {work / 'flat.json'}\n")
    _, seconds = run(["yosys", "-q", "-l", str(work / "flat.log"), str(work / "flat.ys")], work / "flat.out")
    print(f"enable_duty: flattened RTL in {seconds:.0f} s")
    return json.loads((work / "hierarchy.json").read_text()), json.loads((work / "flat.json").read_text())


def write_netlist(flat, enables, work):
    module = flat["modules"][flat_top(flat)]
    for index, bit in enumerate(enables):
        module["netnames"][f"{ENABLE_PREFIX}{index}"] = {"hide_name": 0, "bits": [bit],
                                                         "attributes": {"keep": "00000000000000000000000000000001"}}
    (work / "monitored.json").write_text(json.dumps(flat))
    (work / "netlist.ys").write_text(
        f"read_json {work / 'monitored.json'}\nbmuxmap\nbwmuxmap\ndemuxmap\nselect {flat_top(flat)}\n"
        f"write_verilog -noattr -selected {work / 'netlist.v'}\n")
    run(["yosys", "-q", "-l", str(work / "netlist.log"), str(work / "netlist.ys")], work / "netlist.out")
    text = (work / "netlist.v").read_text()
    absent = [index for index in range(len(enables)) if f" {ENABLE_PREFIX}{index};" not in text]
    if absent:
        raise Failure(f"{len(absent)} enable wires missing from {work / 'netlist.v'}")


def flat_top(flat):
    tops = [name for name, module in flat["modules"].items() if module["attributes"].get("top")]
    if len(tops) != 1:
        raise Failure(f"flat design has {len(tops)} top modules")
    return tops[0]


# HIERARCHY
def instance_tree(hierarchy, top):
    modules = {name: module for name, module in hierarchy["modules"].items()
               if not module["attributes"].get("blackbox")}
    instances = {}
    ports = collections.defaultdict(set)

    def walk(module, path):
        for name, cell in modules[module]["cells"].items():
            if cell["type"] in modules:
                full = path + name
                kind = cell["type"].split("$")[0]
                instances[full] = kind
                for port, body in modules[cell["type"]]["ports"].items():
                    if body["direction"] == "input":
                        ports[full].add(port)
                walk(cell["type"], full + ".")

    walk(top, "")
    return instances, ports


def scope_of(name, instances):
    parts = name.split(".")
    for cut in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:cut])
        if prefix in instances:
            return prefix
    return ""


def unit_of(scope):
    if scope == "u_core":
        return "(u_core)"
    return scope[len("u_core."):] if scope.startswith("u_core.") else scope or "(top)"


# NETS
class Nets:
    def __init__(self, module, instances, input_ports):
        self.module = module
        self.aliases = collections.defaultdict(list)
        self.register_bit = {}
        for name, wire in module["netnames"].items():
            offset = wire.get("offset", 0)
            width = len(wire["bits"])
            for position, bit in enumerate(wire["bits"]):
                if isinstance(bit, str):
                    continue
                self.aliases[bit].append((name, offset + position, width))
                if "register_q" in wire["attributes"]:
                    if bit in self.register_bit:
                        raise Failure(f"register bit shared by {self.register_bit[bit][0]} and {name}")
                    self.register_bit[bit] = (name, offset + position, width)
        self.driver = {}
        for name, cell in module["cells"].items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        self.driver[bit] = (name, cell, port)
        self.inputs = {}
        for port, body in module["ports"].items():
            if body["direction"] == "input":
                for bit in body["bits"]:
                    self.inputs[bit] = port
        self.instances = instances
        self.input_ports = input_ports

    def public_name(self, bit, fallback=False):
        """The alias in the scope that drives the bit, or None for a net known only inside its driver."""
        candidates = []
        for name, index, width in self.aliases.get(bit, []):
            if name.startswith("$"):
                continue
            scope = scope_of(name, self.instances)
            local = name[len(scope) + 1:] if scope else name
            driven_here = local not in self.input_ports.get(scope, ())
            text = name if width == 1 else f"{name}[{index}]"
            candidates.append((not driven_here, -name.count("."), len(text), text))
        if not candidates:
            return None
        best = min(candidates)
        if best[0] and bit in self.driver and not fallback:
            return None
        return best[3]

    def signal(self, bits, depth):
        if all(isinstance(bit, str) for bit in bits):
            return f"{len(bits)}'b{''.join(reversed(bits))}"
        if len(bits) == 1:
            return self.expression(bits[0], depth)
        pieces = []
        for bit in reversed(bits):
            text = self.expression(bit, depth) if not isinstance(bit, str) else f"1'b{bit}"
            match = re.fullmatch(r"(.*)\[(\d+)\]", text)
            if pieces and match and pieces[-1][0] == match.group(1) and pieces[-1][2] == int(match.group(2)) + 1:
                pieces[-1][2] = int(match.group(2))
            elif match:
                pieces.append([match.group(1), int(match.group(2)), int(match.group(2))])
            else:
                pieces.append([text, None, None])
        texts = [name if high is None else (f"{name}[{high}]" if high == low else f"{name}[{high}:{low}]")
                 for name, high, low in pieces]
        return texts[0] if len(texts) == 1 else "{" + ", ".join(texts) + "}"

    def expression(self, bit, depth=6):
        if isinstance(bit, str):
            return f"1'b{bit}"
        name = self.public_name(bit)
        if name:
            return name
        if bit in self.inputs:
            return self.inputs[bit]
        if bit not in self.driver:
            return "(undriven)"
        cell_name, cell, port = self.driver[bit]
        kind = cell["type"]
        if depth == 0:
            return self.public_name(bit, fallback=True) or f"({kind})"
        inputs = cell["connections"]
        a = inputs.get("A")
        b = inputs.get("B")
        operators = {"$and": "&", "$logic_and": "&&", "$or": "|", "$logic_or": "||", "$xor": "^",
                     "$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}
        if kind == "$logic_not" and len(a) > 1:
            return f"({self.signal(a, depth - 1)} == {len(a)}'b0)"
        if kind == "$reduce_bool" and len(a) > 1 and all(self.public_name(x, fallback=True) for x in a):
            return f"({self.signal(a, depth - 1)} != {len(a)}'b0)"
        if kind in ("$not", "$logic_not"):
            return "!" + self.signal(a, depth - 1)
        if kind in ("$reduce_and", "$reduce_or", "$reduce_bool"):
            if len(a) == 1:
                return self.expression(a[0], depth - 1)
            join = " & " if kind == "$reduce_and" else " | "
            return "(" + join.join(self.signal([x], depth - 1) for x in a) + ")"
        if kind in operators:
            return f"({self.signal(a, depth - 1)} {operators[kind]} {self.signal(b, depth - 1)})"
        if kind == "$mux":
            return (f"({self.signal(inputs['S'], depth - 1)} ? {self.signal(b, depth - 1)} : "
                    f"{self.signal(a, depth - 1)})")
        return f"({kind})"

# REGISTERS
def classify(flat, instances, input_ports):
    top = flat_top(flat)
    module = flat["modules"][top]
    nets = Nets(module, instances, input_ports)
    pads = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "sg13g2_IOPadIn":
            for port, body in module["ports"].items():
                if body["bits"] == cell["connections"]["pad"]:
                    pads[port] = cell["connections"]["p2c"][0]
    if "clk_core" not in pads or "spi_sck" not in pads:
        raise Failure("no input pad found for clk_core or spi_sck")

    registers = collections.OrderedDict()
    for name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind not in FLOP_TYPES:
            continue
        if kind not in ("$adff", "$adffe"):
            raise Failure(f"flip-flop {name} of type {kind} is not handled")
        clock = cell["connections"]["CLK"][0]
        if clock == pads["clk_core"]:
            domain = "ungated"
            gate = ""
        elif clock == pads["spi_sck"]:
            domain = "spi_sck"
            gate = ""
        elif clock in nets.driver and nets.driver[clock][1]["type"] == GATE_CELL:
            gate_cell = nets.driver[clock][0]
            gate = gate_cell.rsplit(".", 1)[0]
            if instances.get(gate) != GATE_WRAPPER:
                raise Failure(f"clock gate cell {gate_cell} is not inside a {GATE_WRAPPER}")
            domain = "gated"
        else:
            raise Failure(f"flip-flop {name} has a clock from {nets.expression(clock)}")
        enable = None
        polarity = 1
        if kind == "$adffe":
            enable = cell["connections"]["EN"][0]
            polarity = int(cell["parameters"]["EN_POLARITY"], 2)
            if isinstance(enable, str):
                raise Failure(f"flip-flop {name} has a constant enable {enable}")
        for bit in cell["connections"]["Q"]:
            if bit not in nets.register_bit:
                raise Failure(f"flip-flop {name} drives {nets.expression(bit)}, which names no register of the RTL")
            wire, index, width = nets.register_bit[bit]
            key = (wire, domain, gate, enable, polarity)
            registers.setdefault(key, []).append((index, bit))
    return nets, registers


def bit_range(indices, width):
    indices = sorted(indices)
    if width == 1:
        return ""
    if indices == list(range(indices[0], indices[0] + width)):
        return ""
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return "[" + ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs)) + "]"


def register_rows(nets, registers, instances):
    widths = {}
    groups = collections.Counter()
    for (wire, *_rest) in registers:
        widths[wire] = len(nets.module["netnames"][wire]["bits"])
        groups[wire] += 1
    rows = []
    for (wire, domain, gate, enable, polarity), bits in registers.items():
        indices = [index for index, _ in bits]
        suffix = bit_range(indices, widths[wire]) if groups[wire] > 1 else ""
        enable_text = ""
        if enable is not None:
            enable_text = nets.expression(enable)
            if not polarity:
                enable_text = "!" + enable_text
        rows.append({"unit": unit_of(scope_of(wire, instances)), "register": wire + suffix, "bits": len(indices),
                     "domain": domain, "gate": gate, "enable_bit": enable, "polarity": polarity,
                     "enable": enable_text})
    return rows


# MONITOR
def write_monitor(enables, work):
    lines = ["module enable_duty_top;", "", "  lilac_gc_tb bench ();", "",
             f"  localparam int ENABLES = {len(enables)};", "",
             "  logic [ENABLES-1:0] enables;", "  logic [ENABLES-1:0] sample;",
             "  longint counts [ENABLES];", "  longint window_counts [ENABLES];",
             "  longint sample_time = -1;", "  longint edges = 0;", "  longint window_edges = 0;",
             "  longint first_edge = -1;", "  longint last_edge = -1;", "  string out_file;", ""]
    lines += [f"  assign enables[{index}] = bench.dut.{ENABLE_PREFIX}{index};" for index in range(len(enables))]
    lines += ["",
              "  initial begin",
              "    for (int i = 0; i < ENABLES; i++) begin",
              "      counts[i] = 0;",
              "      window_counts[i] = 0;",
              "    end",
              "  end",
              "",
              "  // Each edge is counted one edge late, when the window's ends for its",
              "  // time are settled whatever the order of events within a time step.",
              "  task automatic count_sample();",
              "    if (sample_time >= 0 && bench.peak_start_ns >= 0 && sample_time >= bench.peak_start_ns) begin",
              "      edges++;",
              "      if (first_edge < 0) first_edge = sample_time;",
              "      for (int i = 0; i < ENABLES; i++) begin",
              "        if (sample[i]) counts[i]++;",
              "      end",
              "      if (sample_time <= bench.peak_end_ns) begin",
              "        window_edges = edges;",
              "        last_edge = sample_time;",
              "        window_counts = counts;",
              "      end",
              "    end",
              "  endtask",
              "",
              "  always @(posedge bench.clk_core) begin",
              "    count_sample();",
              "    sample = enables;",
              "    sample_time = longint'($time);",
              "  end",
              "",
              "  final begin",
              "    int file;",
              "    count_sample();",
              "    if (!$value$plusargs(\"enable_duty_out=%s\", out_file)) out_file = \"enable_duty_counts.txt\";",
              "    file = $fopen(out_file, \"w\");",
              "    $fdisplay(file, \"window %0d %0d\", bench.peak_start_ns, bench.peak_end_ns);",
              "    $fdisplay(file, \"edges %0d %0d %0d\", window_edges, first_edge, last_edge);",
              "    for (int i = 0; i < ENABLES; i++) begin",
              "      $fdisplay(file, \"enable %0d %0d\", i, window_counts[i]);",
              "    end",
              "    $fclose(file);",
              "  end",
              "",
              "endmodule", ""]
    (work / "enable_duty_top.sv").write_text("\n".join(lines))


# SIMULATION
def simulate(design, work, test, cases, timeout):
    bench = [str(ROOT / path) for path in design["bench"]["files"]]
    obj = work / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "enable_duty_top", "-Mdir", str(obj), "-j", "2",
             str(CELLS), str(work / "netlist.v")] + bench + [str(work / "enable_duty_top.sv")]
    _, build_seconds = run(build, work / "build.log")
    print(f"enable_duty: Verilator build in {build_seconds:.0f} s")

    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
    counts_file = work / f"counts_{test}.txt"
    counts_file.unlink(missing_ok=True)
    command = [str(obj / "Venable_duty_top"), f"+test={test}", f"+period_ns={period}",
               f"+enable_duty_out={counts_file}"]
    if cases:
        command.append(f"+cases={cases}")
    output, run_seconds = run(command, work / f"sim_{test}.log", timeout=timeout)

    bench_lines = [line for line in output.splitlines() if line.startswith("BENCH")]
    if bench_lines != ["BENCH PASS"]:
        raise Failure(f"bench on the flattened RTL: {'; '.join(bench_lines[:5]) or 'no verdict'}, "
                      f"see {work / f'sim_{test}.log'}")
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", output, re.M))
    if "peak_start_ns" not in figures or "peak_end_ns" not in figures:
        raise Failure(f"test {test} passed but its peak window never started (no FIGURE peak_start_ns)")
    if not counts_file.is_file():
        raise Failure(f"the monitor wrote no {counts_file}")
    return figures, counts_file.read_text(), period, build_seconds, run_seconds


def read_counts(text, figures, enables, period):
    window = None
    edges = None
    counts = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[0] == "window":
            window = (int(fields[1]), int(fields[2]))
        elif fields[0] == "edges":
            edges, first, last = (int(field) for field in fields[1:])
        elif fields[0] == "enable":
            counts[int(fields[1])] = int(fields[2])
        else:
            raise Failure(f"unparsed monitor line: {line}")
    start, end = int(figures["peak_start_ns"]), int(figures["peak_end_ns"])
    if window != (start, end):
        raise Failure(f"monitor window {window} differs from the bench's {start} to {end} ns")
    if not edges or edges < 2:
        raise Failure(f"{edges} clk_core edges counted in the window from {start} to {end} ns")

    # The bench's half period is rounded to its 1 ps precision, so the edges
    # are spaced a little more than the nominal period.
    spacing = (last - first) / (edges - 1)
    if abs(spacing - period) > 0.01 or not start <= first < start + spacing or not end - spacing < last <= end:
        raise Failure(f"{edges} clk_core edges from {first} to {last} ns do not fill the window from {start} "
                      f"to {end} ns at {period} ns")
    missing = [index for index in range(len(enables)) if index not in counts]
    if missing:
        raise Failure(f"{len(missing)} enables have no count from the monitor")
    return (start, end), edges, first, last, counts


# NETLIST CHECK
def netlist_flops(path):
    if not Path(path).is_file():
        raise Failure(f"no netlist {path}")
    text = Path(path).read_text()
    names = []
    spares = 0
    for match in re.finditer(r"^\s*(sg13g2_s?dfr\w+)\s+(\S+)\s*\(", text, re.M):
        name = match.group(2).lstrip("\\")
        if name.startswith("spare_"):
            spares += 1
            continue
        names.append(re.sub(r"\$_\w+$", "", name).replace("/", "."))
    if not names:
        raise Failure(f"no flip-flops found in {path}")
    return names, spares


def reconcile(netlist, nets, registers):
    """Matches every RTL bit to the netlist's flip-flops by any name of its net."""
    names, spares = netlist_flops(netlist)
    unmatched_netlist = set(names)
    matched = 0
    unmatched_rtl = collections.Counter()
    for key, bits in registers.items():
        for index, bit in bits:
            aliases = {name if width == 1 else f"{name}[{offset}]" for name, offset, width in nets.aliases[bit]}
            if aliases & unmatched_netlist:
                matched += 1
                unmatched_netlist -= aliases
            else:
                unmatched_rtl[key[0]] += 1
    leftover = collections.Counter(re.sub(r"\[\d+\]$", "", name) for name in unmatched_netlist)
    return len(names), spares, matched, unmatched_rtl, leftover


# REPORT
def summarize(rows):
    units = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: row["unit"]):
        unit = units.setdefault(row["unit"], collections.Counter())
        if row["domain"] == "gated":
            unit["gated"] += row["bits"]
        elif row["domain"] == "spi_sck":
            unit["spi_sck"] += row["bits"]
        elif row["enable_bit"] is None:
            unit["every_cycle"] += row["bits"]
        else:
            unit["enabled"] += row["bits"]
            unit["duty_bits"] += row["duty"] * row["bits"]
            unit["low"] += row["bits"] if row["duty"] < LOW_DUTY else 0
    return units


def summary_text(units, window, edges, first, last, period):
    header = ["unit", "enabled", "mean_duty", f"under_{LOW_DUTY}", "every_cycle", "gated", "spi_sck", "total"]
    table = []
    totals = collections.Counter()
    for unit, counter in units.items():
        total = counter["enabled"] + counter["every_cycle"] + counter["gated"] + counter["spi_sck"]
        mean = f"{counter['duty_bits'] / counter['enabled']:.3f}" if counter["enabled"] else "-"
        table.append([unit, counter["enabled"], mean, counter["low"], counter["every_cycle"], counter["gated"],
                      counter["spi_sck"], total])
        totals.update(counter)
    total = totals["enabled"] + totals["every_cycle"] + totals["gated"] + totals["spi_sck"]
    mean = f"{totals['duty_bits'] / totals['enabled']:.3f}" if totals["enabled"] else "-"
    table.append(["total", totals["enabled"], mean, totals["low"], totals["every_cycle"], totals["gated"],
                  totals["spi_sck"], total])
    widths = [max(len(str(row[column])) for row in table + [header]) for column in range(len(header))]
    lines = [f"peak window {window[0]} to {window[1]} ns, {edges} clk_core rising edges "
             f"({first} to {last} ns, period {period} ns)", ""]
    for row in [header] + table:
        lines.append("  ".join(str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                               for column, value in enumerate(row)))
    return "\n".join(lines) + "\n", totals


def write_registers(rows, path):
    with open(path, "w") as out:
        out.write("unit\tregister\tbits\tclock\tgate\tenable\tduty\n")
        for row in rows:
            duty = f"{row['duty']:.4f}" if "duty" in row else ""
            out.write(f"{row['unit']}\t{row['register']}\t{row['bits']}\t{row['domain']}\t{row['gate']}\t"
                      f"{row['enable'] or '(every cycle)'}\t{duty}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=Path, default=Path("/var/cache/lilac_gc/enable_duty"))
    parser.add_argument("--out", type=Path, required=True, help="TSV of the ungated enabled registers")
    parser.add_argument("--summary", type=Path, help="summary by unit (default: beside --out)")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--cases", help="folder of the bench's cases, absolute or from the project's root")
    parser.add_argument("--netlist", type=Path, help="gate netlist whose flip-flops are compared with the RTL's")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()
    started = time.monotonic()
    work = args.work.resolve()
    summary_path = args.summary or args.out.with_name(args.out.stem + "_summary.txt")

    try:
        work.mkdir(parents=True, exist_ok=True)
        for path in (args.out, summary_path):
            path.unlink(missing_ok=True)
        design = json.loads(DESIGN.read_text())
        hierarchy, flat = elaborate(design, work)
        instances, input_ports = instance_tree(hierarchy, design["top"])
        nets, registers = classify(flat, instances, input_ports)
        rows = register_rows(nets, registers, instances)

        enables = sorted({row["enable_bit"] for row in rows if row["domain"] == "ungated" and row["enable_bit"] is not None})
        if not enables:
            raise Failure("no ungated register loads on an enable")
        write_netlist(flat, enables, work)
        write_monitor(enables, work)
        figures, counts_text, period, build_seconds, run_seconds = simulate(design, work, args.test, args.cases,
                                                                            args.timeout)
        window, edges, first, last, counts = read_counts(counts_text, figures, enables, period)

        index_of = {bit: index for index, bit in enumerate(enables)}
        for row in rows:
            if row["domain"] == "ungated" and row["enable_bit"] is not None:
                high = counts[index_of[row["enable_bit"]]]
                row["duty"] = (high if row["polarity"] else edges - high) / edges
        enabled = sorted((row for row in rows if "duty" in row), key=lambda row: (row["unit"], row["register"]))
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with open(args.out, "w") as out:
            out.write("unit\tregister\tbits\tenable\tduty\n")
            for row in enabled:
                out.write(f"{row['unit']}\t{row['register']}\t{row['bits']}\t{row['enable']}\t{row['duty']:.4f}\n")
        write_registers(rows, work / "registers.tsv")

        text, totals = summary_text(summarize(rows), window, edges, first, last, period)
        largest = sorted(enabled, key=lambda row: (-row["bits"], row["register"]))[:20]
        text += "\nlargest ungated enabled registers\n"
        text += "".join(f"  {row['bits']:4d}  {row['duty']:.4f}  {row['register']}\n" for row in largest)
        flops = sum(row["bits"] for row in rows)
        text += (f"\n{flops} flip-flop bits in the flattened RTL: {totals['gated']} behind a {GATE_WRAPPER}, "
                 f"{totals['enabled']} ungated on an enable, {totals['every_cycle']} ungated loading every cycle, "
                 f"{totals['spi_sck']} on spi_sck\n")
        if args.netlist:
            count, spares, matched, only_rtl, only_netlist = reconcile(args.netlist, nets, registers)
            text += (f"\nnetlist {args.netlist}: {count + spares} flip-flops, {spares} of them spares, "
                     f"{count} in the design, {matched} of which match an RTL bit by a name of its net\n"
                     f"RTL bits without a netlist flip-flop: {sum(only_rtl.values())}\n")
            text += "".join(f"  {name} {number}\n" for name, number in sorted(only_rtl.items()))
            text += f"netlist flip-flops without an RTL bit: {sum(only_netlist.values())}\n"
            text += "".join(f"  {name} {number}\n" for name, number in sorted(only_netlist.items()))
        text += (f"\nVerilator build {build_seconds:.0f} s, simulation of {args.test} {run_seconds:.0f} s, "
                 f"total {time.monotonic() - started:.0f} s\n")
        summary_path.write_text(text)
        print(text, end="")
        print(f"enable_duty: {len(enabled)} ungated enabled registers in {args.out}, summary in {summary_path}, "
              f"every register in {work / 'registers.tsv'}")
    except Failure as error:
        sys.exit(f"enable_duty: FAIL {error}")


if __name__ == "__main__":
    main()
