#!/usr/bin/env python3
"""Scan flush: trace every chain in a stitched netlist, shift a pattern through all of them in simulation, and compare."""

import argparse
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
EXTRA_CYCLES = 200
SCAN_PERIOD_NS = 40.0
DRIVE_NS = 10.0
SAMPLE_NS = 39.0

SCAN_FLOP = re.compile(r"__s(e)?df")
ANY_FLOP = re.compile(r"__(s?e?df|dfb|dfr|dfs|dfx|edf)")
LATCH = re.compile(r"__dlx")


def parse_netlist(path):
    """Cell instances with their pin nets, and the nets joined by assign statements."""
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            alias[net] = alias.get(alias[net], alias[net])
            net = alias[net]
        return net

    instance = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            a, b = find(left.strip()), find(right.strip())
            if a != b:
                alias[a] = b
            continue
        match = instance.match(statement)
        if match:
            master, name, body = match.groups()
            cells[name.strip()] = (master, dict(pin.findall(body)))
    return cells, find


def trace_chains(cells, find):
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin_name, net in pins.items():
            if pin_name in ("SCD", "D", "A"):
                loads[find(net)].append((name, pin_name))

    def next_stops(net, inverted, chain_end):
        # Chain ends reached through buffers and inverters (every cell with
        # the one input A): a scan data pin, a lockup latch or the scan output
        stops = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == chain_end:
                stops.append(("out", None, inverted))
            for name, pin_name in loads[net]:
                master, pins = cells[name]
                if pin_name == "SCD" and SCAN_FLOP.search(master):
                    stops.append(("flop", name, inverted))
                elif pin_name == "D" and LATCH.search(master):
                    stops.append(("latch", name, inverted))
                elif pin_name == "A" and set(pins) == {"A", "X"}:
                    pending.append((find(pins["X"]), inverted))
                elif pin_name == "A" and set(pins) == {"A", "Y"}:
                    pending.append((find(pins["Y"]), not inverted))
        return stops

    chains = []
    problems = []
    for index in range(CHAINS):
        start = find(f"scan_in[{index}]")
        end = find(f"scan_out[{index}]")
        flops = []
        latches = 0
        net = start
        inverted = False
        while True:
            stops = next_stops(net, inverted, end)
            if len(stops) != 1:
                kinds = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                where = flops[-1][0] if flops else f"scan_in[{index}]"
                problems.append(f"chain {index}: after {where} the chain reaches {kinds}")
                flops = None
                break
            kind, name, inverted = stops[0]
            if kind == "out":
                break
            master, pins = cells[name]
            if kind == "latch":
                latches += 1
                net = find(pins["Q"])
                continue
            falling = "CLK_N" in pins
            flops.append((name, falling))
            if "Q" in pins:
                net = find(pins["Q"])
            else:
                net = find(pins["Q_N"])
                inverted = not inverted
            if len(flops) > len(cells):
                problems.append(f"chain {index}: loops")
                flops = None
                break
        chains.append((flops, latches, inverted))
    return chains, problems


