#!/usr/bin/env python3
"""List the router's own commands and options in scripts outside tools/.

Every Tcl command word and each -option after it, in the project's Tcl,
SDC and make files outside tools/, is looked up in OpenROAD's command list
and its help text. A word that only laypnr knows, or an option that
OpenROAD's help does not list for that command, is printed, and the exit
code is 1 if there is any.
"""
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def tool_output(tool, script):
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as handle:
        handle.write(script)
    result = subprocess.run([tool, '-no_init', '-exit', handle.name],
                            capture_output=True, text=True, timeout=300)
    Path(handle.name).unlink()
    if result.returncode != 0:
        sys.exit(f'{tool} failed: {result.stderr[-400:]}')
    return result.stdout


def command_list(tool):
    text = tool_output(tool, 'puts "@@"; puts [join [lsort [info commands]] \\n]\n')
    return set(text.split('@@', 1)[1].split())


root = Path(__file__).resolve().parent.parent
files = subprocess.run(['git', 'ls-files'], cwd=root, capture_output=True,
                       text=True, check=True).stdout.split()
files = [name for name in files if not name.startswith('tools/')
         and (name.endswith(('.tcl', '.sdc', '.mk')) or name == 'Makefile')]
if not files:
    sys.exit('no scripts found')

openroad = command_list('openroad')
builtins = set(subprocess.run(['tclsh'], input='puts [info commands]', capture_output=True,
                              text=True, check=True).stdout.split())
laypnr = command_list('laypnr')
own = laypnr - openroad

# Command words at the start of a line or after [ ; and their options
uses = {}
for name in files:
    for number, line in enumerate((root / name).read_text().splitlines(), 1):
        code = line.split('#', 1)[0] if not name.endswith(('.mk', 'Makefile')) else line
        for match in re.finditer(r'(?:^|[\[;{])\s*([A-Za-z_][\w:]*)((?:\s+[^\s\[\]{};]+)*)', code):
            word = match.group(1).removeprefix('::')
            if word in laypnr or word in openroad:
                options = re.findall(r'\s(-[a-z_]+)', match.group(2))
                uses.setdefault(word, []).append((name, number, options))

problems = []
unhelped = set()
for word, places in sorted(uses.items()):
    if word in own:
        problems += [f'{name}:{number}: {word} is the router\'s own command' for name, number, _ in places]
        continue
    options = {option for _, _, found in places for option in found}
    if not options or word not in openroad or word in builtins:
        continue
    text = tool_output('openroad', f'puts "@@"; catch {{help {word}}}\n').split('@@', 1)[1]
    if word not in text or 'no commands match' in text:
        unhelped.add(word)
        continue
    for name, number, found in places:
        for option in found:
            if option not in text:
                problems.append(f'{name}:{number}: {word} {option} is not in OpenROAD\'s help')

if unhelped:
    print('options not checked, no help text in OpenROAD: ' + ' '.join(sorted(unhelped)))
checked = sum(len(places) for places in uses.values())
for problem in problems:
    print(problem)
print(f'{checked} command uses in {len(files)} files, {len(problems)} not OpenROAD\'s')
sys.exit(1 if problems else 0)
