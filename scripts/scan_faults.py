#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
STD_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIBERTY = KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
IO_LEF = KIT / "sg13g2_io/lef/sg13g2_io.lef"
SRAM_LIBERTY = KIT / "sg13g2_sram/lib"
BONDPAD_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
SIMULATOR_SOURCE = Path(__file__).resolve().parent / "scan_faults.cpp"

# Values a tester holds during the capture cycle. clk_core pulses once, so
# wherever the clock reaches data logic its value is unknown.
HELD = {"test_mode": 1, "rst_n": 1, "scan_en": 0, "spi_sck": 0, "spi_cs_n": 1}
PULSED = {"clk_core"}
SCAN_OUTPUTS = {f"vid_data[{bit}]" for bit in range(4)}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")

STATUS_TEXT = {
    "DR": "detected, random pattern",
    "DS": "detected, SAT pattern",
    "UP": "untestable, no path to an observed point",
    "UH": "untestable, blocked by the held inputs",
    "UR": "untestable, redundant (unsatisfiable with held inputs free)",
    "US": "untestable, unsatisfiable, held-input split timed out",
    "XS": "undecided, SAT pattern not confirmed with X sources unknown",
    "XT": "undecided, SAT time-out",
    "XN": "undecided, not attempted within the time bound",
}
DETECTED = ("DR", "DS")
UNTESTABLE = ("UP", "UH", "UR", "US")


class Failure(Exception):
    pass


def fail(message):
    print(f"scan_faults: {message}")
    print("FAIL")
    sys.exit(1)


def require(*paths):
    missing = [str(path) for path in paths if not Path(path).exists()]
    if missing:
        raise Failure("missing file: " + ", ".join(missing))


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unparsed Liberty text")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    if position != len(text):
        raise Failure(f"{path}: unparsed Liberty text at the end")
    return tokens


def liberty_group(tokens, index, path):
    attributes = {}
    groups = []
    while tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            attributes[name] = tokens[index + 1].strip('"')
            index += 2
            if tokens[index] == ";":
                index += 1
        elif tokens[index] == "(":
            arguments = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if tokens[index] == "{":
                body, index = liberty_group(tokens, index + 1, path)
                groups.append((name, arguments, body))
            else:
                attributes.setdefault(name, arguments)
                if tokens[index] == ";":
                    index += 1
        else:
            raise Failure(f"{path}: unparsed Liberty statement at {name} {tokens[index]}")
    return {"attributes": attributes, "groups": groups}, index + 1


def read_liberty(path):
    require(path)
    tokens = liberty_tokens(Path(path).read_text(), path)
    if tokens[0] != "library" or tokens[4] != "{":
        raise Failure(f"{path}: no library group")
    library, _ = liberty_group(tokens, 5, path)
    return library


