#!/usr/bin/env python3
"""Clock tree of a routed netlist by gate, and the register clock edges that find the output holding, per activity window."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

from design_units import NAMED_UNITS

# Units of the registers as in the power report by unit. The units of the
# core's clock gates, scan cells and layout cells are left out, so that
# those cells count under other core logic or other.
LEFT_OUT = {"core clock gates", "scan and test", "clock tree", "fillers and taps"}
UNIT_PATTERNS = [(pattern, unit) for pattern, unit in NAMED_UNITS if unit not in LEFT_OUT]
UNITS = [(re.compile(pattern), unit) for pattern, unit in UNIT_PATTERNS]
UNIT_ORDER = [unit for _, unit in UNIT_PATTERNS] + ["other"]
LANE_UNIT = re.compile(r"lane \d+$")
LANE_REGISTER_PREFIX = re.compile(r"u_correlator_core\.g_lane\[\d+\]\.u_lane\.")

# Register tables beside the lanes
REGISTER_GROUPS = [
    ("window allocator", "u_correlator_core.u_window_allocator."),
    ("block handoff", "u_block_handoff."),
]

GATE_CELL = re.compile(r"^sky130_fd_sc_\w+__s?dlclkp_\d+$")


def unit_of(instance):
    for pattern, unit in UNITS:
        if pattern.match(instance):
            return unit
    return "other"


def register_of(instance, prefix):
    name = instance[len(prefix):] if isinstance(prefix, str) else prefix.sub("", instance, count=1)
    name = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", name)


def unescape(name):
    return name.replace("\\", "")


# Liberty

GROUP_LINE = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
SIMPLE_LINE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
COMPLEX_LINE = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")


def unquote(text):
    return text.strip().strip('"').strip()


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " "))]


def interpolate(index, values, point):
    if not index or len(values) == 1:
        return values[0]
    if point <= index[0]:
        return values[0]
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if point <= high:
            return low_value + (high_value - low_value) * (point - low) / (high - low)
    return values[-1]


def read_liberty(path, cells, slew):
    """Pins, functions, sequential groups and the clock-pin internal energy (pJ) of every cell in a Liberty file."""
    stack = []
    cell = pin = power = table = None
    pending = ""
    in_comment = False
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            line = re.sub(r"/\*.*?\*/", "", line)
            if "/*" in line:
                line, in_comment = line.split("/*", 1)[0], True
            line = pending + line
            if line.rstrip().endswith("\\"):
                pending = line.rstrip()[:-1]
                continue
            pending = ""
            if not line.strip():
                continue

            group = GROUP_LINE.match(line)
            if group:
                kind, name = group.group(1), unquote(group.group(2))
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "gating": False, "sequential": False,
                                                   "clocked": [], "enables": []})
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    pin = cell["pins"].setdefault(re.sub(r"\[.*$", "", name), {"energy": []})
                elif kind in ("ff", "latch", "memory", "ff_bank", "latch_bank", "statetable") and cell is not None:
                    cell["sequential"] = cell["sequential"] or kind != "statetable"
                elif kind == "internal_power" and pin is not None:
                    power = {"related": None, "rise": None, "fall": None}
                elif kind in ("rise_power", "fall_power") and power is not None:
                    table = {"kind": kind[:4], "index": [], "values": []}
                continue

            if line.strip().startswith("}"):
                for _ in range(line.count("}")):
                    if not stack:
                        break
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    elif kind == "internal_power" and power is not None:
                        if pin is not None and power["related"] is None and power["rise"] is not None:
                            pin["energy"].append((power["rise"], power["fall"] if power["fall"] is not None else power["rise"]))
                        power = None
                    elif kind in ("rise_power", "fall_power") and table is not None and power is not None:
                        if table["values"]:
                            power[table["kind"]] = interpolate(table["index"], table["values"], slew)
                        table = None
                continue

            complex_attribute = COMPLEX_LINE.match(line)
            if complex_attribute and table is not None:
                if complex_attribute.group(1) == "index_1":
                    table["index"] = numbers(complex_attribute.group(2))
                elif complex_attribute.group(1) == "values":
                    table["values"] = numbers(complex_attribute.group(2))
                continue
            simple = SIMPLE_LINE.match(line)
            if not simple or cell is None:
                continue
            key, value = simple.group(1), unquote(simple.group(2))
            if key == "clock_gating_integrated_cell":
                cell["gating"] = True
            elif key == "clocked_on" and len(stack) == 3 and stack[-1] == "ff":
                cell["clocked"].append(value)
            elif key == "enable" and len(stack) == 3 and stack[-1] == "latch":
                cell["enables"].append(value)
            elif power is not None and key == "related_pin":
                power["related"] = value
            elif pin is not None and table is None and power is None:
                if key == "direction":
                    pin.setdefault("direction", value)
                elif key == "capacitance":
                    pin.setdefault("capacitance", float(value))
                elif key == "clock":
                    pin["clock"] = value.lower() == "true"
                elif key == "function":
                    pin["function"] = value
                elif key in ("clock_gate_clock_pin", "clock_gate_out_pin") and value.lower() == "true":
                    pin[key] = True
    return cells


def classify_cells(cells):
    """Kind of each cell (gate, sequential, buffer, logic) with its clock, sink and output pins."""
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
        cell["inputs"], cell["outputs"] = inputs, outputs
        cell["sinks"] = {}
        if cell["gating"] or GATE_CELL.match(name):
            cell["kind"] = "gate"
            cell["clock_pins"] = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin")] or ["CLK"]
            cell["out_pins"] = [pin for pin in outputs if pins[pin].get("clock_gate_out_pin")] or outputs
            continue
        if cell["sequential"] or any(pins[pin].get("clock") for pin in inputs):
            cell["kind"] = "sequential"
            for expression in cell["clocked"] + cell["enables"]:
                pin = expression.lstrip("!").strip("() ")
                cell["sinks"][pin] = "fall" if expression.startswith("!") else "rise"
            for pin in inputs:
                if pins[pin].get("clock") and pin not in cell["sinks"]:
                    cell["sinks"][pin] = "rise"
            cell["is_flop"] = bool(cell["clocked"])
            functions = {pin: pins[pin].get("function", "").replace(" ", "").strip("()") for pin in outputs}
            cell["state_outputs"] = [pin for pin in outputs if functions[pin] == "IQ"] \
                + [pin for pin in outputs if functions[pin] == "IQ_N"]
            continue
        function = pins[outputs[0]].get("function", "").replace(" ", "").strip("()") if len(outputs) == 1 else ""
        if len(inputs) == 1 and function in (inputs[0], "!" + inputs[0]):
            cell["kind"] = "buffer"
        else:
            cell["kind"] = "logic"


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+|\S")


def read_netlist(path):
    """Instances, their pin nets and the ports of a flat Verilog netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    instances = {}
    ports = {}

    def reference():
        nonlocal position
        token = tokens[position]
        position += 1
        if re.match(r"\d+'", token):
            return None
        name = unescape(token)
        if position < len(tokens) and re.fullmatch(r"\[\s*\d+\s*\]", tokens[position]):
            name += "[" + tokens[position].strip("[] ") + "]"
            position += 1
        return name

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position].startswith("["):
                bounds = [int(value) for value in re.findall(r"\d+", tokens[position])]
                width = bounds
                position += 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = unescape(tokens[position])
                    if token != "wire":
                        if width:
                            high, low = max(width), min(width)
                            for bit in range(low, high + 1):
                                ports[f"{name}[{bit}]"] = token
                        else:
                            ports[name] = token
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            raise SystemExit(f"CLOCK ACTIVITY FAIL: {path} has assign statements, which this reader does not follow")
        else:
            cell = token
            name = unescape(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                raise SystemExit(f"CLOCK ACTIVITY FAIL: cannot read instance {name} of {cell} in {path}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise SystemExit(f"CLOCK ACTIVITY FAIL: cannot read the pins of {name} in {path}")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == "{":
                    position += 1
                    bits = []
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        bits.append(reference())
                    position += 1
                    for offset, net in enumerate(bits):
                        if net is not None:
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                elif tokens[position] != ")":
                    net = reference()
                    if net is not None:
                        pins[pin] = net
                position += 1
            position += 2
            instances[name] = (cell, pins)
    return instances, ports


def pin_data(cell, pin):
    return cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[.*$", "", pin)) or {}


# Clock network

class Node:
    def __init__(self, name, cell, kind, output, inputs):
        self.name = name
        self.cell = cell
        self.kind = kind
        self.output = output
        self.inputs = inputs
        self.parents = []
        self.children = []
        self.nets = []
        self.cells = []
        self.sinks = []
        self.others = []


def build_clock_tree(instances, ports, cells, roots, core_clock):
    loads = defaultdict(list)
    drivers = {}
    for name, (cell_name, pins) in instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            raise SystemExit(f"CLOCK ACTIVITY FAIL: no Liberty cell {cell_name} (instance {name})")
        for pin, net in pins.items():
            direction = pin_data(cell, pin).get("direction")
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                raise SystemExit(f"CLOCK ACTIVITY FAIL: pin {pin} of {cell_name} has no direction")
    for root in roots:
        if ports.get(root) != "input":
            raise SystemExit(f"CLOCK ACTIVITY FAIL: root clock {root} is not an input port of the netlist")

    # Forward from the roots and backward from the clock pins
    forward = set(roots)
    work = list(roots)
    while work:
        net = work.pop()
        for instance, pin in loads[net]:
            cell_name, pins = instances[instance]
            cell = cells[cell_name]
            if cell["kind"] in ("buffer", "logic"):
                outputs = [pins[out] for out in cell["outputs"] if out in pins]
            elif cell["kind"] == "gate" and pin in cell["clock_pins"]:
                outputs = [pins[out] for out in cell["out_pins"] if out in pins]
            else:
                outputs = []
            for out in outputs:
                if out not in forward:
                    forward.add(out)
                    work.append(out)
    backward = set()
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        clock_pins = cell["sinks"] if cell["kind"] == "sequential" else cell.get("clock_pins", []) if cell["kind"] == "gate" else []
        for pin in clock_pins:
            if pin in pins:
                backward.add(pins[pin])
    work = list(backward)
    while work:
        net = work.pop()
        if net not in drivers:
            continue
        instance, pin = drivers[net]
        cell_name, pins = instances[instance]
        cell = cells[cell_name]
        if cell["kind"] in ("buffer", "logic"):
            inputs = [pins[each] for each in cell["inputs"] if each in pins]
        elif cell["kind"] == "gate":
            inputs = [pins[each] for each in cell["clock_pins"] if each in pins]
        else:
            inputs = []
        for each in inputs:
            if each not in backward:
                backward.add(each)
                work.append(each)
    clock_nets = forward & backward

    # Nodes: roots, gate cells and the logic cells that pass a clock
    nodes = {}
    for root in roots:
        if root in clock_nets:
            nodes[root] = Node(root, "port", "root", root, [])
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        if cell["kind"] == "gate":
            clock_in = [(pin, pins[pin]) for pin in cell["clock_pins"] if pins.get(pin) in clock_nets]
            outputs = [pins[pin] for pin in cell["out_pins"] if pin in pins]
        elif cell["kind"] == "logic":
            clock_in = [(pin, pins[pin]) for pin in cell["inputs"] if pins.get(pin) in clock_nets]
            outputs = [pins[pin] for pin in cell["outputs"] if pins.get(pin) in clock_nets]
        else:
            continue
        if clock_in and outputs and outputs[0] in clock_nets:
            nodes[name] = Node(name, cell_name, cell["kind"], outputs[0], clock_in)

    # Each node's tree down to the next gates
    for node in nodes.values():
        work = [node.output]
        while work:
            net = work.pop()
            node.nets.append(net)
            for instance, pin in loads[net]:
                cell_name, pins = instances[instance]
                cell = cells[cell_name]
                if instance in nodes and any(net == each for _, each in nodes[instance].inputs):
                    node.children.append(instance)
                    nodes[instance].parents.append(node.name)
                elif cell["kind"] == "buffer" and pins.get(cell["outputs"][0]) in clock_nets:
                    node.cells.append(instance)
                    work.append(pins[cell["outputs"][0]])
                elif cell["kind"] == "sequential" and pin in cell["sinks"]:
                    node.sinks.append((instance, pin))
                else:
                    node.others.append((instance, pin))
        node.children = sorted(set(node.children))

    core_instance, core_pin = core_clock.split("/")
    if core_instance not in instances or core_pin not in instances[core_instance][1]:
        raise SystemExit(f"CLOCK ACTIVITY FAIL: no core clock pin {core_clock} in the netlist")
    core_net = instances[core_instance][1][core_pin]
    if core_net not in clock_nets:
        raise SystemExit(f"CLOCK ACTIVITY FAIL: the core clock pin {core_clock} drives no clock pin")
    return nodes, clock_nets, core_net


# Parasitics

def read_spef(path, nets, pin_capacitance):
    """Wire capacitance (pF) of the given nets and the pin capacitance of their loads, diodes included."""
    wanted = set(nets)
    names = {}
    wire = {}
    pins = {}
    section = None
    current = None
    scale = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = fields[1]
                name = unescape(names.get(name, name))
                current = name if name in wanted else None
                if current is not None:
                    wire[current] = float(fields[2]) * scale
                    pins[current] = 0.0
                section = "net"
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS") and not line.startswith("*POWER"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif current is not None and line.startswith("*I "):
                fields = line.split()
                if fields[2] == "I":
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    pin = fields[1].rsplit(":", 1)[1]
                    pins[current] += pin_capacitance(cell, pin)
            elif line.startswith("*END"):
                current = None
    missing = wanted - set(wire)
    if missing:
        raise SystemExit(f"CLOCK ACTIVITY FAIL: {len(missing)} clock nets missing from {path}, such as {sorted(missing)[:3]}")
    return wire, pins


# Activity

def read_vcd_header(handle, scope):
    """Identifier codes of the variables in one scope, by name, with their widths and ranges."""
    path = []
    variables = {}
    timescale = None
    text = []
    for line in handle:
        text.append(line)
        if b"$end" not in line:
            continue
        statement = b" ".join(text).split()
        text = []
        if not statement:
            continue
        keyword = statement[0]
        if keyword == b"$scope":
            path.append(statement[2].decode())
        elif keyword == b"$upscope":
            path.pop()
        elif keyword == b"$var" and ".".join(path) == scope:
            width, code, name = int(statement[2]), statement[3], statement[4].decode()
            bits = None
            if len(statement) > 6 and statement[5].startswith(b"["):
                bits = [int(value) for value in re.findall(rb"-?\d+", statement[5])]
            variables[unescape(name)] = (code, width, bits)
        elif keyword == b"$timescale":
            value = b"".join(statement[1:-1]).decode()
            number, unit = re.fullmatch(r"(\d+)\s*([a-z]+)", value).groups()
            timescale = int(number) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[unit]
        elif keyword == b"$enddefinitions":
            return variables, timescale
    raise SystemExit("CLOCK ACTIVITY FAIL: no $enddefinitions in the value-change dump")


def scan_vcd(task):
    """Edges of the clock signals, the flops' holding edges and the gates' passed pulses over one dump."""
    path, scope, clock_signals, flops, trackers = task
    names = sorted(set(clock_signals) | {flop[2] for flop in flops}
                   | {tracker[0] for tracker in trackers} | {tracker[1] for tracker in trackers})
    index = {name: position for position, name in enumerate(names)}
    with open(path, "rb", buffering=1 << 22) as handle:
        variables, timescale = read_vcd_header(handle, scope)

        # Each signal by its code, as a scalar or one bit of a vector
        scalar = {}
        vector = defaultdict(list)
        missing = []
        for name in names:
            found = variables.get(name)
            if found is not None and found[1] == 1:
                scalar.setdefault(found[0], []).append(index[name])
                continue
            bit = re.fullmatch(r"(.*)\[(\d+)\]", name)
            found = variables.get(bit.group(1)) if bit else None
            if found is None or found[2] is None:
                missing.append(name)
                continue
            code, width, bounds = found
            high, low = bounds[0], bounds[-1]
            offset = high - int(bit.group(2)) if high >= low else int(bit.group(2)) - high
            vector[code].append((index[name], offset, width))
        if missing:
            return {"missing": missing}
        single = {code: uses[0] for code, uses in scalar.items() if len(uses) == 1}
        multiple = {code: uses for code, uses in scalar.items() if len(uses) > 1}

        count = len(names)
        is_clock = [False] * count
        for name in clock_signals:
            is_clock[index[name]] = True
        is_output = [False] * count
        flops_by_clock = [None] * len(flops)
        flops_by_output = defaultdict(list)
        for number, (clock, edge, output) in enumerate(flops):
            flops_by_clock[number] = (index[clock], edge == "fall")
            flops_by_output[index[output]].append(number)
            is_output[index[output]] = True
        trackers_by_input = defaultdict(list)
        trackers_by_output = defaultdict(list)
        for number, (clock, output) in enumerate(trackers):
            trackers_by_input[index[clock]].append(number)
            trackers_by_output[index[output]].append(number)
            is_clock[index[clock]] = True
            is_output[index[output]] = True

        rises = [0] * count
        falls = [0] * count
        clock_value = [ord("x")] * count
        output_value = [ord("x")] * count
        changed = [0] * len(flops)
        marked = [0] * len(flops)
        cycles = [0] * len(trackers)
        passed = [0] * len(trackers)
        pulsed = [False] * len(trackers)
        one, zero = ord("1"), ord("0")

        def settle(changes):
            # Edges first, then the outputs, so that a change in the time
            # step of an edge belongs to the cycle that the edge starts
            for signal, value in changes:
                if not is_clock[signal]:
                    continue
                old = clock_value[signal]
                if old == value:
                    continue
                clock_value[signal] = value
                if value == one:
                    rises[signal] += 1
                    for tracker in trackers_by_input.get(signal, ()):
                        if cycles[tracker] and pulsed[tracker]:
                            passed[tracker] += 1
                        cycles[tracker] += 1
                        pulsed[tracker] = False
                elif value == zero:
                    falls[signal] += 1
            for signal, value in changes:
                if not is_output[signal]:
                    continue
                if output_value[signal] == value:
                    continue
                output_value[signal] = value
                for flop in flops_by_output.get(signal, ()):
                    clock, falling = flops_by_clock[flop]
                    edge = falls[clock] if falling else rises[clock]
                    if edge and marked[flop] != edge:
                        changed[flop] += 1
                        marked[flop] = edge
                for tracker in trackers_by_output.get(signal, ()):
                    pulsed[tracker] = True

        def decode(line):
            value, code = line[1:].split()
            found = []
            for signal, offset, width in vector.get(code, ()):
                padded = value.rjust(width, b"0" if value[:1] in (b"0", b"1") else value[:1])
                found.append((signal, padded[offset]))
            return found

        changes = []
        first = last = None
        dumping = False
        for line in handle:
            head = line[0]
            if head == 35:
                if changes:
                    settle(changes)
                    changes = []
                last = int(line[1:])
                if first is None:
                    first = last
                continue
            if head == 36:
                if line.startswith(b"$dumpvars") or line.startswith(b"$dumpall"):
                    dumping = True
                elif line.startswith(b"$end"):
                    dumping = False
                continue
            if head == 98 or head == 66:
                found = decode(line) if vector else ()
            else:
                code = line[1:].rstrip()
                signal = single.get(code)
                if signal is not None:
                    found = ((signal, head),)
                elif code in multiple:
                    found = [(each, head) for each in multiple[code]]
                else:
                    continue
            if dumping:
                for signal, value in found:
                    clock_value[signal] = value
                    output_value[signal] = value
            else:
                changes.extend(found)
        if changes:
            settle(changes)
    for tracker in range(len(trackers)):
        if cycles[tracker] and pulsed[tracker]:
            passed[tracker] += 1

    edges = []
    for flop, (clock, falling) in enumerate(flops_by_clock):
        edges.append(falls[clock] if falling else rises[clock])
    return {
        "start_ns": first * timescale / 1000.0,
        "end_ns": last * timescale / 1000.0,
        "rises": {name: rises[index[name]] for name in names},
        "falls": {name: falls[index[name]] for name in names},
        "edges": edges,
        "changed": changed,
        "cycles": cycles,
        "passed": passed,
    }


# Power

def read_power(path):
    """Unit, kind and total power (mW) of every instance, from a TSV with those columns."""
    rows = {}
    with open(path) as handle:
        header = None
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or line.startswith("#"):
                continue
            if header is None:
                header = [field.strip().lower() for field in fields]
                try:
                    columns = [next(position for position, field in enumerate(header) if field.startswith(key))
                               for key in ("instance", "unit", "kind", "total")]
                except StopIteration:
                    raise SystemExit(f"CLOCK ACTIVITY FAIL: {path} has no instance, unit, kind and total columns")
                continue
            try:
                rows[unescape(fields[columns[0]])] = (fields[columns[1]], fields[columns[2]], float(fields[columns[3]]))
            except (IndexError, ValueError):
                raise SystemExit(f"CLOCK ACTIVITY FAIL: cannot read line {number} of {path}")
    return rows


# Reports

def table(headings, rows, right=None):
    right = right if right is not None else [False] + [True] * (len(headings) - 1)
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    lines = []
    for number, row in enumerate(cells):
        lines.append("  ".join(value.rjust(width) if right[column] else value.ljust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def share(part, whole):
    return f"{part / whole:.3f}" if whole else "-"


def milliwatts(value):
    return f"{value:.3f}" if value is not None else "n/a"


def cell_mix(instances, names):
    counts = Counter(re.sub(r"^sky130_fd_sc_\w+?__", "", instances[name][0]) for name in names)
    return " ".join(f"{cell}x{number}" for cell, number in sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def tree_order(nodes, roots):
    """Nodes depth first from the roots, each once, under its first parent."""
    order = []
    seen = set()

    def visit(name, depth):
        order.append((name, depth, name in seen))
        if name in seen:
            return
        seen.add(name)
        for child in nodes[name].children:
            visit(child, depth + 1)

    for root in roots:
        if root in nodes:
            visit(root, 0)
    unreached = [name for name in nodes if name not in seen]
    if unreached:
        raise SystemExit(f"CLOCK ACTIVITY FAIL: clock nodes not reached from the roots: {unreached[:5]}")
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs="+", type=Path, help="cell and macro views for pin capacitance")
    parser.add_argument("--corner-liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="the cell library of a power corner, for the sinks' clock-pin energy")
    parser.add_argument("--vcd", required=True, nargs="+", type=Path, help="one dump per window, named by its stem")
    parser.add_argument("--scope", default="power_activity_tb.bench.dut")
    parser.add_argument("--roots", required=True, nargs="+")
    parser.add_argument("--core-clock", required=True, help="instance/pin of the core clock")
    parser.add_argument("--power-dir", type=Path, help="per-instance power TSVs, WINDOW_CORNER.tsv")
    parser.add_argument("--slew", type=float, default=0.1, help="clock-pin slew (ns) for the Liberty energy")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--top", type=int, default=12, help="registers listed per group")
    args = parser.parse_args()

    for path in [args.netlist, args.spef] + args.liberty + args.vcd:
        if not path.is_file():
            print(f"CLOCK ACTIVITY FAIL: no file {path}")
            return 1
    windows = [path.stem for path in args.vcd]
    if len(set(windows)) != len(windows):
        print("CLOCK ACTIVITY FAIL: two dumps of one window name")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)

    # Design
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells, args.slew)
    classify_cells(cells)
    instances, ports = read_netlist(args.netlist)
    nodes, clock_nets, core_net = build_clock_tree(instances, ports, cells, args.roots, args.core_clock)
    order = tree_order(nodes, args.roots)

    def pin_capacitance(cell_name, pin):
        cell = cells.get(cell_name)
        if cell is None:
            raise SystemExit(f"CLOCK ACTIVITY FAIL: no Liberty cell {cell_name} for a load in the parasitics")
        return pin_data(cell, pin).get("capacitance", 0.0)

    wire, pin_load = read_spef(args.spef, clock_nets, pin_capacitance)

    corner_cells = {}
    for item in args.corner_liberty:
        corner, path = item.split("=", 1)
        corner_cells[corner] = read_liberty(path, {}, args.slew)
        classify_cells(corner_cells[corner])

    # Flops and sinks
    flops = []
    for name, (cell_name, pins) in sorted(instances.items()):
        cell = cells[cell_name]
        if cell["kind"] != "sequential" or not cell.get("is_flop"):
            continue
        clock_pin = next(iter(cell["sinks"]))
        if clock_pin not in pins:
            print(f"CLOCK ACTIVITY FAIL: flop {name} has no clock net")
            return 1
        outputs = [pin for pin in cell["state_outputs"] if pin in pins]
        if not outputs:
            print(f"CLOCK ACTIVITY FAIL: flop {name} has no output net")
            return 1
        flops.append((name, pins[clock_pin], cell["sinks"][clock_pin], pins[outputs[0]]))
    sink_nets = {instances[instance][1][pin] for node in nodes.values() for instance, pin in node.sinks}
    trackers = [(net, nodes[name].output, name) for name, node in nodes.items() for _, net in node.inputs]
    clock_signals = sorted(sink_nets | set(args.roots) | {core_net} | {flop[1] for flop in flops})

    # Energy of one clock cycle at each flop's clock pin
    cycle_energy = {}
    for corner, library in corner_cells.items():
        cycle_energy[corner] = []
        for name, clock, edge, output in flops:
            cell_name = instances[name][0]
            if cell_name not in library:
                print(f"CLOCK ACTIVITY FAIL: no cell {cell_name} in the {corner} library")
                return 1
            pin = next(iter(cells[cell_name]["sinks"]))
            energy = library[cell_name]["pins"][pin]["energy"]
            if not energy:
                print(f"CLOCK ACTIVITY FAIL: no internal energy on pin {pin} of {cell_name} at {corner}")
                return 1
            cycle_energy[corner].append(sum(rise + fall for rise, fall in energy) / len(energy))

    # Activity of every window, one process each
    tasks = [(str(path), args.scope, clock_signals, [(clock, edge, output) for _, clock, edge, output in flops],
              [(net, output) for net, output, _ in trackers]) for path in args.vcd]
    with ProcessPoolExecutor(max_workers=max(1, min(args.jobs, len(tasks), 4))) as pool:
        results = list(pool.map(scan_vcd, tasks))
    for window, result in zip(windows, results):
        if "missing" in result:
            missing = result["missing"]
            print(f"CLOCK ACTIVITY FAIL: the {window} dump lacks {len(missing)} of the nets at flop and gate pins, such as {missing[:5]}")
            return 1

    # Power of the windows that have per-instance reports
    power = {}
    if args.power_dir and args.power_dir.is_dir():
        for window in windows:
            for path in sorted(args.power_dir.glob(f"{window}_*.tsv")):
                power[(window, path.stem[len(window) + 1:])] = read_power(path)
    corners = sorted({corner for _, corner in power})

    # The power report must group the registers as we do
    for (window, corner), rows in power.items():
        differ = [name for name, *_ in flops if name in rows and rows[name][0] != unit_of(name)]
        absent = [name for name, *_ in flops if name not in rows]
        if differ or absent:
            example = (differ or absent)[0]
            print(f"CLOCK ACTIVITY FAIL: the {window} {corner} power report puts {len(differ)} flops in other units "
                  f"and lacks {len(absent)}, such as {example} ({rows.get(example, ('none',))[0]} against {unit_of(example)})")
            return 1

    def subtree(name, seen=None):
        seen = set() if seen is None else seen
        if name in seen:
            return []
        seen.add(name)
        found = [name]
        for child in nodes[name].children:
            found += subtree(child, seen)
        return found

    def sink_split(node):
        counts = Counter()
        for instance, _ in node.sinks:
            cell = cells[instances[instance][0]]
            if cell["pins"].get("clk0") is not None:
                counts["sram"] += 1
            elif cell.get("is_flop"):
                counts["flop"] += 1
            else:
                counts["latch"] += 1
        return counts

    def node_label(name, depth, repeated):
        label = "  " * depth + name
        return label + " (again)" if repeated else label

    # Clock tree
    lines = [f"Clock tree by gate of {args.netlist}",
             f"Wire capacitance is the parasitics' total net capacitance ({args.spef.name}). Pin capacitance is the "
             "Liberty capacitance of every load on the tree's nets, antenna diodes included.",
             "Sinks are the clock pins reached through buffers and inverters before the next gate.", ""]
    rows = []
    for name, depth, repeated in order:
        node = nodes[name]
        if repeated:
            rows.append([node_label(name, depth, True)] + [""] * 10)
            continue
        split = sink_split(node)
        below = subtree(name)
        below_sinks = sum(len(nodes[each].sinks) for each in below)
        rows.append([node_label(name, depth, False), re.sub(r"^sky130_fd_sc_\w+?__", "", node.cell),
                     ",".join(pin for pin, _ in node.inputs) or "-",
                     split["flop"], split["latch"], split["sram"], below_sinks, len(node.cells),
                     f"{sum(pin_load[net] for net in node.nets):.3f}", f"{sum(wire[net] for net in node.nets):.3f}",
                     len(node.others)])
    lines.append(table(["node", "cell", "clock in", "flops", "latches", "SRAM pins", "all below", "tree cells",
                        "pin pF", "wire pF", "other loads"], rows,
                       [False, False, False] + [True] * 8))
    lines += ["", "Tree cells by type", ""]
    rows = [[node_label(name, depth, False), cell_mix(instances, nodes[name].cells) or "-"]
            for name, depth, repeated in order if not repeated]
    lines.append(table(["node", "cells"], rows, [False, False]))
    lines += ["", "Sinks by unit", ""]
    rows = []
    for name, depth, repeated in order:
        if repeated or not nodes[name].sinks:
            continue
        by_unit = Counter(unit_of(instance) for instance, _ in nodes[name].sinks)
        rows.append([node_label(name, depth, False),
                     ", ".join(f"{unit} {by_unit[unit]}" for unit in UNIT_ORDER if by_unit[unit])])
    lines.append(table(["node", "sinks"], rows, [False, False]))
    others = [(name, instance, pin) for name in nodes for instance, pin in nodes[name].others]
    if others:
        lines += ["", "Other loads on the clock nets", ""]
        lines.append(table(["node", "instance", "pin"], [list(row) for row in others], [False] * 3))
    (args.out / "clock_tree.txt").write_text("\n".join(lines) + "\n")

    # Per window
    summary = {}
    for window, result in zip(windows, results):
        duration = result["end_ns"] - result["start_ns"]
        core_cycles = result["rises"][core_net]
        if duration <= 0 or core_cycles == 0:
            print(f"CLOCK ACTIVITY FAIL: the {window} dump has no core clock cycle")
            return 1
        duty = {}
        for (net, output, name), cycles, passed in zip(trackers, result["cycles"], result["passed"]):
            pin = next(pin for pin, each in nodes[name].inputs if each == net)
            duty.setdefault(name, []).append((pin, cycles, passed))

        def pin_power(node, corner):
            library = corner_cells.get(corner)
            if library is None:
                return None
            total = 0.0
            for instance, pin in node.sinks:
                if cells[instances[instance][0]]["pins"].get("clk0") is not None:
                    continue
                cell = library.get(instances[instance][0])
                if cell is None:
                    raise SystemExit(f"CLOCK ACTIVITY FAIL: no cell {instances[instance][0]} in the {corner} library")
                energy = cell["pins"][pin]["energy"]
                if not energy:
                    raise SystemExit(f"CLOCK ACTIVITY FAIL: no internal energy on pin {pin} of {instances[instance][0]}")
                rise = sum(each[0] for each in energy) / len(energy)
                fall = sum(each[1] for each in energy) / len(energy)
                net = instances[instance][1][pin]
                total += rise * result["rises"][net] + fall * result["falls"][net]
            return total / duration

        def tree_power(node, corner):
            rows = power.get((window, corner))
            if rows is None:
                return None, None
            missing = [name for name in node.cells if name not in rows]
            if missing or (node.kind != "root" and node.name not in rows):
                raise SystemExit(f"CLOCK ACTIVITY FAIL: the {window} {corner} power report lacks {(missing or [node.name])[:3]}")
            return sum(rows[name][2] for name in node.cells), (rows[node.name][2] if node.kind != "root" else 0.0)

        lines = [f"Window {window}: {result['start_ns']:.0f} to {result['end_ns']:.0f} ns ({duration:.0f} ns), "
                 f"{core_cycles} core clock cycles at {args.core_clock}",
                 "Root clocks: " + ", ".join(f"{root} {result['rises'][root]} rising edges" for root in args.roots), ""]
        lines += ["Gates",
                  "Duty is the share of the clock input's rising edges in which the gate's output moves. Tree power "
                  "is the per-instance power of the buffers and inverters below the gate, whose switching power "
                  "holds the sinks' pin load; gate power is the gate cell's own. Pin power is the sinks' clock-pin "
                  f"internal energy from the corner's Liberty at {args.slew} ns slew times the pin's edges in the "
                  "dump, for flops and latches (the SRAMs are counted at a fixed power).", ""]
        headings = ["node", "clock in", "edges in", "duty"]
        for corner in sorted(set(corners) | set(corner_cells)):
            headings += [f"tree mW {corner}", f"gate mW {corner}", f"pin mW {corner}"]
        rows = []
        window_summary = {"duty": {}, "tree": {}, "pins": {}, "units": {}}
        for name, depth, repeated in order:
            node = nodes[name]
            if repeated:
                rows.append([node_label(name, depth, True)] + [""] * (len(headings) - 1))
                continue
            if node.kind == "root":
                entries = [("-", result["rises"][name], None)]
            else:
                entries = [(pin, cycles, passed / cycles if cycles else None) for pin, cycles, passed in duty[name]]
            active = [entry for entry in entries if entry[1]] or entries[:1]
            row = [node_label(name, depth, False), " ".join(entry[0] for entry in active),
                   " ".join(str(entry[1]) for entry in active),
                   " ".join(f"{entry[2]:.3f}" if entry[2] is not None else "-" for entry in active)]
            window_summary["duty"][name] = row[3]
            for corner in sorted(set(corners) | set(corner_cells)):
                tree, gate = tree_power(node, corner)
                pins = pin_power(node, corner)
                row += [milliwatts(tree), milliwatts(gate), milliwatts(pins)]
                window_summary["tree"][(name, corner)] = tree
                window_summary["pins"][(name, corner)] = pins
            rows.append(row)
        lines.append(table(headings, rows, [False, False] + [True] * (len(headings) - 2)))
        missing_corners = [corner for corner in corners if (window, corner) not in power]
        if not corners or missing_corners:
            lines += ["", f"No per-instance power report of window {window} at {', '.join(missing_corners) or 'any corner'}, "
                      "so its tree and gate power are not given."]
        for corner in corners:
            rows = power.get((window, corner))
            if rows is None:
                continue
            trees = sum(sum(tree_power(node, corner)) for node in nodes.values())
            clock_kind = sum(total for unit, kind, total in rows.values() if kind == "clock")
            sequential = sum(total for unit, kind, total in rows.values() if kind == "sequential")
            lines += ["", f"At {corner} the trees and gates above add up to {trees:.3f} mW, against {clock_kind:.3f} mW "
                      f"of the power report's clock kind; its sequential kind is {sequential:.3f} mW, of which the sinks' "
                      f"clock pins take {sum(pin_power(node, corner) or 0.0 for node in nodes.values()):.3f} mW by the "
                      "estimate above."]

        # Holding registers by unit
        # A holding edge still costs its clock pin a rise and a fall
        energy_corners = sorted(corner_cells)
        by_unit = defaultdict(lambda: [0, 0, 0] + [0.0] * len(energy_corners))
        records = []
        for number, ((name, clock, edge, output), edges, changed) in enumerate(zip(flops, result["edges"], result["changed"])):
            holding = edges - changed
            unit = unit_of(name)
            entry = by_unit[unit]
            entry[0] += 1
            entry[1] += edges
            entry[2] += holding
            for position, corner in enumerate(energy_corners):
                entry[3 + position] += holding * cycle_energy[corner][number] / duration
            records.append((name, unit, clock, edges, holding))
        lines += ["", "Flops clocked while their output holds, by unit, with the clock-pin power of the holding edges", ""]
        rows = []
        total = [0, 0, 0] + [0.0] * len(energy_corners)
        for unit in UNIT_ORDER + ["all"]:
            if unit == "all":
                entry = total
            elif unit in by_unit:
                entry = by_unit[unit]
                total = [sum(pair) for pair in zip(total, entry)]
            else:
                continue
            count, edges, holding = entry[:3]
            rows.append([unit, count, edges, holding, share(holding, edges), f"{holding / core_cycles:.1f}"]
                        + [f"{value:.3f}" for value in entry[3:]])
            window_summary["units"][unit] = (count, edges, holding, holding / core_cycles,
                                             dict(zip(energy_corners, entry[3:])))
        lines.append(table(["unit", "flops", "clock edges", "holding edges", "holding share", "holding per core cycle"]
                           + [f"holding mW {corner}" for corner in energy_corners], rows))

        # Registers of the lanes
        lanes = sorted({int(unit.split()[1]) for _, unit, *_ in records if LANE_UNIT.match(unit)})
        registers = defaultdict(lambda: defaultdict(lambda: [0, 0, 0]))
        for name, unit, clock, edges, holding in records:
            if LANE_UNIT.match(unit) and LANE_REGISTER_PREFIX.match(name):
                entry = registers[register_of(name, LANE_REGISTER_PREFIX)][int(unit.split()[1])]
                entry[0] += 1
                entry[1] += edges
                entry[2] += holding
        rows = []
        for register, per_lane in registers.items():
            flops_per_lane = max(entry[0] for entry in per_lane.values())
            edges = sum(entry[1] for entry in per_lane.values())
            holding = sum(entry[2] for entry in per_lane.values())
            rows.append([register, flops_per_lane, edges, holding, share(holding, edges),
                         f"{holding / core_cycles:.1f}"]
                        + [share(per_lane[lane][2], per_lane[lane][1]) if lane in per_lane else "-" for lane in lanes])
        rows.sort(key=lambda row: -row[3])
        lines += ["", f"Lane registers by holding edges, all {len(lanes)} lanes together, with each lane's holding share", ""]
        lines.append(table(["register", "flops per lane", "clock edges", "holding edges", "holding share",
                            "holding per core cycle"] + [f"lane {lane}" for lane in lanes], rows))
        window_summary["lane_registers"] = rows

        for group, prefix in REGISTER_GROUPS:
            grouped = defaultdict(lambda: [0, 0, 0])
            for name, unit, clock, edges, holding in records:
                if name.startswith(prefix):
                    entry = grouped[register_of(name, prefix)]
                    entry[0] += 1
                    entry[1] += edges
                    entry[2] += holding
            rows = [[register, count, edges, holding, share(holding, edges), f"{holding / core_cycles:.1f}"]
                    for register, (count, edges, holding) in grouped.items()]
            rows.sort(key=lambda row: -row[3])
            lines += ["", f"Registers of the {group} by holding edges", ""]
            lines.append(table(["register", "flops", "clock edges", "holding edges", "holding share",
                                "holding per core cycle"], rows))
            window_summary[group] = rows
        (args.out / f"{window}.txt").write_text("\n".join(lines) + "\n")

        with open(args.out / f"{window}_flops.tsv", "w") as handle:
            handle.write("instance\tunit\tclock_net\tclock_edges\tholding_edges\n")
            for name, unit, clock, edges, holding in records:
                handle.write(f"{name}\t{unit}\t{clock}\t{edges}\t{holding}\n")
        window_summary["duration"] = duration
        window_summary["core_cycles"] = core_cycles
        summary[window] = window_summary

    # All windows side by side
    lines = [f"Clock gates and holding flops over the windows {', '.join(windows)}", ""]
    headings = ["node", "sinks", "tree cells", "wire pF"] + [f"duty {window}" for window in windows]
    power_corner = "tt_025C_1v80" if "tt_025C_1v80" in corners or "tt_025C_1v80" in corner_cells else \
        (sorted(set(corners) | set(corner_cells)) or [None])[0]
    if power_corner:
        headings += [f"tree mW {window}" for window in windows] + [f"pin mW {window}" for window in windows]
    rows = []
    for name, depth, repeated in order:
        node = nodes[name]
        if repeated:
            continue
        row = [node_label(name, depth, False), len(node.sinks), len(node.cells),
               f"{sum(wire[net] for net in node.nets):.3f}"]
        row += [summary[window]["duty"][name] for window in windows]
        if power_corner:
            row += [milliwatts(summary[window]["tree"].get((name, power_corner))) for window in windows]
            row += [milliwatts(summary[window]["pins"].get((name, power_corner))) for window in windows]
        rows.append(row)
    lines.append(f"Power at {power_corner}." if power_corner else "No power corner.")
    lines.append(table(headings, rows))
    lines += ["", "Holding share, flops clocked while holding per core cycle, and the clock-pin power of the holding "
              f"edges at {power_corner}, by unit", ""]
    rows = []
    for unit in UNIT_ORDER + ["all"]:
        if unit not in summary[windows[0]]["units"]:
            continue
        row = [unit, summary[windows[0]]["units"][unit][0]]
        for window in windows:
            count, edges, holding, per_cycle, holding_power = summary[window]["units"][unit]
            row += [share(holding, edges), f"{per_cycle:.1f}"] + \
                ([milliwatts(holding_power.get(power_corner))] if power_corner in corner_cells else [])
        rows.append(row)
    lines.append(table(["unit", "flops"] + [heading for window in windows
                                            for heading in (f"share {window}", f"per cycle {window}")
                                            + ((f"mW {window}",) if power_corner in corner_cells else ())], rows))

    # Registers that hold most
    for group in ["lane_registers"] + [group for group, _ in REGISTER_GROUPS]:
        title = "Lane registers, all lanes together," if group == "lane_registers" else f"Registers of the {group}"
        lines += ["", f"{title} with the most holding edges per core cycle", ""]
        registers = []
        for window in windows:
            for row in summary[window][group][:args.top]:
                if row[0] not in registers:
                    registers.append(row[0])
        rows = []
        for register in registers:
            row = [register]
            for window in windows:
                found = next((each for each in summary[window][group] if each[0] == register), None)
                row += [found[4], found[5]] if found else ["-", "-"]
            rows.append(row)
        rows.sort(key=lambda row: -max(float(value) if value != "-" else 0.0 for value in row[2::2]))
        lines.append(table(["register"] + [heading for window in windows
                                           for heading in (f"share {window}", f"per cycle {window}")], rows))
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"clock activity: {len(nodes)} clock nodes, {len(flops)} flops, windows {', '.join(windows)}; reports in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
