"""Spare cell groups: the mix, the names and the places of the groups.

The rules are those of the specification's section Spare cells. The flow's
spare stage (flow/spare_cells.tcl) runs 'plan' on the global placement; the
spare check (scripts/spare_cells.py) imports the mix and the names.
"""

import argparse
import collections
import math
import re
import sys

# The group's mix: type token of the name, kit cell, count. The switch's
# group takes one falling-edge flop in place of a rising-edge one.
MIX = [
    ("inv", "inv_2", 2),
    ("buf", "buf_4", 1),
    ("nand", "nand2_1", 2),
    ("nor", "nor2_2", 2),
    ("aoi", "a21oi_2", 1),
    ("oai", "o21ai_2", 1),
    ("xnor", "xnor2_2", 1),
    ("mux", "mux2_1", 1),
    ("dff", "sdfrtp_1", 2),
    ("dly", "dlygate4sd3_1", 1),
]
FALLING_MIX = [(token, cell, count - 1 if token == "dff" else count) for token, cell, count in MIX]
FALLING_MIX.append(("dffn", "sdfrtn_1", 1))
TIE = ("tie", "conb_1")
KIT = "sky130_fd_sc_hd__"
FLOP_TOKENS = {"dff", "dffn"}
# Inputs tied high: the flops' active-low reset
TIED_HIGH = {"RESET_B"}

NAME = re.compile(r"^spare_([a-z0-9]+)_([a-z]+)(\d+)$")

# Reach: every synthesized functional cell lies within REACH um (Manhattan)
# of a complete, unused group. The groups are placed for AIM um, so that
# legalization and repair leave margin.
REACH = 150.0
AIM = 120.0
TILE = 130.0
SAMPLE = 10.0
NEAR = 150.0
NEAR_PIN = 60.0
GROUP_X = 12.0
GROUP_Y = 4.0

# Control units, reset synchronizers and the clock switch, each with a
# group of its own: group name, instance prefix, falling-edge flop
OWN_GROUPS = [
    ("win", "u_correlator_core.u_window_allocator.", False),
    ("cmd", "u_command_decoder.", False),
    ("host", "u_host_link.", False),
    ("fmt", "u_result_formatter.", False),
    ("peak", "u_correlator_core.u_peak_unit.", False),
    ("rstfe", "u_fe_reset.", False),
    ("rstpll", "u_pll_reset.", False),
    ("rstcore", "u_core_reset.", False),
    ("rsthost", "u_host_reset.", False),
    ("clksw", "u_clock_switch.", True),
]


def mix_of(falling):
    return FALLING_MIX if falling else MIX


def spare_names(group, falling):
    """Every spare of a group with its kit cell, the tie last."""
    names = []
    for token, cell, count in mix_of(falling):
        for index in range(count):
            names.append((f"spare_{group}_{token}{index}", KIT + cell))
    names.append((f"spare_{group}_{TIE[0]}0", KIT + TIE[1]))
    return names


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def minimax_centre(points):
    """The point whose largest Manhattan distance to the points is least."""
    u = [x + y for x, y in points]
    v = [x - y for x, y in points]
    uc = (min(u) + max(u)) / 2
    vc = (min(v) + max(v)) / 2
    return ((uc + vc) / 2, (uc - vc) / 2)


def nearest(points, target):
    return min(points, key=lambda p: manhattan(p, target))


