#!/usr/bin/env python3
"""Tables of the integration notes as reStructuredText, from the final layout's reports."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

import check_clocks
import pin_table
import power_ratio
import spare_plan

CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}


def list_table(title, header, rows):
    if not rows:
        raise ValueError(f"{title}: no rows")
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        if len(row) != len(header):
            raise ValueError(f"{title}: row {row} has {len(row)} cells, header {len(header)}")
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def matching_lines(path, pattern, count):
    found = re.findall(pattern, path.read_text(), re.M)
    if len(found) != count:
        raise ValueError(f"{path}: {len(found)} lines of the form {pattern!r}, expected {count}")
    return found


# Pins by edge and signal pins of the final DEF, and its supply straps
def pins(args):
    edges, signals, _ = pin_table.pin_tables(args.inputs[0])
    return [list_table(f"Edges of the die, run {args.run}", *edges),
            list_table(f"Signal pins, run {args.run}", *signals)]


def supplies(args):
    _, _, straps = pin_table.pin_tables(args.inputs[0])
    return [list_table(f"Supply pins, run {args.run}", *straps)]


# Clock insertion by pin, mode and group of sinks, with both corners side by
# side; a mode whose rows equal another's at both corners shares their row
def latency(args):
    path = args.inputs[0]
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("pin "):
        raise ValueError(f"{path}: no header line")
    rows = defaultdict(dict)
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 10:
            raise ValueError(f"{path}: short line {line!r}")
        pin, mode, corner, clock, sinks, count = fields[:6]
        early, late, mean = (float(value) for value in fields[6:9])
        if not count.isdigit() or int(count) == 0 or early > late:
            raise ValueError(f"{path}: bad line {line!r}")
        rows[pin, clock, sinks, mode][corner] = (int(count), early, late, mean)
    corners = list(CORNERS.values())
    merged = {}
    for (pin, clock, sinks, mode), by_corner in rows.items():
        if set(by_corner) != set(corners) or by_corner[corners[0]][0] != by_corner[corners[1]][0]:
            raise ValueError(f"{path}: {pin} {clock} {sinks} {mode} lacks a corner or changes its sink count")
        key = (pin, clock, sinks, tuple(by_corner[corner] for corner in corners))
        merged.setdefault(key, []).append(mode)
    if not merged:
        raise ValueError(f"{path}: no rows")
    order = list(dict.fromkeys(mode for _, _, _, mode in rows))
    table = []
    for (pin, clock, sinks, values), modes in sorted(
            merged.items(), key=lambda item: (item[0][0], min(map(order.index, item[1])), item[0][1], item[0][2])):
        row = [f"``{pin}``", ", ".join(sorted(modes, key=order.index)), f"``{clock}``",
               "registers" if sinks == "registers" else "SRAM clock pins", f"{values[0][0]:,}"]
        for _, early, late, mean in values:
            row += [f"{early:.3f} to {late:.3f}", f"{mean:.3f}"]
        table.append(row)
    header = ["Pin", "Mode", "Clock", "Sinks", "Count", "ss early to late (ns)", "ss mean (ns)",
              "ff early to late (ns)", "ff mean (ns)"]
    return [list_table(f"Clock insertion from the block's pins, run {args.run}", header, table)]


# core_clk insertion from the switch inputs, as the skew and insertion
# check reads it from the final stage's clock reports (clocks_MODE_CORNER.txt)
def insertion(args):
    reports = {path.stem.removeprefix("clocks_"): path for path in args.inputs}
    table = []
    for mode in check_clocks.RATE_MODES:
        cells = []
        source = None
        for corner in CORNERS:
            path = reports.get(f"{mode}_{corner}")
            if path is None:
                raise ValueError(f"no clock report of {mode} at the {corner} corner")
            clocks, found = check_clocks.read_report(path)
            if not clocks or found is None:
                raise ValueError(f"{path}: no clock rows or no core_clk insertion")
            if source not in (None, found[0]):
                raise ValueError(f"{path}: insertion from {found[0]}, not {source}")
            source = found[0]
            cells.append(f"{found[1]:.3f} to {found[2]:.3f}")
        table.append([f"``{mode}``", f"``{source}``"] + cells + [f"{check_clocks.MAX_INSERTION_NS:g}"])
    header = ["Mode", "From", "ss (ns)", "ff (ns)", "Limit at ss (ns)"]
    return [list_table(f"core_clk insertion from the clock switch inputs, run {args.run}", header, table)]


# Scan chains with the functional clocks of their flops, against the final
# stage's chain check
def chains(args):
    walk, check = args.inputs
    checked = {int(chain): (int(flops), int(latches))
               for chain, flops, latches in matching_lines(check, r"^PASS  chain (\d+): (\d+) flops and (\d+) lockup latches", args.chains)}
    if re.search(r"^FAIL", check.read_text(), re.M) or not re.search(r"^PASS  chains hold all \d+ scan flops", check.read_text(), re.M):
        raise ValueError(f"{check}: the chain check did not pass")
    lines = walk.read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "chain":
        raise ValueError(f"{walk}: no header line")
    table = []
    total_flops = total_latches = 0
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{walk}: bad line {line!r}")
        chain, scan_in, scan_out, flops, latches, domains = fields
        if checked.get(int(chain)) != (int(flops), int(latches)):
            raise ValueError(f"chain {chain}: {flops} flops and {latches} latches against {checked.get(int(chain))} in {check}")
        labels = []
        for domain in domains.split(", "):
            found = re.fullmatch(r"(\S+)( falling)? (\d+)", domain)
            if not found:
                raise ValueError(f"{walk}: bad clock domain {domain!r}")
            labels.append(f"``{found[1]}`` {found[3]}" + (" (falling edge)" if found[2] else ""))
        table.append([chain, f"``{scan_in}``", f"``{scan_out}``", f"{int(flops):,}", ", ".join(labels), latches])
        total_flops += int(flops)
        total_latches += int(latches)
    if len(table) != args.chains:
        raise ValueError(f"{walk}: {len(table)} chains, expected {args.chains}")
    table.append(["all", "", "", f"{total_flops:,}", "", str(total_latches)])
    header = ["Chain", "Scan in", "Scan out", "Flops", "Functional clocks, flops", "Lockup latches"]
    return [list_table(f"Scan chains, run {args.run}", header, table)]


# Power by window and corner, and the idle share of sustained
def power(args):
    rows = {}
    for path in args.inputs:
        groups, cells, notes = power_ratio.read_report(path)
        window = Path(notes.get("activity", "")).stem
        corner = notes.get("cells", "").removeprefix("sky130_fd_sc_hd__").removesuffix(".lib")
        if not window or not corner:
            raise ValueError(f"{path}: no activity or cell library named")
        count, _, srams = power_ratio.read_srams(path, args.core_clock, 1e-3 * args.sram_mw)
        if count != args.sram_count:
            raise ValueError(f"{path}: {count} SRAMs, expected {args.sram_count}")
        rows[window, corner] = (groups, cells, srams)
    corners = list(dict.fromkeys(corner for _, corner in rows))
    table = []
    for corner in corners:
        for window in ("idle", "sustained"):
            if (window, corner) not in rows:
                raise ValueError(f"no {window} report at {corner}")
            groups, cells, srams = rows[window, corner]
            table.append([window.capitalize(), corner] +
                         [power_ratio.milliwatts(groups[name]) for name in power_ratio.GROUPS] +
                         [power_ratio.milliwatts(value) for value in (cells, srams, cells + srams)])
    header = ["Window", "Corner", "Sequential (mW)", "Combinational (mW)", "Clock (mW)", "Standard cells (mW)",
              "SRAMs (mW)", "Total (mW)"]
    ratios = [[corner, f"{100 * rows['idle', corner][1] / rows['sustained', corner][1]:.1f}%",
               f"{100 * power_ratio.LIMIT:.0f}%"] for corner in corners]
    return [list_table(f"Power by window and corner, run {args.run}", header, table),
            list_table(f"Idle standard-cell power against sustained, run {args.run}",
                       ["Corner", "Idle share", "Limit"], ratios)]


# Worst slack of the hand-off views, as their read-back check found it
def views(args):
    path = args.inputs[0]
    text = path.read_text()
    summary = re.search(r"^check-views: (\d+) passed, (\d+) failed$", text, re.M)
    if not summary:
        raise ValueError(f"{path}: no summary line")
    if int(summary[2]) > 0:
        raise ValueError(f"{path}: {summary[2]} view checks failed")
    slacks = defaultdict(dict)
    for mode, kind, corner, value in re.findall(
            r"^PASS  SDC (\S+) slack (setup|hold) at (\S+) equals the mode's own\s+(-?[\d.]+) against", text, re.M):
        slacks[mode, corner][kind] = float(value)
    table = []
    for (mode, corner), values in slacks.items():
        if set(values) != {"setup", "hold"}:
            raise ValueError(f"{path}: {mode} at {corner} lacks a setup or hold slack")
        table.append([f"``{mode}``", corner, f"{values['setup']:+.3f}", f"{values['hold']:+.3f}"])
    if len(table) != args.views:
        raise ValueError(f"{path}: {len(table)} modes and corners, expected {args.views}")
    header = ["Mode", "Corner", "Setup slack (ns)", "Hold slack (ns)"]
    return [list_table(f"Worst slack of the hand-off views, {summary[1]} read-back checks passed, run {args.run}",
                       header, table)]


# Spare groups of the final layout: the mix, and every group's place, from
# the spare check's group table and the spare stage's plan
def spares(args):
    groups_table, plan, report = args.inputs
    text = report.read_text()
    if not re.search(r"^SPARES PASS", text, re.M):
        raise ValueError(f"{report}: the spare check did not pass")
    kinds = {}
    for line in plan.read_text().splitlines():
        group, _, _, falling, kind = line.split("\t")
        kinds[group] = (kind, falling == "1")
    rows = [line.split("\t") for line in groups_table.read_text().splitlines()[1:]]
    if not rows:
        raise ValueError(f"{groups_table}: no groups")
    count = len(rows)
    falling = sum(1 for g in rows if kinds[g[0]][1])
    mix_rows = []
    totals = {}
    for token, cell, per_group in spare_plan.MIX:
        total = per_group * count - (falling if token == "dff" else 0)
        totals[cell] = total
        mix_rows.append([f"``{cell}``", f"``spare_<group>_{token}<n>``", str(per_group), f"{total:,}"])
    mix_rows.append(["``sdfrtn_1``", "``spare_<group>_dffn0``", "1 in place of a ``sdfrtp_1``, group ``clksw``",
                     f"{falling:,}"])
    mix_rows.append(["``conb_1``", "``spare_<group>_tie0``", "1", f"{count:,}"])
    mix = list_table(f"Spare cells by type, run {args.run}", ["Cell", "Name", "In a group", "In the layout"], mix_rows)
    place_rows = []
    for group, x, y, spread, tie, cells, complete in sorted(rows, key=lambda r: (kinds[r[0]][0] == "lattice", r[0])):
        kind, flop = kinds[group]
        serves = {"lattice": "reach", "fill-in": "reach (fill-in)"}.get(kind, f"``{kind}``")
        place_rows.append([group, serves, x, y, spread, tie, cells])
    places = list_table(f"Spare groups, run {args.run}", ["Group", "Serves", "x (um)", "y (um)",
                                                          "Spread (um)", "Tie (um)", "Cells"], place_rows)
    return [mix, places]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", choices=["pins", "supplies", "latency", "insertion", "chains", "power", "views", "spares"])
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--note", required=True, help="text of the comment line that opens the file")
    parser.add_argument("--run", required=True, help="run of record, named in every table's title")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--views", type=int, default=6, help="modes times corners of the hand-off views")
    parser.add_argument("--core-clock", default="pll_clk")
    parser.add_argument("--sram-mw", type=float, default=4.0)
    parser.add_argument("--sram-count", type=int, default=10)
    args = parser.parse_args()

    # A table that cannot be made leaves no file behind, old or new
    args.out.unlink(missing_ok=True)
    try:
        if not re.fullmatch(r"[\w.-]+", args.run):
            raise ValueError(f"run name {args.run!r}")
        tables = globals()[args.table](args)
    except (OSError, ValueError, KeyError) as error:
        print(f"HANDOFF TABLE FAIL {args.table}: {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(f".. {args.note}\n\n" + "\n".join(tables))
    print(f"{args.out}: {sum(table.count('   * - ') - 1 for table in tables)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
