#!/usr/bin/env python3
"""Power of a finished chip by unit and by class, with the clock network traced."""

import argparse
import collections
import re
import sys

CLOCK_ROOTS = {"clk_core": "u_pad_clk_core", "spi_sck": "u_pad_spi_sck"}
REGISTER_CLOCK_PINS = {"CLK"}
SRAM_CLOCK_PINS = {"A_CLK", "A_BIST_CLK"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), from a flat structural netlist."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+lilac_gc\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path}: no module lilac_gc")
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in statement.finditer(body.group(1)):
        master, name, pins = match.groups()
        if master in {"input", "output", "inout", "wire", "assign", "module"}:
            continue
        nets = {pin: (net or "").strip().lstrip("\\") for pin, net in connection.findall(pins)}
        instances[name.lstrip("\\")] = (master, nets)
    if len(instances) < 1000:
        fail(f"{path}: only {len(instances)} instances read")
    return instances


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def unit_of(name):
    parts = name.split("/")
    if name.startswith("u_pad_") or name.startswith("IO_"):
        return "pads"
    if len(parts) >= 3 and parts[0] == "u_core":
        return re.sub(r"\[\d+\]", "", parts[1]).split(".")[0]
    if len(parts) == 2 and parts[0] == "u_core":
        return "core"
    return "top"


def trace_clocks(instances):
    """Classes of the clock network's cells and the clock of every register."""
    loads = collections.defaultdict(list)
    for name, (master, nets) in instances.items():
        for pin, net in nets.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append((name, pin))

    cells = {}
    registers = {}
    srams = {}
    for clock, pad in CLOCK_ROOTS.items():
        if pad not in instances:
            fail(f"no clock pad {pad}")
        root = instances[pad][1].get("p2c")
        if not root:
            fail(f"{pad} drives no net")
        # (net, gate above it or None, depth in cells)
        pending = [(root, None, 0)]
        while pending:
            net, gate, depth = pending.pop()
            for name, pin in loads[net]:
                master, nets = instances[name]
                if master.startswith("RM_IHPSG13") and pin in SRAM_CLOCK_PINS:
                    srams[f"{name}/{pin}"] = (clock, gate, depth)
                elif pin in REGISTER_CLOCK_PINS and re.match(r"sg13g2_(s?dfr|dll|dfrbp|sdfrbp)", master):
                    registers[name] = (clock, gate, depth)
                elif "gcp" in master and pin == "CLK":
                    cells[name] = {"kind": "gate", "clock": clock, "gate": gate, "depth": depth, "out": nets["GCLK"]}
                    pending.append((nets["GCLK"], name, depth + 1))
                elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                    out = nets.get("X") or nets.get("Y")
                    cells[name] = {"kind": "buffer", "clock": clock, "gate": gate, "depth": depth, "out": out}
                    pending.append((out, gate, depth + 1))
                elif master.startswith("sg13g2_IOPad") or master.startswith("bondpad"):
                    continue
                else:
                    cells.setdefault(name, {"kind": "data", "clock": clock, "gate": gate, "depth": depth, "out": None})

    sinks = set(registers) | {pin.split("/A_")[0] for pin in srams}
    for name, cell in cells.items():
        if cell["kind"] != "buffer":
            continue
        driven = [load for load, pin in loads[cell["out"]]]
        if name.startswith("clkdly_"):
            sram = any(instances[load][0].startswith("RM_IHPSG13") for load in driven) or \
                instances[name][0] == "sg13g2_buf_8"
            cell["class"] = "chain_sram" if sram else "chain" if cell["gate"] is None else "chain_below_gate"
        elif any(load in sinks for load in driven):
            cell["class"] = "leaf"
        elif cell["gate"] is None:
            cell["class"] = "trunk"
        else:
            cell["class"] = "below_gate"
    return cells, registers, srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instances")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", required=True, help="the run and database that the table describes")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    power = read_power(arguments.instances)
    cells, registers, srams = trace_clocks(instances)
    missing = [name for name in list(cells) + list(registers) if name not in power]
    if missing:
        fail(f"{len(missing)} clock cells or registers without power, first {missing[0]}")
    if not registers:
        fail("no register found on a clock")

    # CLASSES
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    def add(unit, group, name, part=None):
        cell, internal, switching, leakage, total = power[name]
        row = rows[(unit, group)]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage

    clock_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell in cells.items():
        if cell["kind"] == "data":
            continue
        group = "gate" if cell["kind"] == "gate" else cell["class"]
        entry = clock_rows[(cell["clock"], group)]
        _, internal, switching, leakage, _ = power[name]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    seen = set()
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name in cells and cells[name]["kind"] != "data":
            group = "clock"
            unit = "clock" if not name.startswith("u_core/") else unit_of(name)
        elif name in registers:
            group = "register_gated" if registers[name][1] else "register_free"
            unit = unit_of(name)
        elif cell.startswith("RM_IHPSG13"):
            group, unit = "macro", unit_of(name)
        elif cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad"):
            group, unit = "pad", "pads"
        elif re.match(r"sg13g2_(decap|fill|antenna)", cell):
            group, unit = "fill", "fill"
        else:
            group, unit = "logic", unit_of(name)
        row = rows[(unit, group)]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        seen.add(name)

    total_mw = sum(row[1] + row[2] + row[3] for row in rows.values()) * 1e3
    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/power_split.py: {arguments.label}\n")
        out.write("table\tname\tclass\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for (clock, group), (count, internal, switching, leakage) in sorted(clock_rows.items()):
            out.write(f"clock\t{clock}\t{group}\t{count}\t{internal * 1e3:.3f}\t{switching * 1e3:.3f}\t"
                      f"{leakage * 1e3:.4f}\t{(internal + switching + leakage) * 1e3:.3f}\n")
        for (unit, group), (count, internal, switching, leakage) in sorted(rows.items()):
            out.write(f"unit\t{unit}\t{group}\t{count}\t{internal * 1e3:.3f}\t{switching * 1e3:.3f}\t"
                      f"{leakage * 1e3:.4f}\t{(internal + switching + leakage) * 1e3:.3f}\n")
        masters = collections.defaultdict(lambda: collections.Counter())
        for name, cell in cells.items():
            if cell["kind"] == "buffer":
                masters[cell["class"]][instances[name][0]] += 1
        for group, counter in sorted(masters.items()):
            out.write(f"masters\t{group}\t" + " ".join(f"{master}:{count}" for master, count in sorted(counter.items())) + "\n")
        depths = collections.Counter(depth for clock, gate, depth in registers.values() if clock == "clk_core")
        out.write("depth\tclk_core\t" + " ".join(f"{depth}:{count}" for depth, count in sorted(depths.items())) + "\n")
        out.write(f"total\t\t\t{len(power)}\t\t\t\t{total_mw:.3f}\n")

    gated = sum(1 for value in registers.values() if value[1])
    print(f"POWER {total_mw:.3f} mW in {len(power)} instances; {len(registers)} registers, {gated} behind a gate; "
          f"{len(srams)} SRAM clock pins; {sum(1 for c in cells.values() if c['kind'] != 'data')} clock cells")
    for (clock, group), (count, internal, switching, leakage) in sorted(clock_rows.items()):
        print(f"CLOCK {clock:9s} {group:11s} {count:5d} cells  internal {internal * 1e3:7.3f}  "
              f"switching {switching * 1e3:7.3f}  mW")


if __name__ == "__main__":
    main()
