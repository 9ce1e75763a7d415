#!/usr/bin/env python3
"""Idle against sustained standard-cell power, from two power reports; SRAM macros are left out."""

import argparse
import re
import sys
from pathlib import Path

# Idle standard-cell power at most 15% of a coarse search's
LIMIT = 0.15
GROUPS = ("Sequential", "Combinational", "Clock")
NUMBER = r"([-+\d.eE]+)"


def read_report(path):
    text = path.read_text()
    groups = {}
    for name in GROUPS + ("Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.M)
        if not match:
            raise ValueError(f"{path}: no {name} row")
        groups[name] = float(match.group(4))

    # Power that rests on default activities for more than a tenth of the
    # pins says little about idle, so such a report fails
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated or int(annotated.group(1)) == 0:
        raise ValueError(f"{path}: no activity annotated")
    if int(unannotated.group(1)) > 0.1 * int(annotated.group(1)):
        raise ValueError(f"{path}: {unannotated.group(1)} pins without activity")
    notes = {key: value for key, value in re.findall(r"^(activity|parasitics|cells) (.*)$", text, re.M)}
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    return groups, cells, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, type=Path)
    parser.add_argument("--sustained", required=True, type=Path)
    args = parser.parse_args()

    try:
        idle, idle_cells, idle_notes = read_report(args.idle)
        sustained, sustained_cells, sustained_notes = read_report(args.sustained)
    except (OSError, ValueError) as error:
        print(f"IDLE POWER FAIL: {error}")
        return 1

    print(f"{'group':<22} {'idle mW':>10} {'sustained mW':>13}")
    for name in GROUPS + ("Macro (left out)",):
        key = name.split()[0]
        print(f"{name:<22} {1e3 * idle[key]:>10.3f} {1e3 * sustained[key]:>13.3f}")
    print(f"{'standard cells':<22} {1e3 * idle_cells:>10.3f} {1e3 * sustained_cells:>13.3f}")
    print(f"cell library: {idle_notes.get('cells', 'unknown')}, parasitics: {idle_notes.get('parasitics', 'unknown')}")

    ratio = idle_cells / sustained_cells if sustained_cells > 0 else float("inf")
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"IDLE POWER {verdict}: idle is {100 * ratio:.1f}% of sustained standard-cell power, "
          f"limit {100 * LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
