#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

ASPECT = 1.6
START_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
MACRO_SPACING = 60.0
TAP_DISTANCE = 14.0
KEEPOUT = 4.0
CLOCK_ROOT = "u_clock_switch.u_combine"
CLOCK_ROOT_REACH = 100.0

COHERENT = "sky130_sram_1kbyte_1rw1r_32x256_8"
NONCOHERENT = "sky130_sram_2kbyte_1rw1r_32x512_8"
NORTH_ORDER = ["C0", "C1", "C2", "C3", "N0"]
SOUTH_ORDER = ["C7", "C6", "C5", "C4", "N1"]

# Read ports face the channel (north row mirrored about x), and west-half
# banks are mirrored about y. DEF names: N = R0, FS = MX, FN = MY, S = R180.
ORIENTATIONS = {
    ("north", "west"): "S", ("north", "east"): "FS",
    ("south", "west"): "FN", ("south", "east"): "N",
}

PIN_SIDES = {
    "west": ["fe_clk", "sample_*"],
    "east": ["host_clk", "host_rst_n", "cmd_*", "res_*"],
    "south": ["pll_clk", "rst_n", "rate_sel", "rate_ack", "test_mode",
              "scan_en", "scan_clk", "scan_in*", "scan_out*"],
}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]

FLOP = re.compile(r"^sky130_fd_sc_hd__(s?e?df[a-z]+)_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(macro, (float(width), float(height)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
            text, re.M):
        x0, y0 = float(x) / units, float(y) / units
        rows.append((x0, y0, x0 + int(count) * float(step) / units))
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units,
                               float(y) / units, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            components.append((name.replace("\\", ""), None, None, None, None))
    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";")[1:]:
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layers = re.findall(r"LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        location = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
        pins.append((name.group(1).replace("\\", ""), layers, location))
    nets = text[text.index("\nNETS"):text.index("END NETS")] if "\nNETS" in text else ""
    return die, rows, components, pins, nets


def config_value(text, name):
    match = re.search(rf"^export\s+{name}\s*\??=\s*(\S+)", text, re.M)
    return match.group(1) if match else None


def bank_name(name, master):
    index = re.findall(r"\[(\d+)\]", name)
    return ("C" if master == COHERENT else "N") + (index[-1] if index else "?")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    report = Report()
    sizes = lef_sizes(args.lef)
    die, rows, components, pins, nets = read_def(args.def_file)
    if not rows or not components:
        sys.exit("check_floorplan: the DEF has no rows or no components")

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline", abs(width / height - ASPECT) < 0.005 * ASPECT,
                 f"die {width:.2f} x {height:.2f} um, {width / height:.4f}:1")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 2.72)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Starting utilization: synthesized cells and macros over the core
    cell_area = 0.0
    netlist_flops = 0
    for master, name in INSTANCE.findall(Path(args.netlist).read_text()):
        if master.startswith("sky130_fd_sc_hd__"):
            cell_area += sizes[master][0] * sizes[master][1]
            netlist_flops += bool(FLOP.match(master))
    macros = [c for c in components if c[1] in (COHERENT, NONCOHERENT)]
    macro_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in macros)
    start = (cell_area + macro_area) / core_area

    # The outline was sized to 46% at the RTL freeze of release 1.1 and is
    # held since then, so a later netlist may start lower but never higher
    report.check("starting utilization", start <= START_UTILIZATION + UTILIZATION_TOLERANCE,
                 f"{100 * start:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, "
                 f"at most {100 * (START_UTILIZATION + UTILIZATION_TOLERANCE):.1f}%")
    placed_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components if c[1] in sizes)
    print(f"      placed utilization {100 * placed_area / core_area:.1f}% "
          f"({len(components)} instances)")

    # Placement of every instance
    unplaced = [c[0] for c in components if c[2] is None]
    report.check("placement", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # Macros: count, rows, order, orientation, spacing, strips
    report.check("macro count", len(macros) == 10,
                 f"{sum(c[1] == COHERENT for c in macros)} coherent, "
                 f"{sum(c[1] == NONCOHERENT for c in macros)} noncoherent")
    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    boxes = {}
    rows_found = {"north": [], "south": []}
    for name, master, x, y, orient in macros:
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = sizes[master][1], sizes[master][0]
        else:
            macro_width, macro_height = sizes[master]
        box = (x, y, x + macro_width, y + macro_height)
        bank = bank_name(name, master)
        boxes[bank] = box
        row = "north" if (box[1] + box[3]) / 2 > centre_y else "south"
        half = "west" if (box[0] + box[2]) / 2 < centre_x else "east"
        rows_found[row].append((box[0], bank))
        expected = ORIENTATIONS[(row, half)]
        report.check(f"orientation {bank}", orient == expected,
                     f"{orient} in the {row}-{half} quarter, {expected} wanted")
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        report.check(f"inside core {bank}", inside, f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
        strips = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        strips_ok = all(s < 0.01 or s >= TAP_DISTANCE for s in strips)
        report.check(f"edge strips {bank}", strips_ok,
                     "west, south, east, north " + ", ".join(f"{s:.1f}" for s in strips) + " um")
    for row, order in (("north", NORTH_ORDER), ("south", SOUTH_ORDER)):
        found = [bank for _, bank in sorted(rows_found[row])]
        report.check(f"{row} row", found == order, f"{' '.join(found)} west to east, {' '.join(order)} wanted")
    banks = sorted(boxes)
    for first in banks:
        for second in banks:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            grown = (a[0] - MACRO_SPACING + 0.01, a[1] - MACRO_SPACING + 0.01,
                     a[2] + MACRO_SPACING - 0.01, a[3] + MACRO_SPACING - 0.01)
            if overlaps(grown, b):
                gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                report.check(f"spacing {first}-{second}", False, f"{gap:.1f} um apart")
    report.check("macro spacing", True, f"checked {len(banks)} macros for {MACRO_SPACING:.0f} um")

    # Keep-outs: no standard cell within the keep-out of a macro
    intruders = []
    keepouts = [(b[0] - KEEPOUT + 0.01, b[1] - KEEPOUT + 0.01, b[2] + KEEPOUT - 0.01, b[3] + KEEPOUT - 0.01)
                for b in boxes.values()]
    for name, master, x, y, orient in components:
        if master in (COHERENT, NONCOHERENT) or master not in sizes or x is None:
            continue
        box = (x, y, x + sizes[master][0], y + sizes[master][1])
        if any(overlaps(box, k) for k in keepouts):
            intruders.append(name)
    report.check("keep-outs", not intruders, f"{len(intruders)} cells within {KEEPOUT} um of a macro {intruders[:3]}")

    # Clock switch at the core centre
    root = [c for c in components if c[0] == CLOCK_ROOT and c[2] is not None]
    if root:
        distance = abs(root[0][2] - centre_x) + abs(root[0][3] - centre_y)
        report.check("clock root", distance <= CLOCK_ROOT_REACH,
                     f"{CLOCK_ROOT} {distance:.0f} um from the core centre")
    else:
        report.check("clock root", False, f"{CLOCK_ROOT} not found")

    # Pin sides and layers
    for name, layers, location in pins:
        side = None
        if location:
            distances = {"west": location[0] - die[0], "east": die[2] - location[0],
                         "south": location[1] - die[1], "north": die[3] - location[1]}
            side = min(distances, key=distances.get)
        wanted = [s for s, patterns in PIN_SIDES.items()
                  if any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns)]
        if not wanted or side != wanted[0]:
            report.check(f"pin {name}", False, f"on the {side} edge, {wanted[0] if wanted else 'no side'} wanted")
        bad_layers = [layer for layer in layers if layer not in SIGNAL_LAYERS]
        if bad_layers:
            report.check(f"pin layer {name}", False, f"on {bad_layers}")
    report.check("pin sides", True, f"checked {len(pins)} signal pins")

    # Routing layers of the flow and of any signal wiring
    config = Path(args.config).read_text()
    low, high = config_value(config, "MIN_ROUTING_LAYER"), config_value(config, "MAX_ROUTING_LAYER")
    report.check("routing layers", (low, high) == ("met1", "met4"), f"{low} to {high}")
    wired = sorted(set(re.findall(r"(?:ROUTED|NEW)\s+(met5)\b", nets)))
    report.check("signal wiring", not wired, f"signal wires on {wired}" if wired else "none above met4")

    # Scan flops
    # Spare flops, which synthesis did not make, are counted apart
    flops = [(name, master) for name, master, *_ in components
             if master and FLOP.match(master) and not name.startswith("spare_")]
    spare_flops = sum(1 for name, master, *_ in components
                      if master and FLOP.match(master) and name.startswith("spare_"))
    plain = [(name, master) for name, master in flops if not FLOP.match(master).group(1).startswith("s")]
    scan = len(flops) - len(plain)
    report.check("scan flops", not plain and scan > 0 and scan == netlist_flops,
                 f"{scan} scan flops of {netlist_flops} synthesized flops, {len(plain)} without scan {plain[:3]}; "
                 f"{spare_flops} spare flops apart")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
