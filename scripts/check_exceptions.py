#!/usr/bin/env python3
"""Timing exceptions of one layout stage against the constraints that they come from."""

import argparse
import itertools
import re
import sys

EXCEPTION_COMMANDS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
POINT_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                 "-rise_through", "-fall_through"}
OBJECT = re.compile(r"get_(pins|ports|clocks|cells|nets)\s+(?:\{([^}]*)\}|([^\s\]]+))")

# Points that a mode holds and the flow's constraints do not, with the reason.
# Each entry: mode, command, end pattern (a port), reason.
MODE_ONLY = [
    ("high_rate", "*", "port:scan_out[*]",
     "in operation the scan outputs keep a crossing bound; the flow times them against the tester's output delays"),
    ("low_rate", "*", "port:scan_out[*]",
     "in operation the scan outputs keep a crossing bound; the flow times them against the tester's output delays"),
    ("scan_shift", "*", "port:cmd_ready", "in shift the mission outputs keep a crossing bound; the flow times them against the host"),
    ("scan_shift", "*", "port:res_data[*]", "in shift the mission outputs keep a crossing bound; the flow times them against the host"),
    ("scan_shift", "*", "port:res_valid", "in shift the mission outputs keep a crossing bound; the flow times them against the host"),
]
# Points that the flow's constraints hold and no mode does, with the reason.
FLOW_ONLY = [
    ("set_false_path", "port:test_mode",
     "the flow leaves test_mode free and cuts its paths, where every mode holds it by case analysis"),
]


def statements(path):
    """The exception commands of a written SDC file, each on one line."""
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    lines = [line.strip() for line in text.split("\n")]
    found = [line for line in lines if line.split(" ", 1)[0] in EXCEPTION_COMMANDS]
    return found


def split_words(line):
    """Words of a Tcl command at bracket and brace depth zero."""
    words, depth, current = [], 0, ""
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced brackets: {line[:120]}")
        if char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise ValueError(f"unbalanced brackets: {line[:120]}")
    if current:
        words.append(current)
    return words


def objects(word):
    found = [f"{kind[:-1]}:{braced if braced is not None and braced != '' else bare}"
             for kind, braced, bare in OBJECT.findall(word)]
    if not found:
        raise ValueError(f"no object in {word[:120]}")
    return found


def points(line):
    """The single points of one exception command."""
    words = split_words(line)
    command, rest = words[0], words[1:]
    flags, value, starts, ends, throughs = [], None, [None], [None], []
    index = 0
    while index < len(rest):
        word = rest[index]
        if word in POINT_OPTIONS:
            if index + 1 >= len(rest):
                raise ValueError(f"{word} without objects: {line[:120]}")
            found = [(word, name) for name in objects(rest[index + 1])]
            if word.endswith("from"):
                starts = found if starts == [None] else starts + found
            elif word.endswith("to"):
                ends = found if ends == [None] else ends + found
            else:
                throughs.append(found)
            index += 2
        elif word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
            flags.append(word)
            index += 1
        elif re.fullmatch(r"-?\d+(\.\d+)?", word):
            if value is not None:
                raise ValueError(f"two values: {line[:120]}")
            value = f"{float(word):.4f}"
            index += 1
        else:
            raise ValueError(f"word not understood ({word[:60]}): {line[:120]}")
    head = (command, tuple(sorted(flags)), value)
    return {head + (start, through, end)
            for start in starts for through in itertools.product(*throughs) for end in ends}


def read(path):
    found = set()
    commands = statements(path)
    for line in commands:
        found |= points(line)
    return commands, found


def wild(pattern, name):
    """A name against a pattern in which only * is a wildcard."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def describe(point):
    command, flags, value, start, through, end = point
    parts = [command, *flags]
    if start:
        parts += [start[0], start[1]]
    for one in through:
        parts += [one[0], one[1]]
    if end:
        parts += [end[0], end[1]]
    if value is not None:
        parts.append(value)
    return " ".join(parts)


def mode_only(mode, point):
    command, _, _, start, through, end = point
    return any(entry_mode == mode and wild(entry_command, command) and start is None and not through
               and end is not None and wild(pattern, end[1])
               for entry_mode, entry_command, pattern, _ in MODE_ONLY)


def flow_only(point):
    command, _, _, start, through, end = point
    return any(command == entry_command and start is not None and start[1] == pattern and not through and end is None
               for entry_command, pattern, _ in FLOW_ONLY)


# Each exception is taken apart into single points (one start, one point of
# each -through list, one end, with its command, options and value). A stage
# passes when its points are exactly those of the flow's constraints read
# afresh on its database, so that none was lost after they were read and
# none is stale, when every point of each mode is among them but for the
# mode's own output bounds, and when every point belongs to some mode but
# for the flow's own ones.
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--name", required=True, help="the stage, for the report")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--mode", action="append", default=[], required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines, failed = [], False
    try:
        stage_commands, stage = read(arguments.stage)
        flow_commands, flow = read(arguments.flow)
        modes = {}
        for entry in arguments.mode:
            mode, path = entry.split("=", 1)
            modes[mode] = read(path)
    except (OSError, ValueError) as error:
        print(f"exceptions {arguments.name}: FAIL, cannot read: {error}")
        with open(arguments.report, "w") as stream:
            stream.write(f"FAIL cannot read: {error}\n")
        return 1

    def listing(title, found):
        nonlocal failed
        lines.append(f"{title}: {len(found)}")
        for point in sorted(found, key=describe)[:20]:
            lines.append(f"    {describe(point)}")
        if len(found) > 20:
            lines.append(f"    and {len(found) - 20} more")
        if found:
            failed = True

    lines.append(f"stage {arguments.name}: {len(stage_commands)} exception commands, {len(stage)} points")
    lines.append(f"flow constraints read afresh: {len(flow_commands)} commands, {len(flow)} points")
    if not flow:
        lines.append("the flow's constraints hold no exception here, which cannot be")
        failed = True
    listing("points of the flow's constraints that the stage lacks", flow - stage)
    listing("points of the stage that the flow's constraints read afresh lack", stage - flow)
    every_mode = set()
    for mode, (commands, found) in modes.items():
        every_mode |= found
        lines.append(f"mode {mode} read afresh: {len(commands)} commands, {len(found)} points")
        listing(f"points of mode {mode} that the stage lacks",
                {point for point in found - stage if not mode_only(mode, point)})
    listing("points of the stage that no mode holds", {point for point in stage - every_mode if not flow_only(point)})
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"exceptions {arguments.name}: {verdict}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    shown = [line for line in lines if not line.startswith("    ")] if failed else lines[:1] + lines[-1:]
    print("\n".join(shown))
    if failed:
        print(f"examples in {arguments.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
