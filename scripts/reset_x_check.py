#!/usr/bin/env python3
"""Four-state reset check: run the reset testbench at both rates and fail on any unknown control output."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Outputs that must never be unknown once the resets have acted; the rest are reported
CONTROL = ("cmd_ready", "res_valid", "rate_ack", "res_data while res_valid")
STATUS_WORDS = 7


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="four-state simulator command for the reset bench, {seed} for the seed")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    failures = []
    print(f"{'rate':<5} {'seed':>4} {'result words':>12}  unknown outputs")
    for high_rate in (1, 0):
        for seed in args.seeds:
            log_file = args.work / f"reset_x_{'high' if high_rate else 'low'}_{seed}.log"
            command = shlex.split(args.simulate.replace("{seed}", str(seed))) + [f"+high_rate={high_rate}"]
            with log_file.open("w") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
            text = log_file.read_text()
            head = re.search(r"^XCHECK rate=(\w+) .* result_words=(\d+)", text, re.M)
            if status != 0 or not head or "XCHECK DONE" not in text:
                failures.append(f"{log_file.name}: the simulation did not finish (exit {status})")
                continue
            unknown = re.findall(r"^XCHECK unknown (.+?)( in reset)?: (\d+) samples, first at ([\d.]+) ns", text, re.M)
            listed = ", ".join(f"{name}{where} from {first} ns" for name, where, _, first in unknown) or "none"
            print(f"{head.group(1):<5} {seed:>4} {head.group(2):>12}  {listed}")
            for name, where, count, first in unknown:
                if name in CONTROL:
                    failures.append(f"{head.group(1)} rate, seed {seed}: {name} unknown{where}, "
                                    f"{count} samples from {first} ns")
            if int(head.group(2)) != STATUS_WORDS:
                failures.append(f"{head.group(1)} rate, seed {seed}: {head.group(2)} result words "
                                f"for one STATUS, expected {STATUS_WORDS}")

    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print("RESET X FAIL")
        return 1
    print(f"RESET X PASS: {', '.join(CONTROL)} known from the start of reset at both rates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
