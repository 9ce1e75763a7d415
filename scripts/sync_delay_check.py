#!/usr/bin/env python3
"""Bench runs with every bit synchronizer taking a change one cycle late at random: each run must pass with every seed, and no FIFO may load a slot that holds no new word."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SYNC = re.compile(r"^SYNC (\S+) changes=(\d+) late=(\d+)", re.M)
BENCH_ERROR = re.compile(r"^error at .*", re.M)
STALE_LOAD = re.compile(r"stale load .*")


def run_bench(command, log_file):
    """One bench run: whether it passed, its synchronizer changes and late ones, its first error."""
    start = time.monotonic()
    with log_file.open("w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    text = log_file.read_text()
    synchronizers = SYNC.findall(text)
    changes = sum(int(count) for _, count, _ in synchronizers)
    late = sum(int(count) for _, _, count in synchronizers)
    errors = STALE_LOAD.findall(text) + BENCH_ERROR.findall(text)
    passed = status == 0 and "BENCH PASS" in text and not errors
    if passed:
        first = ""
    elif errors:
        first = errors[0]
    else:
        first = f"no BENCH PASS (exit {status})"
    return {"passed": passed, "synchronizers": len(synchronizers), "changes": changes, "late": late,
            "errors": len(errors), "first": first, "seconds": seconds}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True,
                        help="simulator command for the bench with the random synchronizer, {seed} for the seed")
    parser.add_argument("--run", required=True, action="append", help="plusargs of one bench run, repeated")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 21)))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    failures = []
    totals = {"runs": 0, "changes": 0, "late": 0, "seconds": 0.0}
    width = max(len(plusargs) for plusargs in args.run)
    print(f"{'run':<{width}} {'seed':>4} {'result':<6} {'changes':>8} {'late':>6} {'s':>5}  first error")
    for plusargs in args.run:
        name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
        for seed in args.seeds:
            command = shlex.split(args.simulate.replace("{seed}", str(seed))) + shlex.split(plusargs)
            log_file = args.work / f"{name}_{seed}.log"
            result = run_bench(command, log_file)
            totals["runs"] += 1
            totals["changes"] += result["changes"]
            totals["late"] += result["late"]
            totals["seconds"] += result["seconds"]
            verdict = "pass" if result["passed"] else "FAIL"
            print(f"{plusargs:<{width}} {seed:>4} {verdict:<6} {result['changes']:>8} {result['late']:>6} "
                  f"{result['seconds']:>5.1f}  {result['first']}")
            if not result["passed"]:
                failures.append(f"{plusargs}, seed {seed}: {result['errors']} errors, {result['first']}, see {log_file}")
            elif result["synchronizers"] == 0 or result["late"] == 0:
                failures.append(f"{plusargs}, seed {seed}: no synchronizer took a change late, "
                                f"so the random model was not in the run, see {log_file}")

    print()
    print(f"{totals['runs']} runs, {totals['changes']} synchronizer changes, {totals['late']} taken late, "
          f"{totals['seconds']:.0f} s")
    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print(f"SYNC DELAY FAIL: {len(failures)} of {totals['runs']} runs")
        return 1
    print(f"SYNC DELAY PASS: {totals['runs']} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
