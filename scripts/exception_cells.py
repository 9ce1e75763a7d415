#!/usr/bin/env python3
"""Repair cells on the crossing exceptions' paths of one or more layouts."""

import argparse
import sys
from collections import defaultdict

from check_exceptions import read

LAYOUT_PREFIXES = ["hold", "rebuffer", "input", "output", "split", "wire", "max_cap", "load_slew", "clkbuf", "eco"]


def group_of(start, through, end):
    if through:
        return "scan lockup latches"
    if start and start[1].startswith("clock:"):
        return {"clock:fe_clk": "block copies (fe_clk)", "clock:host_clk": "command words (host_clk)",
                "clock:core_clk": "result words (core_clk)"}.get(start[1], start[1])
    if start and start[1].startswith("port:"):
        return "asynchronous inputs"
    if end and end[1].startswith("port:"):
        return "asynchronous outputs"
    return "synchronizer first stages"


def write_points(arguments):
    _, found = read(arguments.sdc)
    rows = set()
    for command, _, _, start, through, end in found:
        group = group_of(start, through, end)
        for side, point in (("start", start), ("end", end)):
            if point is not None and not (side == "start" and point[1].startswith("clock:")):
                kind, name = point[1].split(":", 1)
                rows.add((group, side, kind, name))
        for point in through:
            kind, name = point[1].split(":", 1)
            rows.add((group, "start", kind, name))
    if not rows:
        print("exception cells: no exception points", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as stream:
        for group, side, kind, name in sorted(rows):
            stream.write(f"{{{group}}} {side} {kind} {{{name}}}\n")
    return 0


def kind_of(name):
    for prefix in LAYOUT_PREFIXES:
        if name.startswith(prefix):
            return prefix
    return "synthesis"


def read_cells(path):
    points, cells = defaultdict(int), defaultdict(dict)
    with open(path) as stream:
        for line in stream:
            group, _, _, _, found = line.rstrip("\n").split("\t")
            points[group] += 1
            for cell in filter(None, found.split(";")):
                name, master, area = cell.split(" ")
                cells[group][name] = (master, float(area))
    return points, cells


def table(arguments):
    layouts = [(name, read_cells(path)) for name, path in zip(arguments.name, arguments.cells)]
    groups = sorted({group for _, (points, _) in layouts for group in points})
    lines = ["Repeater cells on the paths of the crossing exceptions, by layout", ""]
    header = f"{'Group':<30}" + "".join(f"{name:>34}" for name, _ in layouts)
    lines += [header, f"{'':<30}" + "".join(f"{'points  cells  area um2  hold':>34}" for _ in layouts)]
    totals = [[0, 0.0, 0] for _ in layouts]
    for group in groups:
        row = f"{group:<30}"
        for index, (_, (points, cells)) in enumerate(layouts):
            found = cells.get(group, {})
            area = sum(area for _, area in found.values())
            holds = sum(1 for name in found if kind_of(name) == "hold")
            totals[index][0] += len(found)
            totals[index][1] += area
            totals[index][2] += holds
            row += f"{points.get(group, 0):>12}{len(found):>7}{area:>11.1f}{holds:>6}"
        lines.append(row)
    lines.append(f"{'total':<30}" + "".join(f"{'':>12}{count:>7}{area:>11.1f}{holds:>6}" for count, area, holds in totals))
    lines.append("")
    for name, (_, cells) in layouts:
        kinds = defaultdict(int)
        for found in cells.values():
            for cell, (master, _) in found.items():
                kinds[kind_of(cell), master] += 1
        lines.append(f"{name}: " + ", ".join(f"{count} {kind} {master.replace('sky130_fd_sc_hd__', '')}"
                                              for (kind, master), count in sorted(kinds.items())))
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    points = commands.add_parser("points")
    points.add_argument("--sdc", required=True)
    points.add_argument("--out", required=True)
    compare = commands.add_parser("table")
    compare.add_argument("--name", action="append", required=True)
    compare.add_argument("--cells", action="append", required=True)
    compare.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "points":
        return write_points(arguments)
    if len(arguments.name) != len(arguments.cells):
        parser.error("one --name for each --cells")
    return table(arguments)


if __name__ == "__main__":
    sys.exit(main())
