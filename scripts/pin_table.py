#!/usr/bin/env python3
"""Pins of a block by edge, from the PINS section of its DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIDES = ("west", "east", "south", "north")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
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
                    direction = DIRECTION.search(found[2])
                    pins[name] = {"special": "+ SPECIAL" in found[2], "shapes": [], "place": None,
                                  "direction": direction[1].lower() if direction else None}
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


def pin_tables(path):
    """Edge, signal pin and supply tables of a DEF, each as a header and rows."""
    units, die, pins = read_pins(path)
    groups = defaultdict(list)
    supplies = []
    for name, pin in pins.items():
        shapes = placed_shapes(name, pin)
        if pin["special"]:
            supplies.append((name, shapes))
            continue
        if len(shapes) != 1:
            raise ValueError(f"{name}: {len(shapes)} shapes")
        if pin["direction"] not in ("input", "output"):
            raise ValueError(f"{name}: direction {pin['direction']}")
        side = side_of(name, shapes[0], die)
        layer, x0, y0, x1, y1 = shapes[0]
        along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        size = ((x1 - x0) / units, (y1 - y0) / units)
        bus, _ = bus_of(name)
        groups[side, bus, layer, pin["direction"]].append((along / units, name, size))
    if not groups or not supplies:
        raise ValueError(f"{path}: no signal pins or no supply pins")

    # Edges, with the die's side lengths and the shape of their pins
    lengths = {"west": die[3] - die[1], "east": die[3] - die[1], "south": die[2] - die[0], "north": die[2] - die[0]}
    edges = []
    for side in SIDES:
        members = [member for key, group in groups.items() if key[0] == side for member in group]
        layers = sorted({key[2] for key in groups if key[0] == side})
        sizes = sorted({member[2] for member in members})
        edges.append([side.capitalize(), f"{lengths[side] / units:.2f}", ", ".join(layers) or "none",
                      ", ".join(f"{width:g} x {height:g}" for width, height in sizes) or "none", str(len(members))])
    edge_table = (["Edge", "Length (um)", "Layer", "Pin shape, x by y (um)", "Signal pins"], edges)

    # Signal pins, one row per port or bus on each edge and layer
    rows = []
    for (side, bus, layer, direction), members in sorted(groups.items(),
                                                         key=lambda item: (SIDES.index(item[0][0]), min(item[1]))):
        indices = [bus_of(name)[1] for _, name, _ in members]
        label = f"``{bus}[{max(indices)}:{min(indices)}]``" if indices[0] is not None else f"``{bus}``"
        low, high = min(members)[0], max(members)[0]
        span = f"{low:.2f}" if len(members) == 1 else f"{low:.2f} to {high:.2f}"
        rows.append([side.capitalize(), label, direction, layer, span, str(len(members))])
    signal_table = (["Edge", "Port", "Direction", "Layer", "Position (um)", "Pins"], rows)

    # Supply straps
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
    supply_table = (["Supply", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres, y (um)", "Extent, x (um)"], rows)
    return edge_table, signal_table, supply_table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    args = parser.parse_args()

    try:
        tables = pin_tables(args.def_file)
    except (OSError, ValueError) as error:
        print(f"PIN TABLE FAIL: {error}", file=sys.stderr)
        return 1
    for header, rows in tables:
        print("  ".join(header))
        for row in rows:
            print("  ".join(row))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
