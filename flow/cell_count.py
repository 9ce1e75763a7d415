#!/usr/bin/env python3
"""Cells of a flat netlist by module.

Registers, macros and the cells that the RTL places keep their instance
paths, so they name their module. Every other cell is counted with the module of the
first named cell that it feeds, found by a walk back from the named cells.
"""

import re
import sys
from collections import Counter, defaultdict, deque

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[\w\[\]\.$]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]\.$]+)\s*=\s*(\\\S+|[\w\[\]\.$]+)\s*;", re.M)
OUTPUTS = {"X", "Y", "Q", "Q_N", "COUT", "SUM", "GCLK", "HI", "LO"}

# Units that repeat are counted as a group
GROUPS = [r"(u_correlator_core\.g_lane)\[\d+\]", r"(u_correlator_core\.g_bank)\[\d+\]",
          r"(u_correlator_core\.g_sum_bank)\[\d+\]"]


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    unit = ".".join(parts[:2]) if parts[0] == "u_correlator_core" and len(parts) > 2 else parts[0]
    for group in GROUPS:
        unit = re.sub(group, r"\1[*]", unit)
    return unit


def main():
    text = open(sys.argv[1]).read()
    driver = {}
    inputs = defaultdict(list)
    units = {}
    macros = set()
    for master, name, pins in INSTANCE.findall(text):
        name = name.lstrip("\\")
        if master.startswith("sky130_sram_"):
            macros.add(name)
        for pin, nets in PIN.findall(pins):
            for net in nets.strip("{}").split(","):
                net = net.strip().lstrip("\\")
                if pin in OUTPUTS or pin.startswith("dout"):
                    driver[net] = name
                else:
                    inputs[name].append(net)
        units[name] = unit_of(name)
    aliases = {target.lstrip("\\"): source.lstrip("\\") for target, source in ASSIGN.findall(text)}

    # Walk back from the named cells through the unnamed logic before them
    queue = deque(name for name, unit in units.items() if unit)
    while queue:
        name = queue.popleft()
        for net in inputs[name]:
            while net in aliases and net not in driver:
                net = aliases[net]
            source = driver.get(net)
            if source and units[source] is None:
                units[source] = units[name]
                queue.append(source)

    counts = Counter(unit or "(top)" for name, unit in units.items() if name not in macros)
    total = sum(counts.values())
    print(f"{'unit':44} {'cells':>8} {'share':>7}")
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:44} {count:8d} {100 * count / total:6.1f}%")
    print(f"{'total':44} {total:8d}")


if __name__ == "__main__":
    main()
