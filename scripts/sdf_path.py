#!/usr/bin/env python3
"""The clock switch's path delays as the simulation reads them from the SDF.

The stage list of flow/write_sdf.tcl gives each arc's delays from the
timer, rounded once more after the timer's own six digits, which can move a
path's sum by 0.1 ps against the SDF. This script takes the arcs of each
path in the stage list, reads their delays from the SDF (the maximum of
each triple, as the simulation takes), and prints each path's duty-cycle
distortion at the switch output.
"""

import argparse
import re
import sys

ARC = re.compile(r"^(\S+) -> (\S+)\s+(\S+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+$")
HEADER = re.compile(r"^(\S+) arc\s")
TRIPLE = r"\(([\d.]+):([\d.]+):([\d.]+)\)"


def fail(message):
    print(f"SDF PATH FAIL: {message}")
    sys.exit(1)


def sdf_name(pin):
    """A pin as the SDF names it: hierarchy dots escaped, the pin after a dot."""
    if "/" not in pin:
        return pin
    instance, name = pin.rsplit("/", 1)
    return instance.replace(".", "\\.") + "." + name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--stages", required=True)
    args = parser.parse_args()

    with open(args.sdf) as stream:
        sdf = stream.read()
    paths = {}
    port = None
    with open(args.stages) as stream:
        for line in stream:
            header = HEADER.match(line)
            if header:
                port = header.group(1)
                paths[port] = []
                continue
            arc = ARC.match(line.strip())
            if arc and port:
                paths[port].append(arc.groups())
    if not paths or not all(paths.values()):
        fail(f"{args.stages}: no path")

    for port, arcs in paths.items():
        up = down = 0.0
        inverted = False
        for source, target, cell in arcs:
            if cell == "wire":
                pattern = r"\(INTERCONNECT " + re.escape(sdf_name(source)) + " " + re.escape(sdf_name(target)) + r" " + TRIPLE + " " + TRIPLE + r"\)"
                match = re.search(pattern, sdf)
                if not match:
                    fail(f"no INTERCONNECT {source} {target} in the SDF")
                rise, fall = float(match.group(3)), float(match.group(6))
                flips = False
            else:
                instance, from_pin = source.rsplit("/", 1)
                to_pin = target.rsplit("/", 1)[1]
                start = sdf.find("(INSTANCE " + instance.replace(".", "\\.") + ")")
                if start < 0:
                    fail(f"no instance {instance} in the SDF")
                end = sdf.find("(CELL", start)
                match = re.search(r"\(IOPATH " + from_pin + " " + to_pin + " " + TRIPLE + " " + TRIPLE + r"\)", sdf[start:end])
                if not match:
                    fail(f"no IOPATH {from_pin} {to_pin} of {instance} in the SDF")
                rise, fall = float(match.group(3)), float(match.group(6))
                flips = cell.split("__")[-1].startswith(("inv", "clkinv", "nand", "nor"))
            # The port's rising edge arrives as a rising or falling input
            # here; an inverting cell turns it round
            if not inverted:
                up += fall if flips else rise
                down += rise if flips else fall
            else:
                up += rise if flips else fall
                down += fall if flips else rise
            if flips:
                inverted = not inverted
        print(f"{port} at {arcs[-1][1]} from the SDF: rising edge {up:.4f} ns, falling edge {down:.4f} ns, "
              f"high pulse {down - up:+.4f} ns")


if __name__ == "__main__":
    main()
