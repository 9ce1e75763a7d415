#!/usr/bin/env python3
"""Compares the clock arrival at every sink of two layouts: no sink that both
have may move by more than the limit, and the changed sinks are listed."""

import argparse
import sys


def read_sinks(path):
    sinks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: not understood: {line.rstrip()}")
            sinks[fields[0]] = (fields[1], float(fields[2]))
    if not sinks:
        sys.exit(f"{path}: no clock sink")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sinks of the start layout")
    parser.add_argument("--after", required=True, help="sinks of the changed layout")
    parser.add_argument("--clock", default="core_clk", help="clock whose sinks are held")
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--list", type=int, default=20, help="largest moves to print")
    args = parser.parse_args()

    before = read_sinks(args.before)
    after = read_sinks(args.after)
    moves = []
    for pin, (clock, late) in before.items():
        if clock != args.clock or pin not in after:
            continue
        moves.append(((after[pin][1] - late) * 1000.0, pin))
    if not moves:
        sys.exit(f"no {args.clock} sink in both layouts")
    added = sorted(pin for pin, (clock, _) in after.items() if clock == args.clock and pin not in before)
    lost = sorted(pin for pin, (clock, _) in before.items() if clock == args.clock and pin not in after)

    moves.sort(key=lambda item: -abs(item[0]))
    worst = abs(moves[0][0])
    beyond = [item for item in moves if abs(item[0]) > args.limit_ps]
    print(f"{len(moves)} {args.clock} sinks in both layouts, {len(added)} added, {len(lost)} gone")
    for shift, pin in moves[:args.list]:
        print(f"  {shift:+7.1f} ps  {pin}")
    for pin in added:
        print(f"  added  {pin} {after[pin][1]:.3f} ns")
    for pin in lost:
        print(f"  gone   {pin}")
    verdict = "PASS" if not beyond and not lost else "FAIL"
    print(f"{verdict}  largest move of an existing {args.clock} sink {worst:.1f} ps (at most {args.limit_ps:g}), "
          f"{len(beyond)} beyond")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