# FUNCTIONS
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"Liberty function not read: {text}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise Failure(f"Liberty function not read: {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("pin", token)
        else:
            raise Failure(f"Liberty function not read: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise Failure(f"Liberty function not read: {text}")
    return tree


def support(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(support(child) for child in tree[1:]))


def truth_table(tree, inputs):
    # Each pin becomes a bit mask over the 2^k minterms.
    size = 1 << len(inputs)
    full = (1 << size) - 1
    masks = {}
    for position, name in enumerate(inputs):
        masks[name] = sum(1 << minterm for minterm in range(size) if minterm >> position & 1)

    def evaluate(node):
        kind = node[0]
        if kind == "pin":
            if node[1] not in masks:
                raise Failure(f"function refers to {node[1]}, not an input")
            return masks[node[1]]
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full & ~evaluate(node[1])
        left, right = evaluate(node[1]), evaluate(node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]

    return evaluate(tree), full


def prime_cubes(onset, size_bits):
    # Every cube inside the set, then only those that no larger cube holds.
    # Evaluating all primes gives exact three-valued results per cell.
    count = 1 << size_bits
    cubes = []
    for care in range(count):
        free = [bit for bit in range(size_bits) if not care >> bit & 1]
        for value in range(count):
            if value & ~care:
                continue
            inside = True
            for fill in range(1 << len(free)):
                minterm = value
                for position, bit in enumerate(free):
                    if fill >> position & 1:
                        minterm |= 1 << bit
                if not onset >> minterm & 1:
                    inside = False
                    break
            if inside:
                cubes.append((care, value))
    primes = []
    for care, value in cubes:
        larger = any(other_care != care and other_care & care == other_care and value & other_care == other_value
                     for other_care, other_value in cubes)
        if not larger:
            primes.append((care, value))
    return primes


class Function:
    def __init__(self, inputs, onset, offset):
        self.inputs = list(inputs)
        self.onset = onset
        self.offset = offset
        self.on = prime_cubes(onset, len(inputs))
        self.off = prime_cubes(offset, len(inputs))

    def key(self):
        return (len(self.inputs), tuple(self.on), tuple(self.off))

    def inverted(self):
        return Function(self.inputs, self.offset, self.onset)

    def restricted_constant(self, position, value):
        # Output value forced by one input alone, or None.
        size = 1 << len(self.inputs)
        terms = [minterm for minterm in range(size) if (minterm >> position & 1) == value]
        if all(self.onset >> minterm & 1 for minterm in terms):
            return 1
        if all(self.offset >> minterm & 1 for minterm in terms):
            return 0
        return None


def combinational(expression, pins, three_state=None):
    tree = parse_expression(expression)
    names = support(tree)
    disable = parse_expression(three_state) if three_state else None
    if disable:
        names |= support(disable)
    inputs = [pin for pin in pins if pin in names]
    if set(inputs) != names:
        raise Failure(f"function {expression} refers to pins not in the cell")
    table, full = truth_table(tree, inputs)
    if disable:
        off_state, _ = truth_table(disable, inputs)
        return Function(inputs, table & ~off_state, full & ~table & ~off_state)
    return Function(inputs, table, full & ~table)


class CellType:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind       # logic, scan, flop, gate, physical, macro
        self.directions = {}
        self.outputs = {}      # output pin -> Function, or None for an unknown value
        self.capture = None    # scan flop: captured value
        self.guard = None      # clock gate: enable of its latch
        self.clocks = set()


def cell_types_from_liberty(library, path, used):
    types = {}
    for name, arguments, body in library["groups"]:
        if name != "cell" or arguments[0] not in used:
            continue
        cell_name = arguments[0]
        pins = {}
        for group, group_arguments, group_body in body["groups"]:
            if group == "pin":
                for pin in group_arguments:
                    pins[pin] = group_body["attributes"]
            if group == "bus":
                pins[group_arguments[0]] = group_body["attributes"]
        signal = {pin: attributes for pin, attributes in pins.items()
                  if attributes.get("direction") in ("input", "output", "inout")}
        sequential = [group for group in body["groups"] if group[0] in ("ff", "latch", "statetable")]
        attributes = body["attributes"]
        if cell_name.startswith("RM_"):
            kind = "macro"
        elif not any(pin["direction"] in ("output", "inout") for pin in signal.values()):
            kind = "physical"
        elif "clock_gating_integrated_cell" in attributes:
            kind = "gate"
        elif SCAN_FLOP.fullmatch(cell_name):
            kind = "scan"
        elif sequential:
            kind = "flop"
        else:
            kind = "logic"
        cell = CellType(cell_name, kind)
        cell.directions = {pin: attributes["direction"] for pin, attributes in signal.items()}
        cell.clocks = {pin for pin, attributes in signal.items() if attributes.get("clock") == "true"}
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        internal = {group_arguments[index] for group, group_arguments, _ in sequential
                    for index in range(len(group_arguments))} | {"int_GATE", "IQ", "IQN"}
        for pin, pin_attributes in signal.items():
            if pin_attributes["direction"] not in ("output", "inout") or kind in ("macro", "physical"):
                continue
            function = pin_attributes.get("function") or pin_attributes.get("state_function")
            if function is None:
                raise Failure(f"{path}: {cell_name} pin {pin} has no function")
            names = support(parse_expression(function))
            if names & internal:
                cell.outputs[pin] = None
            else:
                cell.outputs[pin] = combinational(function, inputs, pin_attributes.get("three_state"))
        if kind == "scan":
            ff = [group_body for group, _, group_body in body["groups"] if group == "ff"]
            if len(ff) != 1:
                raise Failure(f"{path}: {cell_name} has {len(ff)} ff groups")
            cell.capture = capture_function(ff[0]["attributes"], inputs, cell_name)
        if kind == "gate":
            enables = [pin for pin, attributes in signal.items()
                       if attributes.get("clock_gate_enable_pin") == "true"
                       or attributes.get("clock_gate_test_pin") == "true"]
            if not enables:
                raise Failure(f"{path}: {cell_name} has no enable pins")
            cell.guard = combinational("+".join(enables), inputs)
        types[cell_name] = cell
    return types


def capture_function(ff, pins, cell_name):
    if "next_state" not in ff or "preset" in ff:
        raise Failure(f"{cell_name}: flop form not read")
    next_state = parse_expression(ff["next_state"])
    clear = parse_expression(ff["clear"]) if "clear" in ff else ("const", 0)
    names = support(next_state) | support(clear)
    inputs = [pin for pin in pins if pin in names]
    next_table, full = truth_table(next_state, inputs)
    clear_table, _ = truth_table(clear, inputs)
    return Function(inputs, next_table & ~clear_table, full & ~next_table | clear_table)


def cell_types_from_lef(paths, used, known):
    types = {}
    for path in paths:
        require(path)
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            if name not in used or name in known:
                continue
            directions = dict(re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+)", body, re.M))
            if any(direction == "OUTPUT" for direction in directions.values()):
                raise Failure(f"{path}: {name} has outputs but no Liberty function")
            cell = CellType(name, "physical")
            cell.directions = {pin: "inout" for pin in re.findall(r"^\s*PIN (\S+)", body, re.M)}
            types[name] = cell
    return types


# NETLIST
NETLIST_TOKEN = re.compile(r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(?P<escaped>\\\S+)"
                           r"|(?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
                           r"|(?P<punct>[(),;.:\[\]{}=])", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}          # bit name -> direction
        self.instances = []      # (cell, name, {pin: [nets]})
        self.references = {}     # net name -> text that names it in Verilog


def read_netlist(path):
    require(path)
    text = Path(path).read_text()
    tokens = []
    lines = []
    position = 0
    line = 1
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            raise Failure(f"{path}:{line}: unparsed netlist text")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            line += match.group().count("\n")
            continue
        tokens.append((kind, match.group()))
        lines.append(line)
    if position != len(text):
        raise Failure(f"{path}:{line}: unparsed netlist text")

    netlist = Netlist()
    vectors = {}
    index = 0

    def expect(value):
        nonlocal index
        if tokens[index][1] != value:
            raise Failure(f"{path}:{lines[index]}: unparsed netlist line, expected {value}")
        index += 1

    def net_reference():
        nonlocal index
        kind, value = tokens[index]
        if kind == "escaped" and tokens[index + 1][1] == "[":
            index += 1
            bit = tokens[index + 1][1]
            expect("[")
            index += 1
            expect("]")
            name = f"{value[1:]}[{bit}]"
            reference = f"{value} [{bit}]"
        elif kind == "escaped":
            index += 1
            name = value[1:]
            reference = value + " "
            if name in vectors:
                raise Failure(f"{path}:{lines[index]}: whole vector {value} in a connection")
        elif kind == "name":
            index += 1
            name = reference = value
            if tokens[index][1] == "[":
                bit = tokens[index + 1][1]
                expect("[")
                index += 1
                expect("]")
                name = reference = f"{value}[{bit}]"
            elif value in vectors:
                raise Failure(f"{path}:{lines[index]}: whole vector {value} in a connection")
        elif kind == "number" and re.fullmatch(r"1'b[01]", value):
            index += 1
            return "1'b" + value[-1]
        else:
            raise Failure(f"{path}:{lines[index]}: unparsed net {value}")
        if netlist.references.setdefault(name, reference) != reference:
            raise Failure(f"{path}:{lines[index]}: net name {name} is written two ways")
        return name

    if tokens[index][1] != "module":
        raise Failure(f"{path}:{lines[index]}: no module")
    index += 1
    netlist.module = tokens[index][1]
    index += 1
    expect("(")
    while tokens[index][1] != ")":
        index += 1
    index += 1
    expect(";")
    while tokens[index][1] != "endmodule":
        kind, value = tokens[index]
        start = index
        if value in ("input", "output", "inout", "wire"):
            index += 1
            bits = None
            if tokens[index][1] == "[":
                msb, lsb = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                if tokens[index + 2][1] != ":" or tokens[index + 4][1] != "]":
                    raise Failure(f"{path}:{lines[start]}: unparsed declaration")
                bits = range(min(msb, lsb), max(msb, lsb) + 1)
                index += 5
            while True:
                name_kind, name = tokens[index]
                if name_kind not in ("name", "escaped"):
                    raise Failure(f"{path}:{lines[start]}: unparsed declaration")
                name = name.lstrip("\\")
                index += 1
                if bits is not None:
                    vectors[name] = bits
                if value != "wire":
                    for bit_name in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                        netlist.ports[bit_name] = value
                        netlist.references.setdefault(bit_name, bit_name)
                if tokens[index][1] == ",":
                    index += 1
                    continue
                expect(";")
                break
        elif kind == "name" and tokens[index + 1][0] in ("name", "escaped"):
            cell = value
            name = tokens[index + 1][1].lstrip("\\")
            index += 2
            expect("(")
            connections = {}
            while tokens[index][1] != ")":
                expect(".")
                pin = tokens[index][1]
                index += 1
                expect("(")
                if tokens[index][1] == ")":
                    nets = []
                elif tokens[index][1] == "{":
                    index += 1
                    nets = [net_reference()]
                    while tokens[index][1] == ",":
                        index += 1
                        nets.append(net_reference())
                    expect("}")
                else:
                    nets = [net_reference()]
                expect(")")
                if pin in connections:
                    raise Failure(f"{path}:{lines[start]}: pin {pin} of {name} connected twice")
                connections[pin] = nets
                if tokens[index][1] == ",":
                    index += 1
            index += 1
            expect(";")
            netlist.instances.append((cell, name, connections))
        else:
            raise Failure(f"{path}:{lines[start]}: unparsed netlist line at {value}")
    if index != len(tokens) - 1:
        raise Failure(f"{path}: text after endmodule")
    return netlist


# MODEL
class Model:
    def __init__(self):
        self.nets = {}
        self.net_names = []
        self.sources = {}        # net -> 0, 1, X or C (controlled)
        self.functions = []
        self.function_ids = {}
        self.gates = []          # (function id, output net, [input nets], instance, kind)
        self.observed = []       # (net, label)
        self.guards = []
        self.faults = []         # (instance, pin, value, category, site)
        self.cells = {}
        self.scan_q = {}
        self.ports = {}

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = len(self.net_names)
            self.net_names.append(name)
        return self.nets[name]

    def function(self, function):
        key = function.key()
        if key not in self.function_ids:
            self.function_ids[key] = len(self.functions)
            self.functions.append(function)
        return self.function_ids[key]


def build_model(netlist, types, chains, chain_outputs, bad_cell):
    model = Model()
    model.ports = netlist.ports
    model.references = netlist.references
    drivers = {}
    sinks = collections.defaultdict(list)
    counts = collections.Counter()
    for cell, name, connections in netlist.instances:
        cell_type = types[cell]
        counts[cell_type.kind] += 1
        model.cells[name] = cell
        for pin, nets in connections.items():
            if pin not in cell_type.directions:
                raise Failure(f"{name}: {cell} has no pin {pin}")
            direction = cell_type.directions[pin]
            if cell_type.kind == "physical":
                continue
            for net in nets:
                net_id = model.net(net)
                if direction == "output":
                    if net_id in drivers:
                        raise Failure(f"net {net} has two drivers, {drivers[net_id][0]} and {name}")
                    drivers[net_id] = (name, pin)
                else:
                    sinks[net_id].append((name, pin))

    # SOURCES
    # A literal constant becomes a gate without inputs, so that only the
    # held ports are sources with a fixed value.
    for net in ("1'b0", "1'b1"):
        if net in model.nets:
            value = int(net[-1])
            constant = Function([], value, 1 - value)
            model.gates.append((model.function(constant), model.nets[net], [], net, "logic", []))
    for port, direction in netlist.ports.items():
        net_id = model.net(port)
        if direction == "input":
            base = port.split("[")[0]
            if base in HELD:
                model.sources[net_id] = HELD[base]
            elif base in PULSED:
                model.sources[net_id] = "X"
            else:
                model.sources[net_id] = "C"
        elif direction != "output":
            raise Failure(f"port {port} is {direction}")

    instances = {name: (cell, connections) for cell, name, connections in netlist.instances}
    scan_flops = [name for cell, name, _ in netlist.instances if types[cell].kind == "scan"]
    chain_flops = [flop for flops in chains.values() for flop in flops]
    if sorted(chain_flops) != sorted(scan_flops):
        raise Failure(f"chain list has {len(chain_flops)} flops, the netlist {len(scan_flops)} scan flops")

    # GATES
    pin_gate = {}
    for cell, name, connections in netlist.instances:
        cell_type = types[cell]
        if cell_type.kind in ("physical",):
            continue
        if cell_type.kind == "macro":
            for pin, nets in connections.items():
                if cell_type.directions[pin] == "output":
                    for net in nets:
                        model.sources[model.nets[net]] = "X"
            continue
        single = {pin: nets[0] for pin, nets in connections.items() if len(nets) == 1}
        if len(single) != len(connections):
            raise Failure(f"{name}: bus connection on a logic cell")
        for pin, function in cell_type.outputs.items():
            if pin not in single:
                continue
            net_id = model.nets[single[pin]]
            if function is None:
                model.sources[net_id] = "X"
                continue
            if name == bad_cell:
                function = function.inverted()
            missing = [input_pin for input_pin in function.inputs if input_pin not in single]
            if missing:
                raise Failure(f"{name}: input {missing[0]} unconnected")
            inputs = [model.nets[single[input_pin]] for input_pin in function.inputs]
            for position, input_pin in enumerate(function.inputs):
                if (name, input_pin) in pin_gate:
                    raise Failure(f"{name}: pin {input_pin} feeds two outputs")
                pin_gate[(name, input_pin)] = (len(model.gates), position)
            model.gates.append((model.function(function), net_id, inputs, name, "logic", function.inputs))
        if cell_type.kind == "scan":
            function = cell_type.capture
            output = model.net(f"{name}/capture")
            inputs = [model.nets[single[pin]] for pin in function.inputs]
            for position, input_pin in enumerate(function.inputs):
                pin_gate[(name, input_pin)] = (len(model.gates), position)
            model.gates.append((model.function(function), output, inputs, name, "capture", function.inputs))
            model.observed.append((output, name))
            model.sources[model.nets[single["Q"]]] = "C"
            model.scan_q[name] = model.nets[single["Q"]]
        if cell_type.kind == "gate":
            function = cell_type.guard
            output = model.net(f"{name}/enable")
            inputs = [model.nets[single[pin]] for pin in function.inputs]
            model.gates.append((model.function(function), output, inputs, name, "guard", function.inputs))
            model.guards.append(output)

    for port, direction in sorted(netlist.ports.items()):
        if direction == "output" and port not in SCAN_OUTPUTS:
            model.observed.append((model.nets[port], port))

    driven = {gate[1] for gate in model.gates} | set(model.sources)
    floating = [net for net in range(len(model.net_names))
                if net not in driven and net in sinks]
    for net in floating:
        model.sources[net] = "X"
    model.floating = [model.net_names[net] for net in floating]

    # CLOCK NETWORK
    # Backwards from every clock pin through single-input cells and clock
    # gates, up to the clock pads.
    clock_cells = set()
    clock_pins = set()
    pending = []
    for cell, name, connections in netlist.instances:
        cell_type = types[cell]
        if cell_type.kind in ("scan", "flop", "gate", "macro"):
            for pin in cell_type.clocks:
                if pin in connections:
                    clock_pins.add((name, pin))
                    pending.extend(connections[pin])
        if cell_type.kind == "gate":
            clock_cells.add(name)
    clock_nets = set()
    while pending:
        net = pending.pop()
        if net in clock_nets or net not in model.nets:
            continue
        clock_nets.add(net)
        driver = drivers.get(model.nets[net])
        if driver is None:
            continue
        name = driver[0]
        cell, connections = instances[name]
        cell_type = types[cell]
        if cell_type.kind == "gate":
            pending.extend(connections[next(iter(cell_type.clocks))])
        elif cell_type.kind == "logic":
            inputs = [pin for pin, direction in cell_type.directions.items() if direction == "input"]
            if len(inputs) == 1:
                clock_cells.add(name)
                pending.extend(connections[inputs[0]])

    # Every scan flop must take the capture pulse from clk_core.
    for name in scan_flops:
        net = instances[name][1][next(iter(types[instances[name][0]].clocks))][0]
        visited = set()
        while net not in visited:
            visited.add(net)
            driver = drivers.get(model.nets[net])
            if driver is None:
                break
            cell, connections = instances[driver[0]]
            if types[cell].kind == "gate":
                net = connections[next(iter(types[cell].clocks))][0]
            elif driver[0] in clock_cells:
                net = connections[types[cell].outputs[driver[1]].inputs[0]][0]
            else:
                break
        if net not in PULSED:
            raise Failure(f"scan flop {name} is clocked from {net}, not from clk_core")

    # SCAN PATH
    shift_pins = set()
    for name in scan_flops:
        shift_pins.add((name, "SCD"))
        shift_pins.add((name, "SCE"))
    scan_pins = set(shift_pins)

    # The path from the last flop of each chain to its scan output pin.
    for chain, flops in chains.items():
        _, connections = instances[flops[-1]]
        start = connections["Q"][0]
        target = chain_outputs[chain]
        parent = {start: None}
        queue = collections.deque([start])
        while queue and target not in parent:
            net = queue.popleft()
            for name, pin in sinks.get(model.nets[net], []):
                cell, sink_connections = instances[name]
                if types[cell].kind != "logic":
                    continue
                for output_pin, function in types[cell].outputs.items():
                    if function is None or pin not in function.inputs or output_pin not in sink_connections:
                        continue
                    out_net = sink_connections[output_pin][0]
                    if out_net not in parent:
                        parent[out_net] = (net, name, pin, output_pin)
                        queue.append(out_net)
        if target not in parent:
            raise Failure(f"chain {chain}: no path from {flops[-1]} to {target}")
        net = target
        while parent[net] is not None:
            previous, name, pin, output_pin = parent[net]
            scan_pins.add((name, pin))
            scan_pins.add((name, output_pin))
            net = previous

    # Cells whose outputs reach only scan inputs and enables serve only the
    # shift. The scan output muxes also carry functional data, so only their
    # pins on the path above are counted as scan path.
    scan_cells = set()
    changed = True
    while changed:
        changed = False
        for cell, name, connections in netlist.instances:
            if name in scan_cells or types[cell].kind != "logic" or name in clock_cells:
                continue
            outputs = [connections[pin][0] for pin in types[cell].outputs if pin in connections]
            if not outputs:
                continue
            reach = [sinks.get(model.nets[net], []) for net in outputs]
            if any(not net_sinks for net_sinks in reach):
                continue
            if any(net in netlist.ports for net in outputs):
                continue
            if all((sink, pin) in shift_pins or sink in scan_cells for net_sinks in reach for sink, pin in net_sinks):
                scan_cells.add(name)
                changed = True

    # FAULTS
    fault_index = {}
    for cell, name, connections in netlist.instances:
        cell_type = types[cell]
        if cell_type.kind in ("physical", "macro"):
            continue
        for pin, nets in connections.items():
            if not nets:
                continue
            if name in clock_cells or (name, pin) in clock_pins or nets[0] in clock_nets:
                category = "clock"
            elif name in scan_cells or (name, pin) in scan_pins:
                category = "scan"
            else:
                category = "capture"
            direction = cell_type.directions[pin]
            net_id = model.nets[nets[0]]
            if direction == "output":
                site = ("stem", net_id)
            elif (name, pin) in pin_gate:
                site = ("branch",) + pin_gate[(name, pin)]
            else:
                site = ("none",)
            for value in (0, 1):
                fault_index[(name, pin, value)] = len(model.faults)
                model.faults.append((name, pin, value, category, site))
    model.counts = counts
    model.clock_cells = clock_cells
    model.scan_cells = scan_cells

    # COLLAPSING
    # Faults of one category merge when a net has one sink, and where one
    # input value alone sets a cell's output.
    parent = list(range(len(model.faults)))

    def find(fault):
        while parent[fault] != fault:
            parent[fault] = parent[parent[fault]]
            fault = parent[fault]
        return fault

    def union(first, second):
        if model.faults[first][3] != model.faults[second][3]:
            return
        first, second = find(first), find(second)
        if first != second:
            parent[max(first, second)] = min(first, second)

    observed_nets = {net for net, _ in model.observed}
    for net_id, (driver_name, driver_pin) in drivers.items():
        net_sinks = sinks.get(net_id, [])
        if len(net_sinks) != 1 or net_id in observed_nets:
            continue
        sink_name, sink_pin = net_sinks[0]
        if (sink_name, sink_pin, 0) not in fault_index or (driver_name, driver_pin, 0) not in fault_index:
            continue
        for value in (0, 1):
            union(fault_index[(driver_name, driver_pin, value)], fault_index[(sink_name, sink_pin, value)])
    for function_id, output, inputs, name, kind, pins in model.gates:
        if kind != "logic":
            continue
        function = model.functions[function_id]
        output_pin = drivers[output][1]
        for position, pin in enumerate(pins):
            for value in (0, 1):
                forced = function.restricted_constant(position, value)
                if forced is not None:
                    union(fault_index[(name, pin, value)], fault_index[(name, output_pin, forced)])
    model.representative = [find(fault) for fault in range(len(model.faults))]
    return model


def levelize(model):
    driver = {gate[1]: index for index, gate in enumerate(model.gates)}
    fanout = collections.defaultdict(list)
    waiting = []
    for index, (_, _, inputs, _, _, _) in enumerate(model.gates):
        count = 0
        for net in inputs:
            if net in driver:
                fanout[driver[net]].append(index)
                count += 1
        waiting.append(count)
    order = [index for index, count in enumerate(waiting) if count == 0]
    for index in order:
        for sink in fanout[index]:
            waiting[sink] -= 1
            if waiting[sink] == 0:
                order.append(sink)
    if len(order) != len(model.gates):
        stuck = next(index for index, count in enumerate(waiting) if count)
        raise Failure(f"combinational loop through {model.gates[stuck][3]}")
    return order


def write_model(model, path):
    order = levelize(model)
    position = {gate: place for place, gate in enumerate(order)}
    controls = sorted(net for net, kind in model.sources.items() if kind == "C")
    with open(path, "w") as out:
        out.write(f"nets {len(model.net_names)}\n")
        out.write(f"sources {len(model.sources)}\n")
        for net, kind in sorted(model.sources.items()):
            out.write(f"{net} {kind}\n")
        out.write(f"controls {len(controls)}\n")
        out.write(" ".join(map(str, controls)) + "\n")
        out.write(f"functions {len(model.functions)}\n")
        for function in model.functions:
            cubes = [f"{care} {value}" for care, value in function.on] + [f"{care} {value}" for care, value in function.off]
            out.write(f"{len(function.inputs)} {len(function.on)} {len(function.off)} {' '.join(cubes)}\n")
        out.write(f"gates {len(order)}\n")
        for index in order:
            function_id, output, inputs, _, _, _ = model.gates[index]
            out.write(f"{function_id} {output} {len(inputs)} {' '.join(map(str, inputs))}\n")
        out.write(f"observed {len(model.observed)}\n")
        out.write(" ".join(str(net) for net, _ in model.observed) + "\n")
        out.write(f"guards {len(model.guards)}\n")
        out.write(" ".join(map(str, model.guards)) + "\n")
        representatives = sorted({model.representative[fault] for fault, entry in enumerate(model.faults)
                                  if entry[3] == "capture"})
        out.write(f"faults {len(representatives)}\n")
        for fault in representatives:
            name, pin, value, _, site = model.faults[fault]
            if site[0] == "stem":
                out.write(f"{fault} 0 {site[1]} 0 {value}\n")
            elif site[0] == "branch":
                out.write(f"{fault} 1 {position[site[1]]} {site[2]} {value}\n")
            else:
                out.write(f"{fault} 2 0 0 {value}\n")
    return controls, representatives


def read_chains(path):
    require(path)
    chains = {}
    outputs = {}
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != ["chain", "scan_in", "scan_out", "position", "instance"]:
            raise Failure(f"{path}: unexpected header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 5 or not row[0].isdigit() or not row[3].isdigit():
                raise Failure(f"{path}:{number}: unparsed line")
            tail = re.fullmatch(r"vid_data\[(\d)\]", row[2])
            if not tail:
                raise Failure(f"{path}:{number}: unparsed line")
            chain = int(row[0])
            outputs[chain] = f"vid_data[{tail.group(1)}]"
            chains.setdefault(chain, []).append((int(row[3]), row[4].replace("\\", "")))
    return {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}, outputs


def module_prefix(name):
    parts = name.split("/")
    if len(parts) >= 3:
        return "/".join(parts[:2])
    if len(parts) == 2:
        return parts[0]
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("u_pad_") or name.startswith("IO_"):
        return "pads"
    return "top level"


# SIMULATOR
def build_simulator(work):
    require(SIMULATOR_SOURCE)
    compiler = shutil.which("g++")
    if not compiler:
        raise Failure("g++ not found")
    binary = work / "scan_faults_sim"
    if binary.exists() and binary.stat().st_mtime > SIMULATOR_SOURCE.stat().st_mtime:
        return binary
    command = [compiler, "-O2", "-std=c++17", "-pthread", "-o", str(binary), str(SIMULATOR_SOURCE)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("simulator build failed:\n" + result.stderr[-3000:])
    return binary


def run_simulator(command, log):
    start = time.monotonic()
    errors = []
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            out.write(line)
            if line.startswith(("progress", "phase", "planted")):
                print(line.rstrip(), flush=True)
            if line.startswith("error"):
                errors.append(line.strip())
        process.wait()
    if process.returncode != 0:
        raise Failure(f"simulator exited with {process.returncode}: {' '.join(errors) or 'no message'}")
    return time.monotonic() - start


def read_status(path, model, representatives):
    status = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 3 or fields[1] not in STATUS_TEXT:
                raise Failure(f"{path}: unparsed line {line.strip()}")
            status[int(fields[0])] = (fields[1], int(fields[2]))
    missing = [fault for fault in representatives if fault not in status]
    if missing:
        raise Failure(f"{path}: no status for {len(missing)} faults")
    return status


# REPORT
def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "n/a"


def write_report(model, status, args, netlist_hash, summary, seconds, path):
    lines = []
    lines.append(f"netlist {args.netlist}")
    lines.append(f"sha256 {netlist_hash}")
    kinds = model.counts
    lines.append(f"cells: {kinds['logic']} logic, {kinds['scan']} scan flops, {kinds['flop']} other flops, "
                 f"{kinds['gate']} clock gates, {kinds['macro']} macros, {kinds['physical']} physical")
    lines.append(f"held: " + ", ".join(f"{name}={value}" for name, value in HELD.items())
                 + ", clk_core pulsed once (X in data logic)")
    lines.append(f"unknown sources: {sum(1 for kind in model.sources.values() if kind == 'X')} nets, "
                 f"floating inputs {len(model.floating)}")
    lines.append(f"guards: {len(model.guards)} clock gate enables")
    lines.append("")

    classes = collections.Counter()
    collapsed = collections.Counter()
    outcome = collections.Counter()
    outcome_collapsed = collections.Counter()
    undetected = collections.Counter()
    for fault, (name, pin, value, category, site) in enumerate(model.faults):
        classes[category] += 1
        representative = model.representative[fault]
        if representative == fault:
            collapsed[category] += 1
        if category != "capture":
            continue
        code = status[representative][0]
        outcome[code] += 1
        if representative == fault:
            outcome_collapsed[code] += 1
        if code not in DETECTED:
            undetected[(module_prefix(name), "untestable" if code in UNTESTABLE else "undecided")] += 1

    total = sum(classes.values())
    total_collapsed = sum(collapsed.values())
    lines.append("fault class                       uncollapsed  collapsed")
    labels = {"capture": "capture (simulated)", "clock": "clock network (not simulated)",
              "scan": "scan path (not simulated)"}
    for category in ("capture", "clock", "scan"):
        lines.append(f"{labels[category]:32} {classes[category]:12} {collapsed[category]:10}")
    lines.append(f"{'all':32} {total:12} {total_collapsed:10}")
    lines.append("")
    lines.append("capture class result                                          uncollapsed  collapsed")
    for code, text in STATUS_TEXT.items():
        lines.append(f"{code} {text:58} {outcome[code]:12} {outcome_collapsed[code]:10}")
    lines.append("")

    detected = sum(outcome[code] for code in DETECTED)
    untestable = sum(outcome[code] for code in UNTESTABLE)
    undecided = sum(outcome[code] for code in ("XS", "XT", "XN"))
    detected_c = sum(outcome_collapsed[code] for code in DETECTED)
    untestable_c = sum(outcome_collapsed[code] for code in UNTESTABLE)
    capture = classes["capture"]
    capture_c = collapsed["capture"]
    lines.append("fault coverage = detected / faults")
    lines.append("test coverage  = detected / (faults - untestable)")
    lines.append("                                      uncollapsed          collapsed")
    lines.append(f"detected                              {detected:12}       {detected_c:12}")
    lines.append(f"untestable                            {untestable:12}       {untestable_c:12}")
    lines.append(f"undecided                             {undecided:12}       "
                 f"{sum(outcome_collapsed[code] for code in ('XS', 'XT', 'XN')):12}")
    lines.append(f"fault coverage, all classes           {percent(detected, total):>12}       "
                 f"{percent(detected_c, total_collapsed):>12}")
    lines.append(f"test coverage, all classes            {percent(detected, total - untestable):>12}       "
                 f"{percent(detected_c, total_collapsed - untestable_c):>12}")
    lines.append(f"fault coverage, capture class         {percent(detected, capture):>12}       "
                 f"{percent(detected_c, capture_c):>12}")
    lines.append(f"test coverage, capture class          {percent(detected, capture - untestable):>12}       "
                 f"{percent(detected_c, capture_c - untestable_c):>12}")
    lines.append("")
    for line in summary:
        lines.append(line)
    lines.append(f"time {seconds:.0f} s")
    lines.append("")
    lines.append("capture class faults not detected, uncollapsed, by instance prefix")
    lines.append(f"{'prefix':40} {'untestable':>11} {'undecided':>10}")
    prefixes = sorted({prefix for prefix, _ in undetected},
                      key=lambda prefix: -(undetected[(prefix, 'untestable')] + undetected[(prefix, 'undecided')]))
    for prefix in prefixes:
        lines.append(f"{prefix:40} {undetected[(prefix, 'untestable')]:11} {undetected[(prefix, 'undecided')]:10}")
    path.write_text("\n".join(lines) + "\n")
    return lines


# CROSS-CHECK
def cross_check(args, model, controls, status, binary, model_path, work, netlist_text):
    generator = random.Random(args.seed + 7)
    check = work / "cross_check"
    check.mkdir(parents=True, exist_ok=True)

    # Faults: detected ones spread over module prefixes, away from reset pins
    # because forcing a reset clears flops that the tool keeps loaded.
    reset_nets = set()
    for function_id, output, inputs, name, kind, pins in model.gates:
        if kind == "capture":
            reset_nets.update(net for net, pin in zip(inputs, pins) if pin == "RESET_B")
    fanout = collections.defaultdict(list)
    for function_id, output, inputs, name, kind, pins in model.gates:
        for net in inputs:
            fanout[net].append(output)

    def reaches_reset(net):
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            if current in reset_nets:
                return True
            for following in fanout[current]:
                if following not in seen:
                    seen.add(following)
                    stack.append(following)
        return False

    by_prefix = collections.defaultdict(list)
    for fault, entry in enumerate(model.faults):
        name, pin, value, category, site = entry
        if category != "capture" or model.representative[fault] != fault:
            continue
        if status[fault][0] not in DETECTED or site[0] == "none" or pin == "RESET_B":
            continue
        by_prefix[module_prefix(name)].append(fault)
    chosen = []
    prefixes = sorted(by_prefix)
    generator.shuffle(prefixes)
    while len(chosen) < args.check_faults and any(by_prefix.values()):
        for prefix in prefixes:
            candidates = by_prefix[prefix]
            while candidates:
                fault = candidates.pop(generator.randrange(len(candidates)))
                site = model.faults[fault][4]
                net = site[1] if site[0] == "stem" else model.gates[site[1]][1]
                if not reaches_reset(net):
                    chosen.append(fault)
                    break
            if len(chosen) >= args.check_faults:
                break

    # Patterns: random ones and the pattern that detected each chosen fault.
    patterns = []
    for _ in range(args.check_patterns):
        patterns.append("".join(generator.choice("01") for _ in controls))
    stored = (work / "patterns.txt").read_text().split("\n")
    for fault in chosen:
        patterns.append(stored[status[fault][1]].split()[1])

    (check / "patterns.txt").write_text("\n".join(patterns) + "\n")
    (check / "faults.txt").write_text("\n".join(str(fault) for fault in [-1] + chosen) + "\n")
    result = subprocess.run([str(binary), "evaluate", str(model_path), str(check / "patterns.txt"),
                             str(check / "faults.txt"), str(check / "predicted.txt")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("simulator evaluate failed: " + result.stdout[-2000:] + result.stderr[-2000:])
    predicted = {}
    for line in (check / "predicted.txt").read_text().splitlines():
        fault, pattern, values = line.split()
        predicted[(int(fault), int(pattern))] = values

    # NETLIST COPY
    # Each chosen input pin gets its own net so that a force reaches that pin only.
    branch_nets = {}
    text = netlist_text
    extra_wires = []
    instance_pattern = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\((.*?)\);", re.M | re.S)
    spans = {}
    for match in instance_pattern.finditer(text):
        spans[match.group(2).strip().lstrip("\\")] = match
    edits = []
    for fault in chosen:
        name, pin, value, category, site = model.faults[fault]
        if site[0] != "branch":
            continue
        match = spans[name]
        body = match.group(3)
        found = re.search(r"\." + pin + r"\((\\\S+ (?:\[\d+\])?|[^()\s]+)\s*\)", body)
        if not found:
            raise Failure(f"cannot find pin {pin} of {name}")
        wire = f"xcheck_{fault}"
        branch_nets[fault] = wire
        extra_wires.append((f" wire {wire};\n", f" assign {wire} = {found.group(1).strip()} ;\n"))
        edits.append((match.start(3) + found.start(), match.start(3) + found.end(), f".{pin}({wire})"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    end = text.rfind("endmodule")
    text = text[:end] + "".join(assign for _, assign in extra_wires) + text[end:]
    header_end = text.index(");\n") + 3
    text = text[:header_end] + "".join(wire for wire, _ in extra_wires) + text[header_end:]
    netlist_copy = check / "lilac_gc_check.v"
    gate_sim.delayed_copy(text, netlist_copy)

    # TESTBENCH
    scan_names = [label for net, label in model.observed if model.net_names[net].endswith("/capture")]
    outputs = [label for net, label in model.observed if not model.net_names[net].endswith("/capture")]
    control_position = {net: index for index, net in enumerate(controls)}
    port_controls = [(index, model.net_names[net]) for index, net in enumerate(controls)
                     if model.ports.get(model.net_names[net]) == "input"]
    load_index = {name: control_position[model.scan_q[name]] for name in scan_names}
    kit_models = Path(KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
    for cell in sorted({model.cells[name] for name in scan_names}):
        body = re.search(r"^module " + cell + r"\b.*?^endmodule", kit_models, re.S | re.M)
        if not body or "int_fwire_d" not in body.group() or "int_fwire_IQ" not in body.group():
            raise Failure(f"kit model of {cell} has no int_fwire_d and int_fwire_IQ")

    def ref(name):
        return f"dut.\\{name} .u_cell"

    tb = []
    tb.append("`timescale 1ns/10ps\nmodule scan_faults_tb;\n")
    tb.append("  reg clk_core = 1'b0;\n  reg rst_n = 1'b1;\n  reg test_mode = 1'b1;\n  reg scan_en = 1'b0;\n"
              "  reg spi_sck = 1'b0;\n  reg spi_cs_n = 1'b1;\n  reg spi_mosi = 1'b0;\n  reg bist_start = 1'b0;\n"
              "  reg [9:0] adc_data = 10'd0;\n  wire adc_clk, vid_clk, vid_line, spi_miso, bist_done, bist_fail;\n"
              "  wire [9:0] vid_data;\n  lilac_gc dut (.*);\n\n")
    tb.append(f"  reg [{len(controls) - 1}:0] pattern [0:{len(patterns) - 1}];\n")
    tb.append(f"  reg [{len(controls) - 1}:0] bits;\n  integer fault, index;\n\n")
    tb.append("  task load_force;\n    begin\n")
    for name in scan_names:
        tb.append(f"      force {ref(name)}.int_fwire_d = bits[{load_index[name]}];\n")
    tb.append("    end\n  endtask\n\n  task load_release;\n    begin\n")
    for name in scan_names:
        tb.append(f"      release {ref(name)}.int_fwire_d;\n")
    tb.append("    end\n  endtask\n\n  task apply_inputs;\n    begin\n")
    for index, name in port_controls:
        tb.append(f"      {name} = bits[{index}];\n")
    tb.append("    end\n  endtask\n\n")

    def fault_force(fault, action):
        name, pin, value, category, site = model.faults[fault]
        if site[0] == "branch":
            target = f"dut.{branch_nets[fault]}"
        else:
            target = "dut." + model.references[model.net_names[site[1]]]
        return f"{action} {target}" + (f" = 1'b{value};" if action == "force" else ";")

    tb.append("  task inject(input integer which);\n    begin\n      case (which)\n")
    for fault in chosen:
        tb.append(f"        {fault}: {fault_force(fault, 'force')}\n")
    tb.append("        default: ;\n      endcase\n    end\n  endtask\n\n")
    tb.append("  task remove(input integer which);\n    begin\n      case (which)\n")
    for fault in chosen:
        tb.append(f"        {fault}: {fault_force(fault, 'release')}\n")
    tb.append("        default: ;\n      endcase\n    end\n  endtask\n\n")
    tb.append("  task print_outputs;\n    begin\n      $write(\"outputs \");\n")
    for label in outputs:
        tb.append(f"      $write(\"%b\", {label});\n")
    tb.append("      $write(\"\\n\");\n    end\n  endtask\n\n")
    tb.append("  task print_flops;\n    begin\n      $write(\"flops \");\n")
    for start in range(0, len(scan_names), 32):
        group = scan_names[start:start + 32]
        tb.append(f"      $write(\"{'%b' * len(group)}\"" + "".join(f", {ref(name)}.int_fwire_IQ" for name in group)
                  + ");\n")
    tb.append("      $write(\"\\n\");\n    end\n  endtask\n\n")
    faults_list = [-1] + chosen
    tb.append(f"  integer faults [0:{len(faults_list) - 1}];\n")
    tb.append("  initial begin\n")
    for position, fault in enumerate(faults_list):
        tb.append(f"    faults[{position}] = {fault};\n")
    tb.append(f"    $readmemb(\"{(check / 'patterns_tb.txt').resolve()}\", pattern);\n    #10;\n")
    tb.append(f"    for (fault = 0; fault < {len(faults_list)}; fault = fault + 1) begin\n")
    tb.append(f"      for (index = 0; index < {len(patterns)}; index = index + 1) begin\n")
    tb.append("        bits = pattern[index];\n        apply_inputs;\n        load_force;\n"
              "        #10 clk_core = 1'b1;\n        #10 clk_core = 1'b0;\n        #5 load_release;\n"
              "        inject(faults[fault]);\n        #10 $write(\"run %0d %0d \", faults[fault], index);\n"
              "        print_outputs;\n        #5 clk_core = 1'b1;\n        #10 clk_core = 1'b0;\n"
              "        #5 $write(\"run %0d %0d \", faults[fault], index);\n        print_flops;\n"
              "        remove(faults[fault]);\n        #5;\n      end\n    end\n")
    tb.append("    $display(\"done\");\n    $finish;\n  end\nendmodule\n")
    (check / "scan_faults_tb.v").write_text("".join(tb))
    # Bit i of the Verilog vector is control i, so each line is written reversed.
    (check / "patterns_tb.txt").write_text("\n".join(pattern[::-1] for pattern in patterns) + "\n")

    _, compile_seconds = gate_sim.compile_netlist(netlist_copy, check / "scan_faults_tb.v", "scan_faults_tb",
                                                  check / "scan_faults_tb.vvp", check / "compile.log", {},
                                                  check, args.timeout)
    output, simulation_seconds = gate_sim.simulate(check / "scan_faults_tb.vvp", check / "simulation.log",
                                                   args.timeout)

    # COMPARISON
    observed_simulated = {}
    finished = False
    pending = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == "run" and fields[3] == "outputs":
            pending[(int(fields[1]), int(fields[2]))] = fields[4]
        elif len(fields) == 5 and fields[0] == "run" and fields[3] == "flops":
            key = (int(fields[1]), int(fields[2]))
            observed_simulated[key] = fields[4] + pending.pop(key)
        elif line == "done":
            finished = True
        elif re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\w+\)", line):
            continue
        elif line.startswith("WARNING") or "RM_IHPSG13" in line or line.startswith("VCD"):
            continue
        else:
            raise Failure(f"unparsed simulator line: {line[:200]}")
    expected_runs = len(faults_list) * len(patterns)
    if not finished or len(observed_simulated) != expected_runs:
        raise Failure(f"Icarus output incomplete: {len(observed_simulated)} of {expected_runs} runs")

    # Tool order is scan flops then outputs, as in the observed list.
    labels = scan_names + outputs
    compared = agreed = unknown_tool = 0
    mismatches = []
    detections = collections.Counter()
    for (fault, pattern), simulated in sorted(observed_simulated.items()):
        tool = predicted[(fault, pattern)]
        good_tool = predicted[(-1, pattern)]
        for position, (expected_value, got) in enumerate(zip(tool, simulated)):
            if expected_value == "X":
                unknown_tool += 1
                continue
            compared += 1
            if got.upper() == expected_value:
                agreed += 1
            else:
                mismatches.append((fault, pattern, labels[position], expected_value, got))
        if fault >= 0 and any(a != "X" and b != "X" and a != b for a, b in zip(tool, good_tool)):
            detections[fault] += 1
    lines = [f"cross-check: {len(chosen)} faults, {len(patterns)} patterns ({args.check_patterns} random, "
             f"{len(chosen)} detecting), {len(labels)} observed points, Icarus compile {compile_seconds:.0f} s, "
             f"simulation {simulation_seconds:.0f} s",
             f"cross-check: {compared} binary predictions compared, {agreed} agree, {len(mismatches)} differ, "
             f"{unknown_tool} predicted X (not compared)",
             f"cross-check: faults detected in the compared runs {sum(1 for fault in chosen if detections[fault])} "
             f"of {len(chosen)}"]
    for fault in chosen:
        name, pin, value, category, site = model.faults[fault]
        lines.append(f"  fault {fault} {name}/{pin} stuck-at-{value} ({site[0]}), "
                     f"{detections[fault]} detecting patterns")
    for fault, pattern, label, expected_value, got in mismatches[:20]:
        lines.append(f"  mismatch fault {fault} pattern {pattern} at {label}: tool {expected_value}, Icarus {got}")
    missed = [fault for fault in chosen if not detections[fault]]
    ok = not mismatches and not missed and compared > 0
    lines.append("cross-check PASS" if ok else "cross-check FAIL")
    (check / "result.txt").write_text("\n".join(lines) + "\n")
    return ok, lines


def main():
    parser = argparse.ArgumentParser(description="Stuck-at fault simulation and test generation for one capture cycle.")
    parser.add_argument("netlist", nargs="?", default="build/eco2/final/lilac_gc.v")
    parser.add_argument("--chains", help="scan chain list, by default next to the netlist")
    parser.add_argument("--work", default="build/scan_faults")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-words", type=int, default=1024, help="64-pattern words of random patterns")
    parser.add_argument("--sat-timeout", type=int, default=3, help="seconds per SAT call")
    parser.add_argument("--atpg-seconds", type=int, default=240, help="time bound of the SAT phase")
    parser.add_argument("--cross-check", action="store_true", help="compare predictions with Icarus Verilog")
    parser.add_argument("--check-patterns", type=int, default=20)
    parser.add_argument("--check-faults", type=int, default=24)
    parser.add_argument("--bad-cell", metavar="NAME", help="give the simulator an inverted function for instance NAME")
    parser.add_argument("--plant-unsat", action="store_true",
                        help="mark one detected fault unsatisfiable, so that the check of unsatisfiable faults fails")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for Icarus compile and simulation")
    args = parser.parse_args()
    start = time.monotonic()
    work = Path(args.work)
    if args.bad_cell:
        work /= "bad_cell"
    if args.plant_unsat:
        work /= "plant_unsat"
    work.mkdir(parents=True, exist_ok=True)
    try:
        for tool in ("yices-sat", "g++", "timeout") + (("iverilog", "vvp") if args.cross_check else ()):
            if not shutil.which(tool):
                raise Failure(f"{tool} not found")
        chains_path = Path(args.chains) if args.chains else Path(args.netlist).with_name("lilac_gc_scan_chains.tsv")
        chains, chain_outputs = read_chains(chains_path)
        netlist_bytes = Path(args.netlist).read_bytes() if Path(args.netlist).is_file() else None
        if netlist_bytes is None:
            raise Failure(f"missing file: {args.netlist}")
        netlist_hash = hashlib.sha256(netlist_bytes).hexdigest()
        netlist = read_netlist(args.netlist)
        used = {cell for cell, _, _ in netlist.instances}
        types = cell_types_from_liberty(read_liberty(STD_LIBERTY), STD_LIBERTY, used)
        types.update(cell_types_from_liberty(read_liberty(IO_LIBERTY), IO_LIBERTY, used))
        for macro in sorted(cell for cell in used if cell.startswith("RM_")):
            types.update(cell_types_from_liberty(read_liberty(SRAM_LIBERTY / f"{macro}_typ_1p20V_25C.lib"),
                                                 SRAM_LIBERTY, {macro}))
        types.update(cell_types_from_lef([IO_LEF, BONDPAD_LEF], used, types))
        unknown = sorted(used - set(types))
        if unknown:
            raise Failure(f"unknown cells: {', '.join(unknown)}")
        if args.bad_cell and args.bad_cell not in {name for _, name, _ in netlist.instances}:
            raise Failure(f"no instance {args.bad_cell}")
        model = build_model(netlist, types, chains, chain_outputs, args.bad_cell)
        if model.floating:
            print(f"warning: {len(model.floating)} nets without a driver are unknown, first {model.floating[0]}")
        model_path = work / "model.txt"
        controls, representatives = write_model(model, model_path)
        print(f"netlist read: {len(netlist.instances)} instances, {len(model.gates)} gates, "
              f"{len(controls)} controlled inputs, {len(model.faults)} faults, "
              f"{len(representatives)} capture faults after collapsing ({time.monotonic() - start:.0f} s)", flush=True)

        binary = build_simulator(work)
        scratch = Path("/var/cache/lilac_gc/scratch_faults") / work.name
        scratch.mkdir(parents=True, exist_ok=True)
        command = [str(binary), "run", str(model_path), str(work), "--threads", str(args.threads),
                   "--seed", str(args.seed), "--random-words", str(args.random_words),
                   "--sat-timeout", str(args.sat_timeout), "--atpg-seconds", str(args.atpg_seconds),
                   "--scratch", str(scratch), "--plant-unsat", "1" if args.plant_unsat else "0"]
        run_simulator(command, work / "simulator.log")
        status = read_status(work / "status.txt", model, representatives)
        summary = [line.strip() for line in (work / "summary.txt").read_text().splitlines()]
        seconds = time.monotonic() - start
        lines = write_report(model, status, args, netlist_hash, summary, seconds, work / "report.txt")
        for line in lines:
            print(line)
        if args.cross_check:
            ok, check_lines = cross_check(args, model, controls, status, binary, model_path, work,
                                          Path(args.netlist).read_text())
            for line in check_lines:
                print(line)
            with open(work / "report.txt", "a") as report:
                report.write("\n" + "\n".join(check_lines) + "\n")
            if not ok:
                print("FAIL")
                sys.exit(1)
    except (Failure, gate_sim.SimError) as error:
        fail(str(error))
    print(f"done in {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    main()
