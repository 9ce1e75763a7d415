#!/usr/bin/env python3
"""Try the best sets of a PLL path search on routed wires.

The router moves each net that it routes again by a few ps of distortion,
more than the timer's search can foresee. Each trial therefore runs one
round of the duty-cycle ECO with one set (make duty-trial), extracts both
corners and sums the path's delays in the SDF that the simulation would
read. The trials run side by side,
best predicted set first, until one lands within the target at every
corner. The output is the trials' table and the best set's ECO table.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import numpy

MEASURE_LINE = re.compile(r"^pll_clk at \S+ from the SDF: .* high pulse ([-+][\d.]+) ns$")
HISTORY_LINE = re.compile(r"^trial \d+: predicted ([-+.\d]+), ([-+.\d]+) ps, routed ([-+.\d]+), ([-+.\d]+) ps$")


def fail(message):
    print(f"DUTY TRIALS FAIL: {message}")
    sys.exit(1)


def read_ranked(path):
    names = corners = layout = None
    sets = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if line.startswith("# instances "):
                names = fields[2:]
            elif line.startswith("# corners "):
                corners = fields[2:]
            elif line.startswith("# layout "):
                layout = tuple(fields[2:])
            elif fields:
                if names is None or corners is None or len(fields) != len(names) + len(corners):
                    fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
                try:
                    figures = [float(value) for value in fields[len(names):]]
                except ValueError:
                    fail(f"{path}:{number}: unparsed figures: {line.rstrip()}")
                sets.append((tuple(fields[:len(names)]), figures))
    if names is None or layout is None or len(layout) != len(names):
        fail(f"{path}: no header or no layout line")
    return names, corners, layout, sets


def measured(folder, corner):
    """The pll_clk path's distortion in ps, from the trial's SDF."""
    path = os.path.join(folder, f"measure_{corner}.txt")
    if not os.path.exists(path):
        fail(f"{folder}: no figure at {corner}")
    with open(path) as stream:
        for line in stream:
            match = MEASURE_LINE.match(line)
            if match:
                return round(1000 * float(match.group(1)), 2)
    fail(f"{path}: no pll_clk line")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ranked", required=True)
    parser.add_argument("--start", required=True, help="the database that the search read")
    parser.add_argument("--work", required=True)
    parser.add_argument("--trial", required=True, help="make command of one trial, without its variables")
    parser.add_argument("--trials", type=int, default=60)
    parser.add_argument("--first", type=int, default=1, help="the first of the ranked sets to try")
    parser.add_argument("--parallel", type=int, default=3)
    parser.add_argument("--learn", type=int, default=20, help="trials in best predicted order before the shift is learnt")
    parser.add_argument("--history", nargs="*", default=[], help="logs of earlier trials on the same start database")
    parser.add_argument("--target-ps", type=float, default=0.05)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chosen", required=True)
    parser.add_argument("--changed-only", action="store_true",
                        help="list only the changed instances, so that the round routes only their nets again")
    args = parser.parse_args()

    names, corners, layout, sets = read_ranked(args.ranked)
    width = len(names)
    candidates = [(cells, figures) for cells, figures in sets if cells != layout][args.first - 1:args.first - 1 + args.trials]
    if not candidates:
        fail("no set to try")
    os.makedirs(args.work, exist_ok=True)

    def trial(number, cells):
        folder = os.path.join(args.work, f"trial{number:03d}")
        if all(os.path.exists(os.path.join(folder, f"measure_{corner}.txt")) for corner in corners):
            return [measured(folder, corner) for corner in corners]
        os.makedirs(folder, exist_ok=True)
        table = os.path.join(folder, "cells.txt")
        with open(table, "w") as stream:
            for name, cell, old in zip(names, cells, layout):
                if cell != old or not args.changed_only:
                    stream.write(f"{name} {cell} {old}\n")
        command = f"{args.trial} TRIAL_IN={args.start} TRIAL_CELLS={table} TRIAL_DIR={folder}"
        with open(os.path.join(folder, "make.log"), "w") as log:
            status = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
        if status != 0:
            fail(f"trial {number} failed (status {status}); see {folder}/make.log")
        return [measured(folder, corner) for corner in corners]

    # Once some trials are in, the rest are taken in order of how likely
    # their prediction lands at zero after the router's shift, whose mean
    # and covariance over the corners are learnt from the trials so far
    # and from earlier trials' logs
    history = []
    for path in args.history:
        with open(path) as stream:
            for line in stream:
                match = HISTORY_LINE.match(line)
                if match:
                    values = [float(value) for value in match.groups()]
                    half = len(values) // 2
                    history.append([routed - predicted for predicted, routed in zip(values[:half], values[half:])])

    def order(waiting, results):
        shifts = history + [[routed - predicted for predicted, routed in zip(predicted_values, figures)]
                            for _, _, predicted_values, figures in results]
        if len(shifts) < args.learn:
            return sorted(waiting)
        mean = numpy.mean(shifts, axis=0)
        inverse = numpy.linalg.inv(numpy.cov(numpy.array(shifts).T) + 0.01 * numpy.eye(len(corners)))

        def distance(index):
            offset = numpy.array(candidates[index][1]) + mean
            return float(offset @ inverse @ offset)
        return sorted(waiting, key=distance)

    results = []
    waiting = list(range(len(candidates)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = {}
        while waiting and len(futures) < args.parallel:
            index = waiting.pop(0)
            futures[pool.submit(trial, index + args.first, candidates[index][0])] = index
        while futures:
            done, _ = concurrent.futures.wait(futures, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                number = futures.pop(future)
                figures = future.result()
                results.append((number, candidates[number][0], candidates[number][1], figures))
                print(f"trial {number + args.first}: predicted " + ", ".join(f"{value:+.2f}" for value in candidates[number][1])
                      + " ps, routed " + ", ".join(f"{value:+.2f}" for value in figures) + " ps", flush=True)
            landed = any(max(abs(value) for value in figures) <= args.target_ps for _, _, _, figures in results)
            waiting = order(waiting, results)
            while not landed and waiting and len(futures) < args.parallel:
                index = waiting.pop(0)
                futures[pool.submit(trial, index + args.first, candidates[index][0])] = index

    results.sort(key=lambda result: (max(abs(value) for value in result[3]), result[0]))
    labels = ["trial"] + [f"{corner} predicted" for corner in corners] + [f"{corner} routed" for corner in corners]
    lines = [
        "Generated by scripts/duty_cycle_trials.py. Do not edit.",
        f"Duty-cycle distortion at the switch output, ps, predicted on the wires of {args.start}",
        "and timed after one round of the ECO routed the path again",
        "",
        "  ".join(labels) + "  cells",
    ]
    for number, cells, predicted, figures in results:
        lines.append(f"{number + args.first:5d}  " + "  ".join(f"{value:+.2f}" for value in predicted + figures) + "  " + " ".join(cells))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    number, cells, predicted, figures = results[0]
    with open(args.chosen, "w") as stream:
        stream.write(f"# Generated by scripts/duty_cycle_trials.py (trial {number + args.first}): instance, cell, and the cell before\n")
        for name, cell, old in zip(names, cells, layout):
            if cell != old or not args.changed_only:
                stream.write(f"{name} {cell} {old}\n")
    print(f"{len(results)} trials; the best, trial {number + args.first}, gives " + ", ".join(f"{value:+.2f}" for value in figures) + " ps")


if __name__ == "__main__":
    main()
