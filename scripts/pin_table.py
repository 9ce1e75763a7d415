#!/usr/bin/env python3
"""Pin table of the integration notes, by edge, from the PINS section of a DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIDES = ("west", "east", "south", "north")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_pins(path):
    units = die = declared = None
    pins = {}
    name = None
    inside = ended = False
    with path.open() as stream:
        for line in stream:
            if units is None and (found := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(found[1])
            elif die is None and (found := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
                die = tuple(int(value) for value in found.groups())
            elif found := re.match(r"PINS (\d+) ;", line):
                declared = int(found[1])
                inside = True
            elif line.startswith("END PINS"):
                ended = True
                break
            elif inside:
                if found := PIN.match(line):
                    name = found[1]
                    pins[name] = {"special": "+ SPECIAL" in found[2], "shapes": [], "place": None}
                for shape in SHAPE.finditer(line):
                    pins[name]["shapes"].append((shape[1],) + tuple(int(value) for value in shape.groups()[1:]))
                if place := PLACE.search(line):
                    pins[name]["place"] = (int(place[1]), int(place[2]), place[3])
    if units is None or die is None or not ended or len(pins) != declared:
        raise ValueError(f"{path}: no units, die area or whole PINS section ({len(pins)} of {declared} pins)")
    return units, die, pins


# Shapes of a pin in die coordinates; the pin placer uses orientation N only
def placed_shapes(name, pin):
    if pin["place"] is None or not pin["shapes"]:
        raise ValueError(f"{name}: no placed shape")
    x, y, orientation = pin["place"]
    if orientation != "N":
        raise ValueError(f"{name}: orientation {orientation}")
    return [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pin["shapes"]]


def side_of(name, shape, die):
    _, x0, y0, x1, y1 = shape
    touches = [side for side, edge in zip(SIDES, (x0 == die[0], x1 == die[2], y0 == die[1], y1 == die[3])) if edge]
    if len(touches) != 1:
        raise ValueError(f"{name}: shape touches {touches or 'no edge'}")
    return touches[0]


def bus_of(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found[1], int(found[2])) if found else (name, None)


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
        groups = defaultdict(list)
        supplies = []
        for name, pin in pins.items():
            shapes = placed_shapes(name, pin)
            if pin["special"]:
                supplies.append((name, shapes))
                continue
            if len(shapes) != 1:
                raise ValueError(f"{name}: {len(shapes)} shapes")
            side = side_of(name, shapes[0], die)
            _, x0, y0, x1, y1 = shapes[0]
            along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
            bus, _ = bus_of(name)
            groups[side, bus, shapes[0][0]].append((along / units, name))
    except (OSError, ValueError) as error:
        print(f"PIN TABLE FAIL: {error}", file=sys.stderr)
        return 1

    # Signal pins, one row per port or bus on each edge and layer
    rows = []
    for (side, bus, layer), members in sorted(groups.items(), key=lambda item: (SIDES.index(item[0][0]), min(item[1]))):
        indices = [bus_of(name)[1] for _, name in members]
        label = f"``{bus}[{max(indices)}:{min(indices)}]``" if indices[0] is not None else f"``{bus}``"
        low, high = min(members)[0], max(members)[0]
        span = f"{low:.2f}" if len(members) == 1 else f"{low:.2f} to {high:.2f}"
        rows.append([side.capitalize(), label, layer, span, str(len(members))])
    lines = table(["Edge", "Port", "Layer", "Position (um)", "Pins"], rows)

    # Supply straps
    lines.append("")
    rows = []
    for name, shapes in sorted(supplies):
        layers = sorted({shape[0] for shape in shapes})
        heights = sorted({(shape[4] - shape[2]) / units for shape in shapes})
        centres = sorted((shape[2] + shape[4]) / 2 / units for shape in shapes)
        pitch = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
        x_low = min(shape[1] for shape in shapes) / units
        x_high = max(shape[3] for shape in shapes) / units
        rows.append([f"``{name}``", "/".join(layers), str(len(shapes)), "/".join(f"{value:g}" for value in heights),
                     "/".join(f"{value:g}" for value in pitch), f"{centres[0]:.2f} to {centres[-1]:.2f}",
                     f"{x_low:.2f} to {x_high:.2f}"])
    lines += table(["Supply", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres, y (um)", "Extent, x (um)"], rows)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