def latency(flops):
    """Cycles from a scan_in change to the scan_out sample that shows it, ideal clocks."""
    time = DRIVE_NS
    for _, falling in flops:
        offset = SCAN_PERIOD_NS / 2 if falling else 0.0
        cycle = int((time - offset) // SCAN_PERIOD_NS) + 1
        time = cycle * SCAN_PERIOD_NS + offset
    cycle = int((time - SAMPLE_NS) // SCAN_PERIOD_NS) + 1
    return cycle


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path, help="folder for the pattern and the response")
    parser.add_argument("--simulate", required=True, help="simulator command for the scan bench, {seed} for the seed")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"SCAN FAIL: no netlist {args.netlist}")
        return 1
    cells, find = parse_netlist(args.netlist)
    # Spare flops (Specification, section Spare cells) stay off the chains
    # until a fix uses them, and then count as chained flops
    scan_flops = {name for name, (master, _) in cells.items()
                  if SCAN_FLOP.search(master) and not name.startswith("spare_")}
    plain_flops = {name for name, (master, _) in cells.items()
                   if ANY_FLOP.search(master) and not SCAN_FLOP.search(master)}

    # Chains from the netlist
    tied = [index for index in range(CHAINS)
            if any(master.endswith("conb_1") and find(pins.get("LO", "")) == find(f"scan_out[{index}]")
                   for master, pins in cells.values())]
    if len(tied) == CHAINS:
        print("SCAN FAIL: no chains, every scan output is tied low")
        return 1
    chains, problems = trace_chains(cells, find)

    members = defaultdict(int)
    for flops, _, _ in chains:
        for name, _ in flops or []:
            members[name] += 1
    unchained = sorted(scan_flops - set(members))
    spares = sum(1 for name, (master, _) in cells.items() if SCAN_FLOP.search(master) and name.startswith("spare_"))
    spares_chained = sum(1 for name in members if name.startswith("spare_"))
    print(f"spare flops: {spares - spares_chained} off the chains, {spares_chained} on them")
    repeated = sorted(name for name, count in members.items() if count > 1)
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    if repeated:
        problems.append(f"{len(repeated)} scan flops on more than one chain, first {repeated[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, first {sorted(plain_flops)[0]}")

    print(f"{'chain':>5} {'flops':>6} {'falling':>7} {'lockups':>7} {'latency':>7}  result")
    delays = []
    for index, (flops, latches, inverted) in enumerate(chains):
        if flops is None:
            delays.append(None)
            print(f"{index:>5} {'-':>6} {'-':>7} {'-':>7} {'-':>7}  broken")
            continue
        delays.append(latency(flops))
        falling = sum(1 for _, edge in flops if edge)
        print(f"{index:>5} {len(flops):>6} {falling:>7} {latches:>7} {delays[-1]:>7}", end="")
        print("  inverted" if inverted else "")

    # Pattern: random bits on every chain, long enough to pass through the longest
    traced = [delay for delay in delays if delay is not None]
    if not traced:
        for problem in problems:
            print(f"problem: {problem}")
        print("SCAN FAIL: no chain could be traced")
        return 1
    cycles = max(traced) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    args.work.mkdir(parents=True, exist_ok=True)
    pattern_file = args.work / "scan_pattern.hex"
    response_file = args.work / "scan_response.hex"
    pattern_file.write_text("".join(f"{word:04x}\n" for word in pattern))
    response_file.unlink(missing_ok=True)

    # Shift
    command = shlex.split(args.simulate.replace("{seed}", str(args.seed))) + [f"+pattern={pattern_file}", f"+out={response_file}",
                                            f"+cycles={cycles}"]
    log_file = args.work / "scan_shift.log"
    with log_file.open("w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    log_text = log_file.read_text()
    if status != 0 or "SCAN DONE" not in log_text or not response_file.is_file():
        print(f"SCAN FAIL: the simulation did not finish (exit {status}), see {log_file}")
        return 1
    response = [line.strip() for line in response_file.read_text().split()]
    if len(response) != cycles or any(len(word) != CHAINS for word in response):
        print(f"SCAN FAIL: {len(response)} response words for {cycles} cycles")
        return 1

    # Compare every bit that has passed through the whole chain
    print()
    failed_chains = 0
    for index, delay in enumerate(delays):
        if delay is None:
            failed_chains += 1
            continue
        inverted = chains[index][2]
        errors = 0
        first_error = None
        for cycle in range(delay, cycles):
            bit = response[cycle][CHAINS - 1 - index]
            expected = (pattern[cycle - delay] >> index & 1) ^ inverted
            got = int(bit) if bit in "01" else None
            if got != expected:
                errors += 1
                if first_error is None:
                    first_error = cycle
        compared = cycles - delay
        if errors:
            failed_chains += 1
            print(f"chain {index}: {errors} of {compared} bits differ, first at shift cycle {first_error}")
        else:
            print(f"chain {index}: {compared} bits shifted through {len(chains[index][0])} flops unchanged")

    for problem in problems:
        print(f"problem: {problem}")
    total = sum(len(flops) for flops, _, _ in chains if flops)
    if failed_chains or problems:
        print(f"SCAN FAIL: {failed_chains} of {CHAINS} chains fail, {len(problems)} problems")
        return 1
    print(f"SCAN PASS: {CHAINS} chains, {total} flops, {cycles} shift cycles with the functional clocks running")
    return 0


if __name__ == "__main__":
    sys.exit(main())
