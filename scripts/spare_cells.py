"""The spare check of a layout, and the map of its reach.

The rules are those of the specification's section Spare cells: every group
holds its full mix and tie, every unused spare's input is on its group's tie
and every output is open, every combinational spare and tie is dont_touch,
no unused spare flop is on a scan chain, and every synthesized functional
cell lies within the reach of a complete, unused group. A fix's list of used
spares holds those to their new nets and every used flop to a chain.

  check  judges a layout's dump (flow/dump_layout.tcl) against the rules
  map    draws the reach of a checked layout as a PNG
"""

import argparse
import collections
import math
import struct
import sys
import zlib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from spare_plan import (FLOP_TOKENS, NAME, REACH, AIM, TIE, TIED_HIGH, TILE,  # noqa: E402
                        Grid, manhattan, spare_names, synthesized_names)

# ---------------------------------------------------------------- check

def read_dump(path):
    """Instances, spare pins and the die from flow/dump_layout.tcl."""
    dump = {"inst": {}, "pins": collections.defaultdict(dict), "core": None, "macros": []}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "I":
            _, name, master, x, y, orient, status, dont_touch, bx0, by0, bx1, by1, block = fields
            dump["inst"][name.replace("\\", "")] = {
                "master": master, "x": int(x), "y": int(y), "orient": orient,
                "status": status, "dont_touch": dont_touch == "1",
                "box": (int(bx0), int(by0), int(bx1), int(by1)), "block": block == "1"}
        elif fields[0] == "P":
            _, inst, pin, io, net, terms = fields
            dump["pins"][inst][pin] = {"io": io, "net": net, "terms": terms.split() if terms else []}
        elif fields[0] == "D":
            dump["dbu"] = int(fields[1])
            dump["core"] = tuple(int(v) for v in fields[2:6])
    if dump["core"] is None:
        sys.exit(f"{path}: no die line, so the dump is incomplete")
    return dump


def centre(inst, dbu):
    box = inst["box"]
    return ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)


