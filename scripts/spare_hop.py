"""One hop of a spare gate at the full reach, at the slow corner.

A metal-only fix cannot resize a spare, so each gate of the group must drive
a wire of the full reach and one pin within its Liberty limits. This script
measures the resistance and capacitance per um of met3 on the extracted
layout: nets of at least 120 um whose wiring lies on met3 for at least 90%
of its length, vias included, from the routed DEF and the slow corner's
SPEF, taking the 90th percentile of each. It then writes a netlist and a
SPEF in which each gate of the mix drives REACH um of such wire into one
input of a nand2_1. scripts/spare_hop.tcl times it.

  rc     the layer figures from a DEF and a SPEF
  write  the netlist and SPEF of the hops from those figures
  table  the timed hops beside each gate's Liberty limits, as a table
"""

import argparse
import re
import statistics
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import spare_plan  # noqa: E402

# Driver cell, the input timed, the output
PINS = {
    "inv_2": ("A", "Y"), "buf_4": ("A", "X"), "nand2_1": ("A", "Y"), "nor2_2": ("A", "Y"),
    "a21oi_2": ("A1", "Y"), "o21ai_2": ("A1", "Y"), "xnor2_2": ("A", "Y"), "mux2_1": ("A0", "X"),
    "sdfrtp_1": ("CLK", "Q"), "sdfrtn_1": ("CLK_N", "Q"), "dlygate4sd3_1": ("A", "X"),
}
SEGMENTS = 10


def wire_lengths(def_path):
    """Length in um by layer of each routed net of a DEF."""
    lengths = {}
    units = 1000
    in_nets = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    lengths[net] = {}
                match = re.search(r"(?:ROUTED|NEW)\s+(met\d|li1)\s+(.*)", stripped)
                if match and net:
                    layer, rest = match.groups()
                    coords = point.findall(rest)
                    previous = None
                    for x, y in coords:
                        if previous is not None:
                            nx = previous[0] if x == "*" else int(x)
                            ny = previous[1] if y == "*" else int(y)
                            length = abs(nx - previous[0]) + abs(ny - previous[1])
                            lengths[net][layer] = lengths[net].get(layer, 0) + length / units
                            previous = (nx, ny)
                        else:
                            previous = (int(x), int(y))
    return lengths


def spef_totals(spef_path, wanted):
    """Total capacitance (pF) and resistance (kohm or as the header says) of nets."""
    totals = {}
    names = {}
    cap_unit = res_unit = None
    net = None
    section = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
            if line.startswith("*D_NET"):
                section = "net"
                _, key, total = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                net = name if name in wanted else None
                if net:
                    totals[net] = [float(total) * cap_unit, 0.0]
            elif line.startswith("*RES"):
                section = "res" if net else "net"
            elif line.startswith("*END"):
                net = None
            elif section == "res" and net and line.strip() and line.split()[0].isdigit():
                totals[net][1] += float(line.split()[3]) * res_unit
    return totals


def rc(args):
    lengths = wire_lengths(args.def_file)
    chosen = {}
    for net, layers in lengths.items():
        total = sum(layers.values())
        if total >= args.min_length and layers.get("met3", 0) >= 0.9 * total:
            chosen[net] = total
    totals = spef_totals(args.spef, set(chosen))
    cap = [totals[n][0] / chosen[n] for n in totals]
    res = [totals[n][1] / chosen[n] for n in totals if totals[n][1] > 0]
    if len(cap) < 20 or len(res) < 20:
        sys.exit(f"spare hop: only {len(cap)} met3 nets with capacitance and {len(res)} with resistance")
    c_ff = statistics.median(cap) * 1e3
    r_ohm = statistics.median(res)
    with open(args.out, "w") as out:
        out.write(f"nets\t{len(cap)}\n")
        out.write(f"cap_ff_per_um\t{c_ff:.5f}\n")
        out.write(f"res_ohm_per_um\t{r_ohm:.5f}\n")
        out.write(f"cap_ff_per_um_p90\t{sorted(cap)[int(0.9 * len(cap))] * 1e3:.5f}\n")
        out.write(f"res_ohm_per_um_p90\t{sorted(res)[int(0.9 * len(res))]:.5f}\n")
    print(f"met3 on the extracted layout: {len(cap)} nets of at least {args.min_length:.0f} um, "
          f"median {c_ff:.4f} fF/um and {r_ohm:.4f} ohm/um")
    return 0


