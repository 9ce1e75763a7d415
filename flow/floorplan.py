#!/usr/bin/env python3
"""Floorplan of gps_correlator: outline, SRAM places and pin sides."""

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

ASPECT = 1.6
UTILIZATION = 0.46
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
GRID = 0.005

# The outline fixed at RTL freeze, which 46% starting utilization at 1.6:1
# gave for 507,181 um2 of synthesized cells. Later netlists keep it; the
# script only reports how far their utilization has moved.
FROZEN_DIE = (0.0, 0.0, 3046.4, 1904.0)
FROZEN_CORE = (20.24, 10.88, 3025.42, 1893.12)

# Die edge to core edge, where the pins enter
CORE_MARGIN = 10.0

# Spacing between macros, and the strip of rows between a macro row and the
# core edge. Rows narrower than the tap distance get no tap, so a strip is
# either this wide or absent.
MACRO_SPACING = 60.0
EDGE_STRIP = 40.0
MIN_STRIP = 20.0
MACRO_KEEPOUT = 4.0

# Top edges 0.8 um above a multiple of 6.9 um have routed cleanly at the
# macros' pins, so every top edge is put there.
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.8

COHERENT = "sky130_sram_1kbyte_1rw1r_32x256_8"
NONCOHERENT = "sky130_sram_2kbyte_1rw1r_32x512_8"
BANKS = 8

# Coherent banks form a ring, north row west to east and south row east to
# west. Lane k meets bank (k + c) mod 8 in cycle c and the dump reads four
# consecutive banks, so both move along the ring between neighbours.
NORTH_ROW = [0, 1, 2, 3]
SOUTH_ROW = [7, 6, 5, 4]

# Pin sides by port pattern
PIN_SIDES = {
    "left": ["fe_clk", "sample_*"],
    "right": ["host_clk", "host_rst_n", "cmd_*", "res_*"],
    "bottom": ["pll_clk", "rst_n", "rate_sel", "rate_ack", "test_mode",
               "scan_en", "scan_clk", "scan_in*", "scan_out*"],
}
PIN_WINDOW = {"left": 120.0, "right": 300.0, "bottom": 300.0}

# The clock switch and the core's root clock gates stay in a box at the core
# centre, so that the core tree spreads evenly from there. Members are found
# by name, and the gates by their cell under u_correlator_core.
CLOCK_ROOT_NAMES = ["u_clock_switch.*", "u_pll_clock_mux.*"]
CLOCK_ROOT_GATES = ("u_correlator_core.*", "sky130_fd_sc_hd__sdlclkp_*")
CLOCK_ROOT_SIZE = (60.0, 12 * ROW_HEIGHT)

# Each bank's accumulator, or noncoherent bank wrapper, stays in a strip of
# rows along its macro's channel edge, so that its registers sit at the
# read port and the bank gate's far sinks form one cluster a bank
BANK_STRIP = 30 * ROW_HEIGHT
BANK_MEMBERS = {"C": "u_correlator_core.g_bank[{index}].u_bank_accumulator.",
                "N": "u_correlator_core.g_sum_bank[{index}].u_sum_bank."}

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def snap(value, step, how=round):
    return how(value / step - 1e-9 if how is math.ceil else value / step) * step


def grid(value):
    return round(round(value / GRID) * GRID, 3)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(macro, (float(width), float(height)))
    return sizes


def bank_index(name):
    found = re.findall(r"\[(\d+)\]", name)
    if not found:
        sys.exit(f"floorplan: no bank index in the instance name {name}")
    return int(found[-1])


