#!/usr/bin/env python3
"""Switching activity of one FIGURE window of a testbench run on a netlist, as a value-change dump."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path


def run(command, log_file):
    with log_file.open("w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return status, log_file.read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulator command for the activity testbench, {seed} for the seed")
    parser.add_argument("--test", required=True, help="the bench's test name")
    parser.add_argument("--window", required=True, help="FIGURE name stem, such as idle or sustained")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    base = shlex.split(args.simulate.replace("{seed}", str(args.seed))) + [f"+test={args.test}"]

    # Whole run: the bench must pass on the netlist and give the window
    status, text = run(base, args.work / f"{args.test}_bench.log")
    start = re.search(rf"^FIGURE {args.window}_start_ns (\d+)", text, re.M)
    end = re.search(rf"^FIGURE {args.window}_end_ns (\d+)", text, re.M)
    if status != 0 or "BENCH PASS" not in text or not start or not end:
        print(f"ACTIVITY FAIL: the {args.test} run did not pass or gave no {args.window} window (exit {status})")
        return 1
    start_ns, end_ns = int(start.group(1)), int(end.group(1))

    # The same run again, dumped over the window
    args.out.unlink(missing_ok=True)
    status, text = run(base + [f"+activity_file={args.out}", f"+activity_start_ns={start_ns}",
                               f"+activity_end_ns={end_ns}"], args.work / f"{args.test}_{args.window}.log")
    if status != 0 or f"ACTIVITY end {end_ns} ns" not in text or not args.out.is_file():
        print(f"ACTIVITY FAIL: the dump from {start_ns} to {end_ns} ns did not finish (exit {status})")
        return 1
    print(f"{args.test}: {args.window} window {start_ns} to {end_ns} ns, activity in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
