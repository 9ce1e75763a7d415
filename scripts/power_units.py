#!/usr/bin/env python3
"""Power of one window and corner by unit and by kind, from the power of every instance."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

from design_units import NAMED_UNITS

KINDS = ["sequential", "clock", "combinational", "macro"]
COMPONENTS = ["internal", "switching", "leakage", "total"]
TOLERANCE = 0.005
BLOCK_NS = 64 * 2 * 30.547

# Cells without a unit in their name: synthesis's own cells and the layout's
# buffers on data nets. Each takes the unit of the nearest named cell that
# it feeds, or failing that of the nearest named cell that drives it.
CONNECTED = r"_\d+_$|rebuffer\d+$|hold\d+$|load_slew\d+$|max_cap\d+$|antload\d+$|antbuf\d+$|input\d+$|output\d+$|remap\d+$|eco_sat_\d+$|split\d+$|wire\d+$"

MACRO_UNIT = "SRAM macros"
UNMATCHED = "unmatched"
UNITS = [unit for _, unit in NAMED_UNITS if unit != "fillers and taps"] + ["fillers and taps", MACRO_UNIT, UNMATCHED]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[\w\[\]\.$']+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]\.$]+)\s*=\s*(\\\S+|[\w\[\]\.$]+)\s*;", re.M)
NAMED = [(re.compile(pattern), unit) for pattern, unit in NAMED_UNITS]
CONNECTED_NAME = re.compile(CONNECTED)


def shown(value):
    return round(value, 4) + 0.0


def plain(name):
    return name.replace("\\", "").strip()


def named_unit(name):
    for pattern, unit in NAMED:
        if pattern.match(name):
            return unit
    return None


def read_cells(path):
    outputs = {}
    for line in path.read_text().splitlines():
        cell, _, pins = line.split("\t")
        outputs[cell] = {re.sub(r"\[\d+\]$", "", pin) for pin in pins.split(",")} if pins else set()
    return outputs


def read_netlist(path, outputs):
    """Driver of each net, and input and output nets of each instance."""
    text = path.read_text()
    driver = {}
    inputs = defaultdict(list)
    loads = defaultdict(list)
    for master, name, pins in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        for pin, nets in PIN.findall(pins):
            for net in nets.strip("{}").split(","):
                net = plain(net)
                if not net or "'" in net:
                    continue
                if pin in outputs.get(master, ()):
                    driver[net] = name
                else:
                    inputs[name].append(net)
                    loads[net].append(name)
    for target, source in ASSIGN.findall(text):
        target, source = plain(target), plain(source)
        loads[source].extend(loads.get(target, []))
        if source in driver and target not in driver:
            driver[target] = driver[source]
    outputs_of = defaultdict(list)
    for net, name in driver.items():
        outputs_of[name].append(net)
    return driver, inputs, loads, outputs_of


def attribute(names, driver, inputs, loads, outputs_of):
    """Unit of every instance: by name, then through the netlist."""
    unit = {}
    walk = {}
    for name in names:
        found = named_unit(name)
        if found:
            unit[name] = found
            walk[name] = found
    queue = deque(name for name in names if name in walk)
    while queue:
        name = queue.popleft()
        for net in inputs.get(name, ()):
            source = driver.get(net)
            if source and source not in walk and CONNECTED_NAME.match(source):
                walk[source] = walk[name]
                queue.append(source)
    queue = deque(name for name in names if name in walk)
    while queue:
        name = queue.popleft()
        for net in outputs_of.get(name, ()):
            for load in loads.get(net, ()):
                if load not in walk and CONNECTED_NAME.match(load):
                    walk[load] = walk[name]
                    queue.append(load)
    for name in names:
        if name not in unit:
            unit[name] = walk[name] if CONNECTED_NAME.match(name) and name in walk else UNMATCHED
    return unit


def read_window(log, window):
    """Window figures that the testbench printed, such as fine_start_ns."""
    figures = {}
    if not log.is_file():
        return None
    for match in re.finditer(rf"^FIGURE ({window}_\w+) (-?\d+)", log.read_text(), re.M):
        figures.setdefault(match.group(1)[len(window) + 1:], int(match.group(2)))
    if "start_ns" not in figures or "end_ns" not in figures:
        return None
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, type=Path, help="power of every instance, from the power script")
    parser.add_argument("--groups", required=True, type=Path, help="the analysis's group totals")
    parser.add_argument("--cells", required=True, type=Path, help="kind and output pins of each library cell")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--window", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--bench-log", required=True, type=Path, help="the bench run that gave the window")
    parser.add_argument("--report", required=True, type=Path, help="the power report of the run")
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--tsv", required=True, type=Path)
    parser.add_argument("--summary", required=True, type=Path)
    args = parser.parse_args()

    def fail(message):
        print(f"POWER UNITS FAIL: {args.window} {args.corner}: {message}")
        return 1

    rows = list(csv.DictReader(args.instances.open(), delimiter="\t"))
    groups = {}
    for line in args.groups.read_text().splitlines():
        fields = line.split("\t")
        groups[fields[0]] = [1e3 * float(value) for value in fields[1:5]]
    if not rows or set(groups) != {"total", "pad"} | set(KINDS):
        return fail("no instance power or no group totals")
    window = read_window(args.bench_log, args.window)
    if window is None:
        return fail(f"{args.bench_log} gives no {args.window} window")
    report = args.report.read_text().splitlines()
    header = [line for line in report if line.split(" ")[0] in ("activity", "parasitics", "constraints", "cells", "stopped_clock", "clock_port")]
    annotation = [line for line in report if re.match(r"^(vcd|unannotated) +\d+$", line)]

    # Physical cells outside the analysis must be fill and tap cells only
    components = {}
    in_components = False
    for line in args.def_file.open():
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            fields = line.split()
            components[plain(fields[1])] = fields[2]
    names = [plain(row["instance"]) for row in rows]
    analysed = set(names)
    missing = sorted(name for name in analysed if name not in components)
    if missing:
        return fail(f"{len(missing)} analysed instances are not in the DEF, such as {missing[0]}")
    physical = [name for name in components if name not in analysed]
    odd = [name for name in physical if named_unit(name) != "fillers and taps"]
    if odd:
        return fail(f"{len(odd)} cells of the DEF are outside the analysis and are no fill or tap cells, such as {odd[0]}")

    outputs = read_cells(args.cells)
    driver, inputs, loads, outputs_of = read_netlist(args.netlist, outputs)
    unit = attribute(names + physical, driver, inputs, loads, outputs_of)

    # Sums by unit and kind, in mW
    power = defaultdict(lambda: defaultdict(lambda: [0.0] * 4))
    cells = defaultdict(int)
    args.tsv.parent.mkdir(parents=True, exist_ok=True)
    with args.tsv.open("w") as stream:
        stream.write("instance\tcell\tunit\tkind\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for name, row in zip(names, rows):
            values = [1e3 * float(row[component]) for component in COMPONENTS]
            kind = row["kind"]
            name_unit = MACRO_UNIT if kind == "macro" else unit[name]
            if kind not in KINDS:
                return fail(f"{name} has kind {kind}")
            sums = power[name_unit][kind]
            for index, value in enumerate(values):
                sums[index] += value
            cells[name_unit] += 1
            stream.write("\t".join([name, row["cell"], name_unit, kind] + [f"{value:.6e}" for value in values]) + "\n")
    for name in physical:
        cells[unit[name]] += 1

    # Every kind and the total against the analysis's own groups
    checks = []
    for kind in KINDS + ["total"]:
        summed = sum(power[name_unit][kind][3] for name_unit in power) if kind != "total" else \
            sum(power[name_unit][each][3] for name_unit in power for each in KINDS)
        expected = groups[kind][3]
        error = abs(summed - expected) / expected if expected else abs(summed)
        checks.append({"kind": kind, "units_mw": summed, "analysis_mw": expected, "error": error,
                       "pass": error <= TOLERANCE})
    if groups["pad"][3] != 0.0:
        checks.append({"kind": "pad", "units_mw": 0.0, "analysis_mw": groups["pad"][3], "error": 1.0, "pass": False})
    unmatched = sorted(name for name in names + physical if unit[name] == UNMATCHED)

    # Text table
    total = groups["total"][3]
    start, end = window["start_ns"], window["end_ns"]
    lines = [f"Power by unit and kind, window {args.window}, corner {args.corner}"] + header + annotation
    lines.append(f"window {start} to {end} ns, {end - start} ns, {(end - start) / BLOCK_NS:.2f} blocks of {BLOCK_NS:.1f} ns"
                 + "".join(f", {key} {value}" for key, value in window.items() if key not in ("start_ns", "end_ns")))
    lines.append("")
    columns = f"{'unit':26} {'cells':>7} " + " ".join(f"{kind:>13}" for kind in KINDS) + \
        f" {'total':>9} {'share':>6} {'internal':>9} {'switching':>9} {'leakage':>9}"
    lines += [columns + "   (mW)", "-" * len(columns)]
    for name_unit in UNITS:
        kinds = power[name_unit]
        unit_total = sum(kinds[kind][3] for kind in KINDS)
        parts = [sum(kinds[kind][index] for kind in KINDS) for index in range(3)]
        lines.append(f"{name_unit:26} {cells[name_unit]:7d} " + " ".join(f"{shown(kinds[kind][3]):13.4f}" for kind in KINDS)
                     + f" {shown(unit_total):9.4f} {shown(100 * unit_total / total):5.1f}% "
                     + " ".join(f"{shown(part):9.4f}" for part in parts))
    lines.append("-" * len(columns))
    lines.append(f"{'sum of units':26} {sum(cells.values()):7d} "
                 + " ".join(f"{check['units_mw']:13.4f}" for check in checks[:5]))
    lines.append(f"{'analysis groups':26} {'':7} " + " ".join(f"{check['analysis_mw']:13.4f}" for check in checks[:5]))
    lines.append("")
    for check in checks:
        lines.append(f"check {check['kind']}: units {check['units_mw']:.4f} mW, analysis {check['analysis_mw']:.4f} mW, "
                     f"{100 * check['error']:.4f}% {'pass' if check['pass'] else 'FAIL'} (limit {100 * TOLERANCE:.1f}%)")
    lines.append(f"unmatched instances: {len(unmatched)}")
    lines += [f"  {name}" for name in unmatched]
    passed = all(check["pass"] for check in checks)
    lines.append(f"POWER UNITS {'PASS' if passed else 'FAIL'}: {args.window} {args.corner}")
    args.table.write_text("\n".join(lines) + "\n")

    summary = {"window": args.window, "corner": args.corner, "window_figures": window, "block_ns": BLOCK_NS,
               "source": header, "units": UNITS, "kinds": KINDS, "cells": cells,
               "power_mw": {name_unit: {kind: power[name_unit][kind][3] for kind in KINDS} for name_unit in UNITS},
               "groups_mw": {group: values[3] for group, values in groups.items()}, "checks": checks,
               "unmatched": unmatched}
    args.summary.write_text(json.dumps(summary, indent=1) + "\n")
    print("\n".join(lines[-len(checks) - 2 - len(unmatched):]))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