def read_ports(text):
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(?:\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.replace(" ", "").split(","):
            if width:
                ports += [(f"{name}[{bit}]", direction) for bit in range(int(width) + 1)]
            else:
                ports.append((name, direction))
    return ports


def read_netlist(path, sizes):
    cell_area = 0.0
    cell_count = 0
    memories = {COHERENT: {}, NONCOHERENT: {}}
    text = Path(path).read_text()
    for master, name in INSTANCE.findall(text):
        name = name.lstrip("\\")
        if master in memories:
            index = bank_index(name)
            if index in memories[master]:
                sys.exit(f"floorplan: two {master} with index {index}")
            memories[master][index] = name
        elif master.startswith("sky130_fd_sc_hd__"):
            if master not in sizes:
                sys.exit(f"floorplan: no LEF size for {master}")
            width, height = sizes[master]
            cell_area += width * height
            cell_count += 1
    if sorted(memories[COHERENT]) != list(range(BANKS)):
        sys.exit(f"floorplan: coherent banks found {sorted(memories[COHERENT])}")
    if sorted(memories[NONCOHERENT]) != [0, 1]:
        sys.exit(f"floorplan: noncoherent banks found {sorted(memories[NONCOHERENT])}")
    return cell_area, cell_count, memories, read_ports(text)


def outline(cell_area, macro_area):
    core_area = (cell_area + macro_area) / UTILIZATION
    core_height = snap(math.sqrt(core_area / ASPECT), ROW_HEIGHT, math.ceil)
    core_width = snap(core_area / core_height, SITE_WIDTH, math.ceil)
    # Rows start on the row grid and sites on the site grid of the die
    core_y = snap(CORE_MARGIN, ROW_HEIGHT, math.ceil)
    die_height = core_height + 2 * core_y
    die_width = ASPECT * die_height
    if die_width < core_width + 2 * CORE_MARGIN:
        die_width = core_width + 2 * CORE_MARGIN
        die_height = die_width / ASPECT
        core_y = snap((die_height - core_height) / 2, ROW_HEIGHT, math.floor)
    core_x = snap((die_width - core_width) / 2, SITE_WIDTH, math.floor)
    die = (0.0, 0.0, grid(die_width), grid(die_height))
    core = (grid(core_x), grid(core_y), grid(core_x + core_width), grid(core_y + core_height))
    return die, core


def top_edge(value, how):
    return grid(snap(value - TOP_EDGE_OFFSET, TOP_EDGE_PITCH, how) + TOP_EDGE_OFFSET)


def row_columns(widths, core):
    """West edges of the macros of one row, with the spare width at the ends."""
    core_width = core[2] - core[0]
    used = sum(widths) + MACRO_SPACING * (len(widths) - 1)
    spare = core_width - used
    if spare < 0:
        sys.exit(f"floorplan: a macro row needs {used:.1f} um of a {core_width:.1f} um core")
    gap = MACRO_SPACING
    if spare >= 2 * MIN_STRIP:
        west = spare / 2
    elif spare >= MIN_STRIP:
        west = 0.0
    else:
        west = 0.0
        gap += spare / (len(widths) - 1)
    columns = []
    x = core[0] + west
    for width in widths:
        columns.append(grid(snap(x - core[0], SITE_WIDTH, math.ceil) + core[0]))
        x = columns[-1] + width + gap
    return columns


def place_macros(memories, sizes, core):
    coherent_size = sizes[COHERENT]
    noncoherent_size = sizes[NONCOHERENT]
    centre_x = (core[0] + core[2]) / 2
    widths = [coherent_size[0]] * 4 + [noncoherent_size[0]]
    columns = row_columns(widths, core)
    places = []
    for row, banks in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
        members = [(COHERENT, bank, memories[COHERENT][bank]) for bank in banks]
        members.append((NONCOHERENT, 0 if row == "north" else 1,
                        memories[NONCOHERENT][0 if row == "north" else 1]))
        for (master, index, name), x in zip(members, columns):
            width, height = sizes[master]
            if row == "north":
                top = top_edge(core[3] - EDGE_STRIP, math.floor)
            else:
                top = top_edge(core[1] + EDGE_STRIP + height, math.ceil)
            y = grid(top - height)
            # Read ports face the central channel, and banks in the west
            # half are mirrored so that their clock pins face the centre too
            west_half = x + width / 2 < centre_x
            if row == "north":
                orient = "R180" if west_half else "MX"
            else:
                orient = "MY" if west_half else "R0"
            kind = "C" if master == COHERENT else "N"
            places.append({
                "name": name, "master": master, "bank": f"{kind}{index}",
                "row": row, "x": x, "y": y, "width": width, "height": height,
                "orient": orient,
            })
    return places


def channel(places):
    north_bottom = min(p["y"] for p in places if p["row"] == "north")
    south_top = max(p["y"] + p["height"] for p in places if p["row"] == "south")
    return south_top, north_bottom


def pin_regions(places, die, core):
    south_top, north_bottom = channel(places)
    middle_y = (south_top + north_bottom) / 2
    centre_x = (core[0] + core[2]) / 2
    # South pins gather at the gap between south macros nearest the centre
    south = sorted((p for p in places if p["row"] == "south"), key=lambda p: p["x"])
    gaps = [(left["x"] + left["width"], right["x"]) for left, right in zip(south, south[1:])]
    gap = min(gaps, key=lambda g: abs((g[0] + g[1]) / 2 - centre_x))
    gap_middle = (gap[0] + gap[1]) / 2
    regions = {}
    for side, window in PIN_WINDOW.items():
        middle = gap_middle if side == "bottom" else middle_y
        limit = die[2] if side == "bottom" else die[3]
        begin = max(CORE_MARGIN, middle - window / 2)
        end = min(limit - CORE_MARGIN, middle + window / 2)
        regions[side] = (round(begin, 2), round(end, 2))
    return regions


def channel_blockages(places):
    blockages = []
    for row in ("north", "south"):
        members = sorted((p for p in places if p["row"] == row), key=lambda p: p["x"])
        for left, right in zip(members, members[1:]):
            x0 = left["x"] + left["width"] + MACRO_KEEPOUT
            x1 = right["x"] - MACRO_KEEPOUT
            y0 = max(left["y"], right["y"])
            y1 = min(left["y"] + left["height"], right["y"] + right["height"])
            blockages.append((grid(x0), grid(y0), grid(x1), grid(y1)))
    return blockages


def bank_regions(places):
    regions = []
    for place in places:
        x0 = place["x"]
        x1 = place["x"] + place["width"]
        if place["row"] == "north":
            y1 = place["y"] - MACRO_KEEPOUT
            y0 = y1 - BANK_STRIP
        else:
            y0 = place["y"] + place["height"] + MACRO_KEEPOUT
            y1 = y0 + BANK_STRIP
        prefix = BANK_MEMBERS[place["bank"][0]].format(index=place["bank"][1:])
        regions.append({"bank": place["bank"], "prefix": prefix,
                        "box": (grid(x0), grid(y0), grid(x1), grid(y1))})
    return regions


def clock_root_box(core):
    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    width, height = CLOCK_ROOT_SIZE
    x0 = snap(centre_x - width / 2 - core[0], SITE_WIDTH, math.floor) + core[0]
    y0 = snap(centre_y - height / 2 - core[1], ROW_HEIGHT, math.floor) + core[1]
    return (grid(x0), grid(y0), grid(x0 + width), grid(y0 + height))


def write_tcl(path, places, regions, blockages, clock_box, banks):
    lines = ["# Floorplan of gps_correlator, written by the floorplan script", ""]
    lines += [
        "proc dbu_box {x0 y0 x1 y1} {",
        "  set dbu [[ord::get_db_block] getDbUnitsPerMicron]",
        "  lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}",
        "}",
        "",
        "proc soft_blockage {x0 y0 x1 y1} {",
        "  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[dbu_box $x0 $y0 $x1 $y1]]",
        "  $blockage setSoft",
        "}",
        "",
        "proc port_names {patterns} {",
        "  set names {}",
        "  foreach port [get_ports $patterns] {",
        "    lappend names [get_name $port]",
        "  }",
        "  return $names",
        "}",
        "",
        "# SRAM banks: lower-left corner in um, read ports toward the channel",
    ]
    for place in places:
        lines.append(
            f"place_macro -macro_name {{{place['name']}}} "
            f"-location {{{place['x']:.3f} {place['y']:.3f}}} "
            f"-orientation {place['orient']} -exact")
    lines += [
        "",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {",
        "    $inst setPlacementStatus FIRM",
        "  }",
        "}",
        "",
        "# Channels between the macros of a row carry the write data round them",
    ]
    for box in blockages:
        lines.append("soft_blockage " + " ".join(f"{value:.3f}" for value in box))
    lines += [
        "",
        "# Clock root at the core centre",
        "set block [ord::get_db_block]",
        "set region [odb::dbRegion_create $block clock_root]",
        "$region setRegionType INCLUSIVE",
        "odb::dbBox_create $region {*}[dbu_box " + " ".join(f"{value:.3f}" for value in clock_box) + "]",
        "set group [odb::dbGroup_create $region clock_root]",
        "foreach inst [$block getInsts] {",
        "  set name [$inst getName]",
        "  set master [[$inst getMaster] getName]",
        "  set member [expr {" + " || ".join(
            f"[string match {pattern} $name]" for pattern in CLOCK_ROOT_NAMES) + "}]",
        f"  if {{$member || ([string match {CLOCK_ROOT_GATES[0]} $name]"
        f" && [string match {CLOCK_ROOT_GATES[1]} $master])}} {{",
        "    $group addInst $inst",
        "  }",
        "}",
    ]
    lines += [
        "",
        "# Bank strips: the cells of each bank's wrapper, the macro aside",
        "proc bank_region {name prefix x0 y0 x1 y1} {",
        "  set block [ord::get_db_block]",
        "  set region [odb::dbRegion_create $block $name]",
        "  $region setRegionType INCLUSIVE",
        "  odb::dbBox_create $region {*}[dbu_box $x0 $y0 $x1 $y1]",
        "  set group [odb::dbGroup_create $region $name]",
        "  set count 0",
        "  foreach inst [$block getInsts] {",
        "    set plain [string map {\\\\ {}} [$inst getName]]",
        "    if {[string equal -length [string length $prefix] $prefix $plain]",
        "        && ![string match sky130_sram_* [[$inst getMaster] getName]]} {",
        "      $group addInst $inst",
        "      incr count",
        "    }",
        "  }",
        "  puts \"Floorplan: $name holds $count cells\"",
        "}",
    ]
    for bank in banks:
        lines.append(f"bank_region bank_{bank['bank']} {{{bank['prefix']}}} "
                     + " ".join(f"{value:.3f}" for value in bank["box"]))
    lines += ["", "# Pin sides"]
    for side, patterns in PIN_SIDES.items():
        begin, end = regions[side]
        query = " ".join(patterns)
        lines.append(f"set_io_pin_constraint -region {side}:{begin:.2f}-{end:.2f} "
                     f"-pin_names [port_names {{{query}}}]")
    Path(path).write_text("\n".join(lines) + "\n")


def pin_side(name):
    base = name.split("[")[0]
    for side, patterns in PIN_SIDES.items():
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return side
    sys.exit(f"floorplan: the port {name} has no side")


def write_def(path, die, places, regions, ports):
    """Die, macros and pins, for synthesis to estimate its wires."""
    dbu = 1000
    orient = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN gps_correlator ;", f"UNITS DISTANCE MICRONS {dbu} ;",
             f"DIEAREA ( 0 0 ) ( {round(die[2] * dbu)} {round(die[3] * dbu)} ) ;",
             f"COMPONENTS {len(places)} ;"]
    for place in places:
        name = place["name"].replace("[", "\\[").replace("]", "\\]")
        lines.append(f"- {name} {place['master']} + FIXED ( {round(place['x'] * dbu)} "
                     f"{round(place['y'] * dbu)} ) {orient[place['orient']]} ;")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for side in PIN_SIDES:
        members = [(name, direction) for name, direction in ports if pin_side(name) == side]
        begin, end = regions[side]
        for index, (name, direction) in enumerate(members):
            along = begin + (end - begin) * (index + 0.5) / len(members)
            x, y = {"left": (0, along), "right": (die[2], along), "bottom": (along, 0)}[side]
            lines.append(f"- {name} + NET {name} + DIRECTION {direction.upper()} + USE SIGNAL "
                         f"+ LAYER met2 ( -140 0 ) ( 140 280 ) "
                         f"+ PLACED ( {round(x * dbu)} {round(y * dbu)} ) N ;")
    lines += ["END PINS", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--make", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--resize", action="store_true",
                        help="size the outline from the netlist in place of the frozen one")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    for master in (COHERENT, NONCOHERENT):
        if master not in sizes:
            sys.exit(f"floorplan: no LEF for {master}")
    cell_area, cell_count, memories, ports = read_netlist(args.netlist, sizes)
    for name, _ in ports:
        pin_side(name)
    macro_area = (BANKS * sizes[COHERENT][0] * sizes[COHERENT][1]
                  + 2 * sizes[NONCOHERENT][0] * sizes[NONCOHERENT][1])
    sized_die, _ = outline(cell_area, macro_area)
    die, core = FROZEN_DIE, FROZEN_CORE
    if args.resize:
        die, core = outline(cell_area, macro_area)
    places = place_macros(memories, sizes, core)
    regions = pin_regions(places, die, core)
    blockages = channel_blockages(places)
    clock_box = clock_root_box(core)
    banks = bank_regions(places)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    record = {
        "die": die, "core": core,
        "die_ratio": round(die[2] / die[3], 4),
        "cell_count": cell_count,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / core_area, 4),
        "outline": "sized" if args.resize else "frozen",
        "sized_die": sized_die,
        "macro_spacing_um": MACRO_SPACING, "macro_halo_um": MACRO_KEEPOUT,
        "min_strip_um": MIN_STRIP,
        "macros": places, "pin_sides": PIN_SIDES, "pin_regions": regions,
        "clock_root": clock_box,
        "bank_regions": banks,
    }
    write_tcl(args.tcl, places, regions, blockages, clock_box, banks)
    if args.def_file:
        write_def(args.def_file, die, places, regions, ports)
    Path(args.make).write_text(
        f"export DIE_AREA = {die[0]} {die[1]} {die[2]} {die[3]}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n"
        f"export MACRO_KEEPOUT = {MACRO_KEEPOUT}\n")
    Path(args.record).write_text(json.dumps(record, indent=2) + "\n")

    print(f"cells {cell_count}, cell area {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"die  {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um  ({die[2] / die[3]:.3f}:1), "
          f"{record['outline']}; sized from this netlist it would be "
          f"{sized_die[2]:.2f} x {sized_die[3]:.2f} um")
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at "
          f"({core[0]}, {core[1]}), utilization {100 * record['utilization']:.1f}%")
    for place in places:
        print(f"{place['bank']:3} {place['orient']:5} ({place['x']:8.2f}, {place['y']:8.2f})  {place['name']}")


if __name__ == "__main__":
    main()