def read_used(path):
    """A fix's used spares: instance, pin and its new net, one a line."""
    used = collections.defaultdict(dict)
    if path:
        for number, line in enumerate(open(path), 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: want 'spare pin net', got '{line}'")
            used[fields[0]][fields[1]] = fields[2]
    return used


def check(args):
    dump = read_dump(args.dump)
    dbu = dump["dbu"]
    insts = dump["inst"]
    synthesized = synthesized_names(args.netlist)
    used = read_used(args.used)
    chained = set()
    if args.chains:
        chained = {line.strip() for line in open(args.chains) if line.strip()}
    problems = []

    # Spares by group, from their names
    spares = collections.defaultdict(dict)
    for name, inst in insts.items():
        match = NAME.match(name)
        if name.startswith("spare_") and not match:
            problems.append(f"{name}: a spare whose name does not follow spare_<group>_<type><n>")
            continue
        if match:
            spares[match.group(1)][name] = inst
    for name in used:
        if name not in insts:
            problems.append(f"{name}: listed as used but not in the layout")

    complete = {}
    spreads = {}
    for group in sorted(spares):
        members = spares[group]
        falling = any(NAME.match(n).group(2) == "dffn" for n in members)
        expected = dict(spare_names(group, falling))
        missing = sorted(set(expected) - set(members))
        extra = sorted(set(members) - set(expected))
        for name in missing:
            problems.append(f"group {group}: {name} ({expected[name]}) is missing")
        for name in extra:
            problems.append(f"group {group}: {name} is not of the mix")
        for name in sorted(set(expected) & set(members)):
            if members[name]["master"] != expected[name]:
                problems.append(f"{name}: is {members[name]['master']}, the mix wants {expected[name]}")
        tie = f"spare_{group}_{TIE[0]}0"
        tie_nets = {}
        if tie in members:
            for pin in ("LO", "HI"):
                tie_nets[pin] = dump["pins"][tie].get(pin, {}).get("net", "-")
        group_used = False
        for name in sorted(members):
            inst = members[name]
            token = NAME.match(name).group(2)
            if inst["status"] not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
                problems.append(f"{name}: not placed ({inst['status']})")
            pins = dump["pins"].get(name)
            if pins is None:
                problems.append(f"{name}: no pins in the dump")
                continue
            if token != TIE[0] and token not in FLOP_TOKENS and not inst["dont_touch"] and name not in used:
                problems.append(f"{name}: an unused combinational spare that is not dont_touch")
            if token == TIE[0]:
                if not inst["dont_touch"]:
                    problems.append(f"{name}: the group's tie is not dont_touch")
                continue
            if name in used:
                group_used = True
                for pin, net in used[name].items():
                    have = pins.get(pin, {}).get("net", "-")
                    if pin not in pins:
                        problems.append(f"{name}: the fix lists pin {pin}, which the cell lacks")
                    elif have != net:
                        problems.append(f"{name}/{pin}: on {have}, the fix lists {net}")
                for pin, info in pins.items():
                    if info["io"] == "INPUT" and pin not in used[name] and info["net"] in tie_nets.values():
                        continue
                    if pin not in used[name] and info["io"] == "INPUT":
                        problems.append(f"{name}/{pin}: an input that the fix does not list, on {info['net']}")
                if token in FLOP_TOKENS and name not in chained:
                    problems.append(f"{name}: a used spare flop on no scan chain")
                continue
            # An unused spare: inputs on the group's tie, outputs unloaded
            for pin, info in sorted(pins.items()):
                if info["io"] == "INPUT":
                    want = "HI" if pin in TIED_HIGH else "LO"
                    if info["net"] == "-":
                        problems.append(f"{name}/{pin}: an input left floating")
                    elif info["net"] != tie_nets.get(want):
                        problems.append(f"{name}/{pin}: on {info['net']}, not on the group tie's {want} net")
                elif info["io"] == "OUTPUT":
                    loads = [t for t in info["terms"] if t != f"{name}/{pin}"]
                    if loads:
                        problems.append(f"{name}/{pin}: an unused spare's output drives {loads[:3]}")
            if token in FLOP_TOKENS and name in chained:
                problems.append(f"{name}: an unused spare flop on a scan chain")
        # The tie's nets carry only this group's pins and the tie itself
        for pin, net in tie_nets.items():
            if net == "-":
                if pin == "LO":
                    problems.append(f"{tie}/{pin}: drives no net")
                continue
            for term in dump["pins"][tie][pin]["terms"]:
                owner = term.split("/")[0]
                if owner != tie and owner not in members:
                    problems.append(f"{tie}/{pin}: the tie net {net} reaches {term} outside the group")
        # The group's place and spread over its spare cells; the tie gives
        # only constants, so its distance is reported apart
        centres = [centre(inst, dbu) for name, inst in members.items() if NAME.match(name).group(2) != TIE[0]]
        if not centres:
            continue
        cx = sum(x for x, _ in centres) / len(centres)
        cy = sum(y for _, y in centres) / len(centres)
        tie_distance = manhattan((cx, cy), centre(members[tie], dbu)) if tie in members else math.nan
        spreads[group] = (cx, cy, max(manhattan((cx, cy), c) for c in centres), tie_distance)
        if not missing and not group_used and tie_nets.get("LO", "-") != "-":
            complete[group] = centres

    # Reach from every synthesized functional cell to a complete, unused
    # group: to the farthest of the group's spare cells
    functional = [centre(insts[n], dbu) for n in synthesized
                  if n in insts and not insts[n]["block"]]
    missing_cells = len([n for n in synthesized if n not in insts])
    group_points = {g: (spreads[g][0], spreads[g][1]) for g in complete}
    names = sorted(group_points)
    points = [group_points[g] for g in names]
    reach = []
    grid = Grid(points, TILE) if points else None
    for cell in functional:
        best = math.inf
        radius = REACH + 60
        while grid and best == math.inf and radius < 1e5:
            for index in grid.within(cell, radius):
                far = max(manhattan(cell, c) for c in complete[names[index]])
                best = min(best, far)
            radius *= 2
        reach.append(best)
    outside = [d for d in reach if d > REACH]
    if outside:
        problems.append(f"{len(outside)} synthesized functional cells farther than {REACH:.0f} um "
                        f"from a complete, unused group (farthest {max(outside):.1f} um)")
    if not spares:
        problems.append("no spare group in the layout")

    flops = sum(1 for g in spares for n in spares[g] if NAME.match(n).group(2) in FLOP_TOKENS)
    cells = sum(len(spares[g]) for g in spares)
    area = 0.0
    report = [f"spare check of {args.dump}",
              f"groups: {len(spares)} ({len(complete)} complete and unused), spare cells and ties: {cells}, "
              f"spare flops: {flops}, {len(used)} used spares listed",
              f"synthesized functional cells: {len(functional)} in the layout"
              f"{f', {missing_cells} of the netlist not in it' if missing_cells else ''}",
              f"reach: farthest cell {max(reach) if reach else math.nan:.1f} um from the farthest spare of its "
              f"nearest complete group, limit {REACH:.0f} um; "
              f"{sum(1 for d in reach if d > AIM)} cells beyond the {AIM:.0f} um aim",
              f"group spread after legalization (largest distance of a group's spare from the group's centre): "
              f"median {sorted(s[2] for s in spreads.values())[len(spreads) // 2] if spreads else math.nan:.1f} um, "
              f"largest {max((s[2] for s in spreads.values()), default=math.nan):.1f} um; "
              f"ties from their group's centre: largest {max((s[3] for s in spreads.values()), default=math.nan):.1f} um"]
    if args.groups:
        with open(args.groups, "w") as out:
            out.write("group\tx_um\ty_um\tspread_um\ttie_um\tcells\tcomplete_unused\n")
            for group in sorted(spreads):
                x, y, spread, tie_distance = spreads[group]
                out.write(f"{group}\t{x:.1f}\t{y:.1f}\t{spread:.1f}\t{tie_distance:.1f}\t{len(spares[group])}\t"
                          f"{int(group in complete)}\n")
    if args.reach:
        with open(args.reach, "w") as out:
            for (x, y), d in zip(functional, reach):
                out.write(f"{x:.1f}\t{y:.1f}\t{d:.1f}\n")
    for line in problems[:40]:
        report.append(f"FAIL  {line}")
    if len(problems) > 40:
        report.append(f"FAIL  ... and {len(problems) - 40} more")
    report.append(f"SPARES {'FAIL' if problems else 'PASS'}: {len(problems)} problems")
    text = "\n".join(report)
    print(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text + "\n")
    return 1 if problems else 0


# ---------------------------------------------------------------- map

def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw_map(args):
    """Functional cells coloured by their reach, macros grey, groups black."""
    dump = read_dump(args.dump)
    dbu = dump["dbu"]
    x0, y0, x1, y1 = (v / dbu for v in dump["core"])
    scale = args.scale
    width, height = int((x1 - x0) / scale) + 1, int((y1 - y0) / scale) + 1
    pixels = bytearray([255] * width * height * 3)

    def put(x, y, colour):
        px, py = int((x - x0) / scale), height - 1 - int((y - y0) / scale)
        if 0 <= px < width and 0 <= py < height:
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    for inst in dump["inst"].values():
        if inst["block"]:
            bx0, by0, bx1, by1 = (v / dbu for v in inst["box"])
            y = by0
            while y < by1:
                x = bx0
                while x < bx1:
                    put(x, y, (200, 200, 200))
                    x += scale
                y += scale
    for line in open(args.reach):
        x, y, d = (float(v) for v in line.split("\t"))
        share = min(d / REACH, 1.0)
        colour = (int(40 + 215 * share), int(160 * (1 - share) + 40), 60) if d <= REACH else (255, 0, 255)
        put(x, y, colour)
    for line in open(args.groups):
        if line.startswith("group"):
            continue
        _, x, y, *_ = line.split("\t")
        for dx in range(-3, 4):
            for dy in range(-3, 4):
                put(float(x) + dx * scale, float(y) + dy * scale, (0, 0, 0))
    write_png(args.out, pixels, width, height)
    print(f"reach map {args.out}: {width} x {height} pixels, {scale} um a pixel")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    c = sub.add_parser("check")
    c.add_argument("--dump", required=True)
    c.add_argument("--netlist", required=True, help="the synthesized netlist")
    c.add_argument("--chains", help="flops on the scan chains, one a line")
    c.add_argument("--used", help="a fix's used spares: spare pin net")
    c.add_argument("--report")
    c.add_argument("--groups", help="table of the groups to write")
    c.add_argument("--reach", help="reach of each functional cell to write")
    m = sub.add_parser("map")
    m.add_argument("--dump", required=True)
    m.add_argument("--reach", required=True)
    m.add_argument("--groups", required=True)
    m.add_argument("--scale", type=float, default=4.0, help="um a pixel")
    m.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "check":
        return check(args)
    draw_map(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
