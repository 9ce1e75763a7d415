#!/usr/bin/env python3
"""Search the cells of the PLL path for the least duty-cycle distortion.

Each round times, at every corner, each single change of one instance's
cell from the best set so far, then the sets of up to four such changes
whose summed effects come nearest to zero at both corners. The corners'
commands (scripts/pll_path_swaps.tcl with SWAP_LIST and SWAP_TABLE taken
from the environment) run side by side. The result is a table of the best
sets and the chosen set, with each corner's figure from the timer on the
routed wires of the layout that was read.
"""

import argparse
import itertools
import os
import subprocess
import sys


def fail(message):
    print(f"PLL SEARCH FAIL: {message}")
    sys.exit(1)


def evaluate(corners, work, name, sets, width):
    """Distortion in ps of each set at each corner, and the layout's own."""
    listing = os.path.join(work, f"{name}.sets")
    with open(listing, "w") as stream:
        for cells in sets:
            stream.write(" ".join(cells) + "\n")
    runs = []
    for corner, command in corners:
        table = os.path.join(work, f"{name}_{corner}.txt")
        if os.path.exists(table):
            os.remove(table)
        environment = dict(os.environ, SWAP_LIST=listing, SWAP_TABLE=table)
        log = open(os.path.join(work, f"{name}_{corner}.log"), "w")
        runs.append((corner, table, log, subprocess.Popen(command, shell=True, env=environment, stdout=log, stderr=subprocess.STDOUT)))
    figures = {}
    layout = {}
    for corner, table, log, process in runs:
        status = process.wait()
        log.close()
        if status != 0:
            fail(f"{corner}: the timer's run failed (status {status}); see {log.name}")
        if not os.path.exists(table):
            fail(f"{corner}: no table from the timer's run")
        rows = []
        with open(table) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if len(fields) != width + 4 or fields[0] not in ("layout", "set"):
                    fail(f"{table}:{number}: unparsed line: {line.rstrip()}")
                try:
                    distortion = float(fields[-1])
                except ValueError:
                    fail(f"{table}:{number}: unparsed figure: {line.rstrip()}")
                if fields[0] == "layout":
                    layout[corner] = (tuple(fields[1:width + 1]), distortion)
                else:
                    rows.append((tuple(fields[1:width + 1]), distortion))
        if [cells for cells, _ in rows] != list(sets):
            fail(f"{corner}: the table does not list the sets that were asked for")
        for cells, distortion in rows:
            figures.setdefault(cells, {})[corner] = distortion
    return figures, layout


SHIFTS = {}