def write(args):
    figures = dict(line.split("\t") for line in open(args.rc).read().split("\n") if line)
    # The 90th percentile of both, so that the hop stands for a crowded wire
    c_ff = float(figures["cap_ff_per_um_p90"]) * args.reach
    r_ohm = float(figures["res_ohm_per_um_p90"]) * args.reach
    cells = sorted({cell for _, cell, _ in spare_plan.MIX + spare_plan.FALLING_MIX})
    kit = spare_plan.KIT
    verilog = ["module hop (" + ", ".join(f"in_{c}, out_{c}" for c in cells) + ", tie);"]
    verilog += [f"  input in_{c};\n  output out_{c};" for c in cells] + ["  input tie;"]
    spef = ["*SPEF \"IEEE 1481-1998\"", "*DESIGN \"hop\"", "*DATE \"\"", "*VENDOR \"\"", "*PROGRAM \"\"",
            "*VERSION \"\"", "*DESIGN_FLOW \"\"", "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 NS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for cell in cells:
        pin_in, pin_out = PINS[cell]
        verilog.append(f"  wire w_{cell};")
        others = ""
        if cell.startswith("sdfrt"):
            others = ", .D(tie), .SCD(tie), .SCE(tie), .RESET_B(1'b1)"
        elif cell in ("nand2_1",):
            others = ", .B(1'b1)"
        elif cell in ("nor2_2", "xnor2_2"):
            others = ", .B(1'b0)"
        elif cell == "a21oi_2":
            others = ", .A2(1'b1), .B1(1'b0)"
        elif cell == "o21ai_2":
            others = ", .A2(1'b0), .B1(1'b1)"
        elif cell == "mux2_1":
            others = ", .A1(1'b0), .S(1'b0)"
        verilog.append(f"  {kit}{cell} d_{cell} (.{pin_in}(in_{cell}){others}, .{pin_out}(w_{cell}));")
        verilog.append(f"  {kit}nand2_1 l_{cell} (.A(w_{cell}), .B(1'b1), .Y(out_{cell}));")
        # The wire as SEGMENTS pi sections
        spef.append(f"*D_NET w_{cell} {c_ff:.4f}")
        spef += ["*CONN", f"*I d_{cell}:{pin_out} O", f"*I l_{cell}:A I", "*CAP"]
        nodes = [f"d_{cell}:{pin_out}"] + [f"w_{cell}:{i}" for i in range(1, SEGMENTS)] + [f"l_{cell}:A"]
        caps = [0.0] * len(nodes)
        for i in range(SEGMENTS):
            caps[i] += c_ff / SEGMENTS / 2
            caps[i + 1] += c_ff / SEGMENTS / 2
        for i, (node, cap) in enumerate(zip(nodes, caps), 1):
            spef.append(f"{i} {node} {cap:.5f}")
        spef.append("*RES")
        for i in range(SEGMENTS):
            spef.append(f"{i + 1} {nodes[i]} {nodes[i + 1]} {r_ohm / SEGMENTS:.5f}")
        spef += ["*END", ""]
    verilog.append("endmodule")
    open(args.verilog, "w").write("\n".join(verilog) + "\n")
    open(args.spef_out, "w").write("\n".join(spef) + "\n")
    print(f"hops of {args.reach:.0f} um: {c_ff:.2f} fF and {r_ohm:.1f} ohm of met3 for each of {len(cells)} cells")
    return 0


def liberty_limits(path, cells):
    """max_capacitance (fF) of each cell's output pin, and the library's max_transition."""
    limits = {}
    cell = None
    pin = None
    default_transition = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell \("?(\S+?)"?\)', line)
            if match:
                cell = match.group(1).removeprefix(spare_plan.KIT)
                continue
            match = re.match(r'\s*pin \("?(\S+?)"?\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*default_max_transition\s*:\s*([\d.]+)", line)
            if match:
                default_transition = float(match.group(1))
            match = re.match(r"\s*max_capacitance\s*:\s*([\d.]+)", line)
            if match and cell in cells and pin == PINS[cell][1]:
                limits[cell] = float(match.group(1)) * 1e3
    return limits, default_transition


def table(args):
    rows = [line.split("\t") for line in open(args.hops).read().split("\n")[1:] if line]
    limits, transition = liberty_limits(args.lib, {row[0] for row in rows})
    slew_limit = args.max_slew
    lines = ["cell\tdelay_ns\tfar_slew_ns\tload_ff\tmax_capacitance_ff\tload_share\tresult"]
    failures = 0
    for cell, delay, slew, load in rows:
        limit = limits.get(cell)
        if limit is None:
            sys.exit(f"spare hop: no max_capacitance for {cell} in {args.lib}")
        ok = float(load) <= limit and float(slew) <= slew_limit
        failures += not ok
        lines.append(f"{cell}\t{delay}\t{slew}\t{load}\t{limit:.1f}\t{float(load) / limit:.2f}\t{'PASS' if ok else 'FAIL'}")
    lines.append(f"HOP {'FAIL' if failures else 'PASS'}: {len(rows) - failures} of {len(rows)} gates hold "
                 f"{args.reach:.0f} um and one pin within max_capacitance and a {slew_limit} ns slew")
    text = "\n".join(lines)
    print(text)
    open(args.out, "w").write(text + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    r = sub.add_parser("rc")
    r.add_argument("--def", dest="def_file", required=True)
    r.add_argument("--spef", required=True)
    r.add_argument("--min-length", type=float, default=120.0)
    r.add_argument("--out", required=True)
    w = sub.add_parser("write")
    w.add_argument("--rc", required=True)
    w.add_argument("--reach", type=float, default=spare_plan.REACH)
    w.add_argument("--verilog", required=True)
    w.add_argument("--spef-out", required=True)
    t = sub.add_parser("table")
    t.add_argument("--hops", required=True)
    t.add_argument("--lib", required=True)
    t.add_argument("--max-slew", type=float, default=1.5, help="the constraints' max_transition, ns")
    t.add_argument("--reach", type=float, default=spare_plan.REACH)
    t.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"rc": rc, "write": write, "table": table}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