class Grid:
    """Points binned in squares, for nearest-point queries within a radius."""

    def __init__(self, points, size):
        self.size = size
        self.bins = collections.defaultdict(list)
        for index, (x, y) in enumerate(points):
            self.bins[(int(x // size), int(y // size))].append(index)
        self.points = points

    def within(self, target, radius):
        span = int(math.ceil(radius / self.size))
        bx, by = int(target[0] // self.size), int(target[1] // self.size)
        for i in range(bx - span, bx + span + 1):
            for j in range(by - span, by + span + 1):
                for index in self.bins.get((i, j), ()):
                    if manhattan(self.points[index], target) <= radius:
                        yield index


def nearest_distances(cells, centres):
    """Distance from each cell to the nearest centre."""
    grid = Grid(centres, TILE)
    result = []
    for cell in cells:
        best = math.inf
        radius = TILE
        while best == math.inf and radius < 1e5:
            for index in grid.within(cell, radius):
                best = min(best, manhattan(cell, centres[index]))
            radius *= 2
        result.append(best)
    return result


def inside(point, boxes):
    return any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in boxes)


def free_samples(core, macros):
    """Points on a SAMPLE um grid over the core, macros aside: every place
    where a cell can stand lies within SAMPLE um (Manhattan) of one."""
    x0, y0, x1, y1 = core
    points = []
    y = y0 + SAMPLE / 2
    while y < y1:
        x = x0 + SAMPLE / 2
        while x < x1:
            if not inside((x, y), macros):
                points.append((x, y))
            x += SAMPLE
        y += SAMPLE
    return points


def lattice_groups(points, placeable, standable, snap):
    """Groups that bring every point within the aim.

    A Manhattan circle is a square in the coordinates u = x + y and
    v = x - y, so squares of side twice the aim in those coordinates tile the
    plane with circles of the aim. Each square that holds points gets a group
    at the centre of its points' extent, which is within the aim of all of
    them; of the lattice's offsets, the one that needs the fewest groups is
    taken. A centre where a group cannot stand moves to the nearest point of
    its square where one can.
    """
    side = 2 * AIM
    best = None
    steps = 8
    for i in range(steps):
        for j in range(steps):
            offset_u, offset_v = side * i / steps, side * j / steps
            squares = collections.defaultdict(list)
            for x, y in points:
                squares[(int((x + y - offset_u) // side), int((x - y - offset_v) // side))].append((x, y))
            if best is None or len(squares) < len(best):
                best = squares
    groups = []
    for key in sorted(best, key=lambda k: (k[0] - k[1], k[0] + k[1])):
        members = best[key]
        point = minimax_centre(members)
        if not placeable(point):
            candidates = [m for m in members if placeable(m)] or [m for m in members if standable(m)]
            point = nearest(candidates, point) if candidates else snap(point)
        groups.append(["", point, False, "lattice"])
    return groups


def plan(args):
    cells = []
    names = []
    synthesized = synthesized_names(args.netlist)
    for line in open(args.cells):
        name, x, y = line.rstrip("\n").split("\t")[:3]
        if name.replace("\\", "") in synthesized:
            names.append(name.replace("\\", ""))
            cells.append((float(x), float(y)))
    macros = []
    blockages = []
    for line in open(args.macros):
        kind, *box = line.rstrip("\n").split("\t")
        (blockages if kind == "blockage" else macros).append(tuple(float(v) for v in box))
    core = tuple(float(v) for v in args.core)

    # A group stands where its rows fit: clear of the core's edge and the
    # macros by half its size. It may stand in the channels between macros,
    # whose placement blockages only keep the first placement out, but only
    # where no other place serves.
    grown = [(x0 - GROUP_X, y0 - GROUP_Y, x1 + GROUP_X, y1 + GROUP_Y) for x0, y0, x1, y1 in macros]
    grown_blockages = [(x0 - GROUP_X, y0 - GROUP_Y, x1 + GROUP_X, y1 + GROUP_Y) for x0, y0, x1, y1 in blockages]

    def standable(point):
        return (core[0] + GROUP_X <= point[0] <= core[2] - GROUP_X
                and core[1] + GROUP_Y <= point[1] <= core[3] - GROUP_Y and not inside(point, grown))

    def placeable(point):
        return standable(point) and not inside(point, grown_blockages)

    # Cells move after this stage: on a layout of release 2.0.1's netlist,
    # repair moved SRAM input drivers by up to 290 um to the macros' pins, and
    # put a cell in a hole of the logic 131 um from any placed cell. So the
    # groups cover every place where a cell can stand within NEAR um of a
    # placed synthesized cell or NEAR_PIN um of a connected macro pin.
    pins = []
    for line in open(args.macro_pins):
        _, x, y = line.rstrip("\n").split("\t")
        pins.append((float(x), float(y)))
    samples = free_samples(core, macros)
    points = [p for p, d, e in zip(samples, nearest_distances(samples, cells), nearest_distances(samples, pins))
              if d <= NEAR or e <= NEAR_PIN]
    # A group stands where cells may be placed: not in a blockage
    standing = [p for p in samples if standable(p)]
    standing_grid = Grid(standing, TILE)

    def snap(point):
        radius = SAMPLE * 2
        while True:
            found = list(standing_grid.within(point, radius))
            if found:
                return min((standing[i] for i in found), key=lambda p: (manhattan(p, point), p))
            radius *= 2

    groups = lattice_groups(points, placeable, standable, snap)
    # Further groups where a point is still farther than the aim from every
    # group: at the centre of the uncovered points around the farthest one
    unreachable = set()
    while True:
        distances = nearest_distances(points, [g[1] for g in groups])
        uncovered = [(d, p) for p, d in zip(points, distances) if d > AIM and p not in unreachable]
        if not uncovered:
            break
        far = max(uncovered)[1]
        around = [p for _, p in uncovered if manhattan(p, far) <= AIM]
        point = minimax_centre(around)
        if not placeable(point) or manhattan(point, far) > AIM:
            candidates = [p for p in around if placeable(p)] or [p for p in around if standable(p)]
            point = nearest(candidates, point) if candidates else snap(far)
        if manhattan(point, far) > AIM:
            unreachable.add(far)
            continue
        groups.append(["", point, False, "fill-in"])
    for index, group in enumerate(groups):
        group[0] = f"g{index:02d}"
    # Own groups: at the unit's cell nearest to the unit's centroid
    for group, prefix, falling in OWN_GROUPS:
        members = [c for n, c in zip(names, cells) if n.startswith(prefix)]
        if not members:
            sys.exit(f"spare plan: no cell of {prefix} for group {group}")
        cx = sum(x for x, _ in members) / len(members)
        cy = sum(y for _, y in members) / len(members)
        groups.append([group, nearest(members, (cx, cy)), falling, prefix.rstrip(".")])
    with open(args.out, "w") as out:
        for group, (x, y), falling, kind in groups:
            out.write(f"{group}\t{x:.3f}\t{y:.3f}\t{int(falling)}\t{kind}\n")
    worst = max(nearest_distances(points, [g[1] for g in groups]))
    cells_worst = max(nearest_distances(cells, [g[1] for g in groups]))
    print(f"spare plan: {len(groups)} groups over {len(points)} free points of the core, farthest point "
          f"{worst:.1f} um and farthest synthesized cell {cells_worst:.1f} um from a group; "
          f"{len(unreachable)} points beyond the aim of any place for a group")


def synthesized_names(netlist):
    """Instance names of the standard cells of a netlist."""
    names = set()
    pattern = re.compile(r"\s*(sky130_fd_sc_hd__\S+)\s+(\\\S+|\S+)\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if match:
            names.add(match.group(2).lstrip("\\"))
    if not names:
        sys.exit(f"{netlist}: no standard cell read")
    return names



def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("plan")
    p.add_argument("--cells", required=True, help="name, x and y in um of each functional cell, tab-separated")
    p.add_argument("--macros", required=True, help="name (or 'blockage') and box in um of each macro, tab-separated")
    p.add_argument("--macro-pins", required=True, help="name, x and y in um of each connected macro pin")
    p.add_argument("--core", nargs=4, required=True, help="the core's box in um")
    p.add_argument("--netlist", required=True, help="the synthesized netlist, whose cells the groups serve")
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    plan(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