def worse(values):
    """The larger distance from zero, after the router's expected shift."""
    return max(abs(value + SHIFTS.get(corner, 0.0)) for corner, value in values.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instance", nargs=2, action="append", metavar=("NAME", "CELLS"), required=True,
                        help="an instance and its candidate cells, comma-separated")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "COMMAND"), required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--changes", type=int, default=4, help="single changes combined at most")
    parser.add_argument("--tries", type=int, default=400, help="combined sets timed each round")
    parser.add_argument("--target-ps", type=float, default=0.05)
    parser.add_argument("--show", type=int, default=20)
    parser.add_argument("--shift", nargs=2, action="append", default=[], metavar=("CORNER", "PS"),
                        help="the router's mean shift at a corner, learnt from trials, added before ranking")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chosen", required=True)
    parser.add_argument("--ranked", help="every timed set, best first, for trials on routed wires")
    args = parser.parse_args()

    for corner, value in args.shift:
        SHIFTS[corner] = float(value)
    names = [name for name, _ in args.instance]
    choices = [cells.split(",") for _, cells in args.instance]
    width = len(names)
    corners = [(name, command) for name, command in args.corner]
    os.makedirs(args.work, exist_ok=True)

    # The layout's own cells first, from the timer's layout line
    _, layout = evaluate(corners, args.work, "layout", [tuple(cell[0] for cell in choices)], width)
    own = {layout[corner][0] for corner, _ in corners}
    if len(own) != 1:
        fail("the corners read different cells for the layout")
    own = own.pop()
    for name, cell, cells in zip(names, own, choices):
        if cell not in cells:
            fail(f"{name}: the layout's cell {cell} is not among the candidates")
    timed = {own: {corner: layout[corner][1] for corner, _ in corners}}
    best = own

    for number in range(1, args.rounds + 1):
        if worse(timed[best]) <= args.target_ps:
            break
        singles = []
        for index, cells in enumerate(choices):
            for cell in cells:
                if cell != best[index]:
                    singles.append((index, cell, best[:index] + (cell,) + best[index + 1:]))
        figures, _ = evaluate(corners, args.work, f"round{number}_singles", [cells for _, _, cells in singles], width)
        timed.update(figures)
        base = timed[best]
        effects = [(index, cell, {corner: figures[cells][corner] - base[corner] for corner, _ in corners})
                   for index, cell, cells in singles]

        # Summed effects of up to N changes on distinct instances
        predicted = []
        for count in range(2, args.changes + 1):
            for group in itertools.combinations(effects, count):
                if len({index for index, _, _ in group}) < count:
                    continue
                values = {corner: base[corner] + sum(effect[corner] for _, _, effect in group) for corner, _ in corners}
                cells = list(best)
                for index, cell, _ in group:
                    cells[index] = cell
                predicted.append((worse(values), tuple(cells)))
        predicted.sort()
        tries = []
        for _, cells in predicted:
            if cells not in timed and cells not in tries:
                tries.append(cells)
            if len(tries) >= args.tries:
                break
        if tries:
            figures, _ = evaluate(corners, args.work, f"round{number}_sets", tries, width)
            timed.update(figures)
        leader = min(timed, key=lambda cells: (worse(timed[cells]), sum(a != b for a, b in zip(cells, own))))
        print(f"round {number}: {len(singles)} single changes, {len(tries)} combined sets; best "
              + ", ".join(f"{corner} {timed[leader][corner]:+.2f}" for corner, _ in corners) + " ps")
        if worse(timed[leader]) >= worse(timed[best]):
            break
        best = leader

    ranked = sorted(timed, key=lambda cells: (worse(timed[cells]), sum(a != b for a, b in zip(cells, own))))
    labels = names + [corner for corner, _ in corners] + ["worse"]
    widths = [max(len(label), 10) for label in labels]

    def row(cells):
        figures = [timed[cells][corner] for corner, _ in corners]
        texts = list(cells) + [f"{value:+.2f}" for value in figures] + [f"{worse(timed[cells]):.2f}"]
        return "  ".join(f"{text:<{size}}" for text, size in zip(texts, widths))

    lines = [
        "Generated by scripts/pll_path_search.py with scripts/pll_path_swaps.tcl. Do not edit.",
        "Duty-cycle distortion at the switch output, ps (a plus sign stretches the high pulse),",
        "on the routed wires of the layout that was read",
        "",
        "  ".join(f"{label:<{size}}" for label, size in zip(labels, widths)),
        row(own) + "  (this layout)",
    ]
    lines += [row(cells) for cells in ranked[:args.show]]
    lines.append("")
    lines.append(f"{len(timed)} sets timed; the best gives {worse(timed[ranked[0]]):.2f} ps at the worse corner")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if args.ranked:
        with open(args.ranked, "w") as stream:
            stream.write("# instances " + " ".join(names) + "\n")
            stream.write("# corners " + " ".join(corner for corner, _ in corners) + "\n")
            stream.write("# layout " + " ".join(own) + "\n")
            for cells in ranked:
                stream.write(" ".join(cells) + " " + " ".join(f"{timed[cells][corner]:+.2f}" for corner, _ in corners) + "\n")
    chosen = ranked[0]
    with open(args.chosen, "w") as stream:
        stream.write("# Generated by scripts/pll_path_search.py: instance, cell, and the layout's cell\n")
        for name, cell, old in zip(names, chosen, own):
            stream.write(f"{name} {cell} {old}\n")
    print("\n".join(lines[4:7]))
    print(lines[-1])


if __name__ == "__main__":
    main()
