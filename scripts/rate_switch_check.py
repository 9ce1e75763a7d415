#!/usr/bin/env python3
"""Rate switches under traffic: run the rate-switch testbench and hold its settling, pulse widths, gate overlaps and rate_ack to the specification's limits."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# A switch settles within 4 cycles of the outgoing clock plus 4 of the
# incoming one, and no core_clk pulse is narrower than half a high-rate period
SETTLE_CYCLES = 4
PULSE_FRACTION = 0.5
ROUNDING_NS = 0.0001
SHOWN_ERRORS = 10

SWITCH = re.compile(r"^SWITCH (\d+) (to_high|to_low) settle_ns=([\d.]+) outgoing_cycles=(\d+) "
                    r"incoming_cycles=(\d+) pll_stopped=(\d)", re.M)
RESWITCH = re.compile(r"^RESWITCH (\d+) (to_high|to_low) delay_ns=([\d.]+) settle_ns=([\d.]+) "
                      r"outgoing_pulses=(\d+) outgoing_cycles=(\d+) incoming_cycles=(\d+)", re.M)
PULSES = re.compile(r"^PULSES (startup|switching|reswitching) core_edges=(\d+) min_high_ns=([\d.]+) at ([\d.]+) "
                    r"min_low_ns=([\d.]+) at ([\d.]+)", re.M)
GATES = re.compile(r"^GATES (startup|switching|reswitching) overlaps=(\d+) longest_ns=([\d.]+) at ([\d.]+) "
                   r"pll_opens=(\d+) fe_opens=(\d+)", re.M)
ACKS = re.compile(r"^ACKS reswitching changes=(\d+) unfollowed=(\d+)", re.M)
CLOCKS = re.compile(r"^CLOCKS pll_period_ns=([\d.]+) fe_period_ns=([\d.]+)", re.M)
TRAFFIC = re.compile(r"^TRAFFIC (.*)", re.M)
START = re.compile(r"^START \d+ rate=(\w+) pll_clk=(\w+)", re.M)
DONE = re.compile(r"^RATE DONE errors=(\d+)", re.M)


def run_seed(command, log_file):
    """One bench run: its switches, narrowest pulses, gate overlaps, clock periods and failures."""
    start = time.monotonic()
    with log_file.open("w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    text = log_file.read_text()
    # The first few of the bench's own errors, since one fault can give hundreds
    errors = re.findall(r"^RATE ERROR.*", text, re.M)
    failures = errors[:SHOWN_ERRORS]
    if len(errors) > SHOWN_ERRORS:
        failures.append(f"{len(errors) - SHOWN_ERRORS} more RATE ERROR lines in {log_file}")
    if status != 0:
        failures.append(f"the simulation exited with {status}, see {log_file}")
    clocks, pulses, done = CLOCKS.search(text), PULSES.findall(text), DONE.search(text)
    gates, acks = GATES.findall(text), ACKS.search(text)
    if not clocks or len(pulses) != 3 or len(gates) != 3 or not acks or not done:
        failures.append(f"the bench did not finish, see {log_file}")
        return None, failures
    traffic = TRAFFIC.search(text)
    starts = START.findall(text)
    return {
        "starts": starts,
        "switches": SWITCH.findall(text),
        "reswitches": RESWITCH.findall(text),
        "periods": {"pll": float(clocks.group(1)), "fe": float(clocks.group(2))},
        "edges": int(pulses[0][1]),
        "pulses": {phase: ((float(high), float(high_at)), (float(low), float(low_at)))
                   for phase, _, high, high_at, low, low_at in pulses},
        "overlaps": {phase: (int(count), float(longest), float(at), int(pll_opens), int(fe_opens))
                     for phase, count, longest, at, pll_opens, fe_opens in gates},
        "acks": (int(acks.group(1)), int(acks.group(2))),
        "traffic": traffic.group(1) if traffic else "",
        "seconds": seconds,
    }, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True,
                        help="simulator command for the rate-switch bench, {seed} for the seed")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--switches", type=int, default=200, help="switches in each run")
    parser.add_argument("--reswitches", type=int, default=200, help="re-switches in each run")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    failures = []
    runs = {}
    for seed in args.seeds:
        command = shlex.split(args.simulate.replace("{seed}", str(seed))) + [f"+switches={args.switches}",
                                                                             f"+reswitches={args.reswitches}"]
        result, seed_failures = run_seed(command, args.work / f"rate_switch_{seed}.log")
        failures += [f"seed {seed}: {failure}" for failure in seed_failures]
        if result:
            runs[seed] = result
            if len(result["switches"]) < args.switches:
                failures.append(f"seed {seed}: {len(result['switches'])} switches measured of {args.switches}")
            if len(result["reswitches"]) < args.reswitches:
                failures.append(f"seed {seed}: {len(result['reswitches'])} re-switches measured of {args.reswitches}")
    if not runs:
        for failure in failures:
            print(f"fail: {failure}")
        print("RATE SWITCH FAIL")
        return 1

    periods = next(iter(runs.values()))["periods"]
    half_period = PULSE_FRACTION * periods["pll"]
    switches = [row for result in runs.values() for row in result["switches"]]

    # Settling in each direction
    print(f"{'direction':<22} {'switches':>8} {'settle max ns':>13} {'limit ns':>9} "
          f"{'outgoing max':>12} {'incoming max':>12}")
    groups = [("to_low", None, "high to low"), ("to_high", "0", "low to high"),
              ("to_high", "1", "low to high, PLL off")]
    for direction, stopped, label in groups:
        rows = [row for row in switches if row[1] == direction and stopped in (None, row[5])]
        outgoing, incoming = ("fe", "pll") if direction == "to_high" else ("pll", "fe")
        limit = SETTLE_CYCLES * (periods[outgoing] + periods[incoming])
        if not rows:
            failures.append(f"no switch {label}")
            continue
        settle = max(float(row[2]) for row in rows)
        outgoing_max = max(int(row[3]) for row in rows)
        incoming_max = max(int(row[4]) for row in rows)
        print(f"{label:<22} {len(rows):>8} {settle:>13.3f} {limit:>9.3f} {outgoing_max:>12} {incoming_max:>12}")
        if settle > limit:
            failures.append(f"{label}: settling {settle:.3f} ns, limit {limit:.3f} ns")
        if outgoing_max > SETTLE_CYCLES or incoming_max > SETTLE_CYCLES:
            failures.append(f"{label}: {outgoing_max} outgoing and {incoming_max} incoming cycles, "
                            f"limit {SETTLE_CYCLES} each")

    # Re-switches, by the clock that the return selects again. Cycles count
    # only where a pulse of the outgoing clock followed the return, since
    # otherwise there is no last outgoing pulse to count incoming cycles from.
    reswitches = [row for result in runs.values() for row in result["reswitches"]]
    print()
    print(f"{'re-switch':<22} {'count':>6} {'delay ns':>15} {'at 0':>5} {'settle max ns':>13} {'limit ns':>9} "
          f"{'outgoing max':>12} {'incoming max':>12} {'no outgoing':>11} {'its settle max':>14}")
    for direction, label in (("to_high", "high to low to high"), ("to_low", "low to high to low")):
        rows = [row for row in reswitches if row[1] == direction]
        outgoing, incoming = ("fe", "pll") if direction == "to_high" else ("pll", "fe")
        limit = SETTLE_CYCLES * (periods[outgoing] + periods[incoming])
        if not rows:
            failures.append(f"no re-switch {label}")
            continue
        delays = [float(row[2]) for row in rows]
        settle = max(float(row[3]) for row in rows)
        counted = [row for row in rows if int(row[4]) > 0]
        unpulsed = [float(row[3]) for row in rows if int(row[4]) == 0]
        outgoing_max = max((int(row[5]) for row in counted), default=0)
        incoming_max = max((int(row[6]) for row in counted), default=0)
        unpulsed_max = f"{max(unpulsed):.3f}" if unpulsed else "-"
        print(f"{label:<22} {len(rows):>6} {min(delays):>7.3f}-{max(delays):<7.3f} "
              f"{sum(1 for delay in delays if delay == 0.0):>5} {settle:>13.3f} {limit:>9.3f} {outgoing_max:>12} "
              f"{incoming_max:>12} {len(unpulsed):>11} {unpulsed_max:>14}")
        if settle > limit:
            failures.append(f"re-switch {label}: settling {settle:.3f} ns, limit {limit:.3f} ns")
        if outgoing_max > SETTLE_CYCLES or incoming_max > SETTLE_CYCLES:
            failures.append(f"re-switch {label}: {outgoing_max} outgoing and {incoming_max} incoming cycles, "
                            f"limit {SETTLE_CYCLES} each")

    # Gate overlaps and rate_ack changes that follow no rate_sel change
    print()
    print(f"{'seed':>4} {'phase':<12} {'overlaps':>8} {'longest ns':>10} {'from ns':>11} {'pll opens':>9} "
          f"{'fe opens':>8}")
    for seed, result in runs.items():
        for phase, (count, longest, at, pll_opens, fe_opens) in result["overlaps"].items():
            print(f"{seed:>4} {phase:<12} {count:>8} {longest:>10.3f} {at:>11.3f} {pll_opens:>9} {fe_opens:>8}")
            if count:
                failures.append(f"seed {seed}, {phase}: {count} gate overlaps, the longest {longest:.3f} ns "
                                f"from {at:.3f} ns")
            if phase != "startup" and not (pll_opens and fe_opens):
                failures.append(f"seed {seed}, {phase}: the gate enables at the probes opened {pll_opens} (pll) "
                                f"and {fe_opens} (fe) times")
    for seed, result in runs.items():
        changes, unfollowed = result["acks"]
        print(f"seed {seed}: rate_ack over the re-switches, {changes} changes that follow rate_sel, "
              f"{unfollowed} that do not")
        if unfollowed:
            failures.append(f"seed {seed}: {unfollowed} rate_ack changes that follow no rate_sel change")

    # Narrowest pulses of every run, from reset release to the first switch,
    # over the switches and over the re-switches
    print()
    print(f"{'seed':>4} {'phase':<12} {'high ns':>8} {'at ns':>11} {'low ns':>8} {'at ns':>11}")
    for seed, result in runs.items():
        for phase, ((high, high_at), (low, low_at)) in result["pulses"].items():
            print(f"{seed:>4} {phase:<12} {high:>8.4f} {high_at:>11.3f} {low:>8.4f} {low_at:>11.3f}")
            for name, width, time in (("high", high, high_at), ("low", low, low_at)):
                if width < half_period - ROUNDING_NS:
                    failures.append(f"seed {seed}, {phase}: {name} pulse of {width:.4f} ns at {time:.3f} ns, "
                                    f"limit {half_period:.4f} ns")
    print(f"pulse limit {half_period:.4f} ns")
    print()
    for seed, result in runs.items():
        low_stopped = sum(1 for rate, pll in result["starts"] if pll == "stopped")
        high = sum(1 for rate, _ in result["starts"] if rate == "high")
        print(f"seed {seed}: {len(result['starts'])} resets ({high} at high rate, {low_stopped} at low rate with "
              f"pll_clk stopped), {result['edges']} core_clk edges, {result['traffic']}, {result['seconds']:.0f} s")

    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print("RATE SWITCH FAIL")
        return 1
    print(f"RATE SWITCH PASS: {len(switches)} switches, {len(reswitches)} re-switches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
