#!/usr/bin/env python3
"""reStructuredText tables of power by unit and kind, from the summaries of scripts/power_units.py."""

import argparse
import json
import sys
from pathlib import Path

KIND_TITLES = {"sequential": "Sequential", "clock": "Clock", "combinational": "Combinational", "macro": "Macro"}
WINDOW_TITLES = {"idle": "Idle", "sustained": "Sustained", "fine": "Fine"}


def number(value):
    return f"{value:.3f}" if abs(value) >= 0.0005 else "0"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--note", required=True, help="first line, naming the command that made the file")
    args = parser.parse_args()

    runs = [json.loads(path.read_text()) for path in args.summaries]
    failed = [f"{run['window']} {run['corner']}" for run in runs if not all(check["pass"] for check in run["checks"])]
    if failed:
        print(f"POWER TABLES FAIL: the units do not add up to the analysis in {', '.join(failed)}")
        return 1

    lines = [f".. {args.note}", ""]

    # Windows
    rows = []
    seen = set()
    for run in runs:
        if run["window"] in seen:
            continue
        seen.add(run["window"])
        figures = run["window_figures"]
        length = figures["end_ns"] - figures["start_ns"]
        constraints = next(line.split()[1] for line in run["source"] if line.startswith("constraints "))
        stopped = [line.split()[1] for line in run["source"] if line.startswith("stopped_clock ")]
        rows.append([WINDOW_TITLES.get(run["window"], run["window"]), Path(constraints).stem,
                     ", ".join(stopped) or "none",
                     str(figures["start_ns"]), str(figures["end_ns"]), str(length),
                     f"{length / run['block_ns']:.2f}"])
    lines += list_table("Activity windows", ["Window", "Mode", "Stopped clocks", "Start (ns)", "End (ns)", "Length (ns)", "Blocks"], rows)

    # Unit by kind, for each window and corner
    for run in runs:
        kinds = run["kinds"]
        total = run["groups_mw"]["total"]
        rows = []
        for unit in run["units"]:
            power = run["power_mw"][unit]
            unit_total = sum(power.values())
            rows.append([unit, str(run["cells"].get(unit, 0))] + [number(power[kind]) for kind in kinds]
                        + [number(unit_total), f"{100 * unit_total / total:.1f}"])
        rows.append(["All units", str(sum(run["cells"].values()))]
                    + [number(sum(run["power_mw"][unit][kind] for unit in run["units"])) for kind in kinds]
                    + [number(sum(sum(power.values()) for power in run["power_mw"].values())), "100.0"])
        title = f"{WINDOW_TITLES.get(run['window'], run['window'])} window, {run['corner']}, power by unit and kind (mW)"
        header = ["Unit", "Cells"] + [KIND_TITLES[kind] for kind in kinds] + ["Total", "Share (%)"]
        lines += list_table(title, header, rows)

    # Units against the analysis's own groups
    rows = []
    for run in runs:
        checks = {check["kind"]: check for check in run["checks"]}
        worst = max(run["checks"], key=lambda check: check["error"])
        rows.append([WINDOW_TITLES.get(run["window"], run["window"]), run["corner"],
                     number(checks["total"]["units_mw"]), number(checks["total"]["analysis_mw"]),
                     f"{100 * worst['error']:.4f} ({worst['kind']})"])
    lines += list_table("Sum of the units against the power analysis's group totals",
                        ["Window", "Corner", "Units (mW)", "Analysis (mW)", "Largest difference of a group (%)"], rows)

    args.out.write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
