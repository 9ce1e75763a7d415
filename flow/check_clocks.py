"""Holds the clock trees of a stage to the specification's skew and insertion targets."""

import argparse
import re
import sys
from pathlib import Path

# Specification, Targets: skew within each domain, and core_clk insertion
# from the clock switch inputs in both rate modes, at the slow corner
MAX_SKEW_NS = 0.6
MAX_INSERTION_NS = 3.5
RATE_MODES = ("high_rate", "low_rate")


def read_report(path):
    clocks, insertion = {}, None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and re.fullmatch(r"\d+", fields[1]):
            clocks[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]), float(fields[4]))
        found = re.match(r"core_clk insertion from (\S+): ([-\d.]+) to ([-\d.]+) ns", line)
        if found:
            insertion = (found[1], float(found[2]), float(found[3]))
    return clocks, insertion


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="a stage's report folder, with clocks_MODE_CORNER.txt")
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW_NS)
    parser.add_argument("--max-insertion", type=float, default=MAX_INSERTION_NS)
    args = parser.parse_args()

    failures = 0
    reports = sorted(Path(args.folder).glob("clocks_*_slow.txt"))
    modes = {path.name[len("clocks_"):-len("_slow.txt")] for path in reports}
    for mode in RATE_MODES:
        if mode not in modes:
            print(f"FAIL  {mode}: no clock report")
            failures += 1
    for path in reports:
        mode = path.name[len("clocks_"):-len("_slow.txt")]
        clocks, insertion = read_report(path)
        if not clocks:
            print(f"FAIL  {mode}: no clock in {path}")
            failures += 1
        for name, (sinks, earliest, latest, spread) in sorted(clocks.items()):
            passed = spread <= args.max_skew
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'}  {mode} {name}: {sinks} sinks, "
                  f"latency {earliest:.3f} to {latest:.3f} ns, skew {spread:.3f} ns (at most {args.max_skew})")
        if mode in RATE_MODES:
            if insertion is None:
                print(f"FAIL  {mode}: no core_clk insertion in {path}")
                failures += 1
                continue
            source, first, last = insertion
            passed = last <= args.max_insertion
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'}  {mode} core_clk insertion from {source}: "
                  f"{first:.3f} to {last:.3f} ns (at most {args.max_insertion})")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
