#!/usr/bin/env python3
"""Idle against sustained standard-cell power from two power reports, or the hand-off power table from several."""

import argparse
import re
import sys
from pathlib import Path

# Idle standard-cell power at most 15% of a coarse search's
LIMIT = 0.15

# Release 2.0: the sustained search and idle against release 1.2.1 at tt
# (49.1 and 4.80 mW of standard cells, run signoff_05), 10% less and no more
SUSTAINED_MAX_W = 44.0e-3
IDLE_MAX_W = 4.80e-3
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


def read_srams(path, core_clock, sram_watts):
    """SRAM power of one report: the specification's figure for every cycle in
    which an SRAM is clocked, and its view's leakage for the rest."""
    text = path.read_text()
    ports = {name: float(value) for name, value in re.findall(rf"^clock_port (\S+) {NUMBER}$", text, re.M)}
    if ports.get(core_clock, 0.0) <= 0.0:
        raise ValueError(f"{path}: no activity of the core clock's port {core_clock}")
    clocked = {}
    for pin, value in re.findall(rf"^sram_clock (\S+) {NUMBER}$", text, re.M):
        instance = pin.rsplit("/", 1)[0]
        clocked[instance] = max(clocked.get(instance, 0.0), float(value) / ports[core_clock])

    # Rows of the report by instance, whose names have their brackets escaped
    leakage = {}
    for match in re.finditer(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)$", text, re.M):
        leakage[match.group(5).replace("\\", "")] = float(match.group(3))
    if not clocked or set(clocked) != set(leakage):
        raise ValueError(f"{path}: {len(clocked)} SRAM clocks against {len(leakage)} SRAM power rows")
    power = 0.0
    for instance, share in clocked.items():
        share = min(share, 1.0)
        power += share * sram_watts + (1.0 - share) * leakage[instance]
    return len(clocked), sum(min(share, 1.0) for share in clocked.values()), power


# The power reports give three significant figures
def milliwatts(watts):
    return f"{1e3 * watts:#.3g}"


def power_table(paths, table, core_clock, sram_watts, sram_count):
    rows = {}
    for path in paths:
        groups, cells, notes = read_report(path)
        window = Path(notes.get("activity", "")).stem
        corner = notes.get("cells", "").removeprefix("sky130_fd_sc_hd__").removesuffix(".lib")
        if not window or not corner:
            raise ValueError(f"{path}: no activity or cell library named")
        count, clocked, srams = read_srams(path, core_clock, sram_watts)
        if count != sram_count:
            raise ValueError(f"{path}: {count} SRAMs, expected {sram_count}")
        rows[window, corner] = (groups, cells, clocked, srams, notes)

    lines = [f"{'window':<10} {'corner':<13} {'sequential':>10} {'combinational':>13} {'clock':>6} "
             f"{'cells':>6} {'clocked':>7} {'srams':>6} {'views':>6} {'total':>6}"]
    for (window, corner), (groups, cells, clocked, srams, notes) in rows.items():
        lines.append(f"{window:<10} {corner:<13} {milliwatts(groups['Sequential']):>10} "
                     f"{milliwatts(groups['Combinational']):>13} {milliwatts(groups['Clock']):>6} "
                     f"{milliwatts(cells):>6} {clocked:>7.2f} {milliwatts(srams):>6} "
                     f"{milliwatts(groups['Macro']):>6} {milliwatts(cells + srams):>6}")
    lines.append("mW; clocked: SRAMs counted by the share of the window in which their clock runs; "
                 f"srams: {1e3 * sram_watts:g} mW an SRAM while clocked, else its view's leakage; "
                 "views: the SRAM views' own figure; total: cells and srams")
    for corner in dict.fromkeys(corner for _, corner in rows):
        if ("idle", corner) in rows and ("sustained", corner) in rows:
            ratio = rows["idle", corner][1] / rows["sustained", corner][1]
            lines.append(f"idle is {100 * ratio:.1f}% of sustained standard-cell power at {corner}")
    first = next(iter(rows.values()))[4]
    lines.append(f"parasitics: {first.get('parasitics', 'unknown')}")
    text = "\n".join(lines) + "\n"
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", type=Path)
    parser.add_argument("--sustained", type=Path)
    parser.add_argument("--table", type=Path, help="write the hand-off power table of REPORTS here")
    parser.add_argument("--core-clock", default="pll_clk", help="port of the core clock in the reports' mode")
    parser.add_argument("--sram-mw", type=float, default=4.0, help="power of one clocked SRAM")
    parser.add_argument("--sram-count", type=int, default=10)
    parser.add_argument("reports", nargs="*", type=Path)
    args = parser.parse_args()

    if args.table:
        try:
            if not args.reports:
                raise ValueError("no power report given")
            power_table(args.reports, args.table, args.core_clock, 1e-3 * args.sram_mw, args.sram_count)
        except (OSError, ValueError) as error:
            print(f"POWER TABLE FAIL: {error}")
            return 1
        return 0
    if not args.idle or not args.sustained:
        parser.error("--idle and --sustained are needed without --table")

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

    # The release's own power targets hold at the typical corner only
    corner = idle_notes.get("cells", "")
    if corner != sustained_notes.get("cells", "") or "tt_025C_1v80" not in corner:
        print(f"POWER TARGETS FAIL: the reports are not both at tt_025C_1v80 ({corner})")
        return 1
    targets = "PASS" if sustained_cells <= SUSTAINED_MAX_W and idle_cells <= IDLE_MAX_W else "FAIL"
    print(f"POWER TARGETS {targets}: sustained {1e3 * sustained_cells:.2f} mW (at most "
          f"{1e3 * SUSTAINED_MAX_W:.1f}), idle {1e3 * idle_cells:.2f} mW (at most {1e3 * IDLE_MAX_W:.2f})")
    return 0 if verdict == "PASS" and targets == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
