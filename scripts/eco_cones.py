#!/usr/bin/env python3
"""Cells that a functional ECO copies into the frozen netlist, and those it removes."""

import argparse
import json
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


class EcoError(Exception):
    pass


# Liberty

LIBERTY_GROUP = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{\s*(\})?$')
LIBERTY_ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;')


def unquote(text):
    return text.strip().strip('"').strip()


def read_liberty(path, cells):
    """Add the cells of one Liberty file: pin directions, functions, state."""
    with open(path) as source:
        text = re.sub(r'/\*.*?\*/', '', source.read(), flags=re.S)
    stack = []
    types = {}
    cell = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith('\\') or line.startswith('"'):
            continue
        if line.endswith('{') or line.endswith('}') and '{' in line:
            match = LIBERTY_GROUP.match(line)
            if not match:
                raise EcoError(f'{path}:{number}: unreadable Liberty group: {line}')
            kind, argument, closed = match.groups()
            names = [unquote(name) for name in argument.split(',')]
            stack.append((kind, names[0] if names else ''))
            depth = len(stack)
            if kind == 'cell' and depth == 2:
                cell = {'name': names[0], 'pins': {}, 'buses': {}, 'functions': {},
                        'pin_attributes': {}, 'state': None, 'clock_gate': False, 'three_state': False}
                cells[names[0]] = cell
            elif cell and depth == 3 and kind in ('ff', 'latch'):
                cell['state'] = {'kind': kind, 'variables': names}
            elif cell and depth == 3 and kind in ('pin', 'bus'):
                cell['pin_attributes'][names[0]] = {'group': kind}
            elif cell and depth == 4 and kind == 'pin' and stack[-2][0] == 'test_cell':
                cell.setdefault('test_pins', {})[names[0]] = {}
            if closed:
                stack.pop()
            continue
        if line.startswith('}'):
            if not stack:
                raise EcoError(f'{path}:{number}: unbalanced brace')
            kind, name = stack.pop()
            if kind == 'cell' and len(stack) == 1:
                finish_cell(cell, types, path)
                cell = None
            continue
        match = LIBERTY_ATTRIBUTE.match(line)
        if not match:
            continue
        key, value = match.group(1), unquote(match.group(2))
        depth = len(stack)
        if depth == 2 and stack[-1][0] == 'type':
            types.setdefault(stack[-1][1], {})[key] = value
        elif cell and depth == 2 and key == 'clock_gating_integrated_cell':
            cell['clock_gate'] = True
        elif cell and depth == 3 and stack[-1][0] in ('ff', 'latch'):
            cell['state'][key] = value
        elif cell and depth == 3 and stack[-1][0] in ('pin', 'bus'):
            cell['pin_attributes'][stack[-1][1]][key] = value
        elif cell and depth == 4 and stack[-1][0] == 'pin' and stack[-2][0] == 'test_cell':
            cell['test_pins'][stack[-1][1]][key] = value
    if stack:
        raise EcoError(f'{path}: unbalanced braces at the end')


def finish_cell(cell, types, path):
    for pin, attributes in cell['pin_attributes'].items():
        direction = attributes.get('direction')
        if direction not in ('input', 'output', 'inout'):
            continue
        if direction == 'inout':
            raise EcoError(f'{path}: {cell["name"]}/{pin} is inout, which the ECO does not handle')
        if attributes['group'] == 'bus':
            bus_type = types.get(attributes.get('bus_type'))
            if not bus_type:
                raise EcoError(f'{path}: {cell["name"]}/{pin} has an unknown bus type')
            cell['buses'][pin] = (int(bus_type['bit_from']), int(bus_type['bit_to']))
        cell['pins'][pin] = direction
        if 'function' in attributes and direction == 'output':
            cell['functions'][pin] = attributes['function']
        if 'three_state' in attributes:
            cell['three_state'] = True


def classify(cell):
    outputs = [pin for pin, direction in cell['pins'].items() if direction == 'output']
    if cell['clock_gate']:
        return 'gate'
    if cell['state'] and cell['state']['kind'] == 'ff':
        return 'flop'
    if cell['state']:
        return 'latch'
    if not outputs:
        return 'physical'
    if cell['buses'] or any(pin not in cell['functions'] for pin in outputs):
        return 'macro'
    return 'logic'


# Boolean functions as Python code on bit-parallel integers

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!&|*+^'])")


def function_code(text, names):
    """Liberty function to a Python expression; names maps a pin to its code."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f'unreadable function: {text}')
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(M^{primary()})'
        if token == '(':
            inner = disjunction()
            if take() != ')':
                raise EcoError(f'unbalanced function: {text}')
            result = inner
        elif token == '0':
            result = '0'
        elif token == '1':
            result = 'M'
        elif token and re.match(r'[A-Za-z_]', token):
            if token not in names:
                raise EcoError(f'function {text} names {token}, which is no pin')
            result = names[token]
        else:
            raise EcoError(f'unreadable function: {text}')
        while peek() == "'":
            take()
            result = f'(M^{result})'
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ('&', '*') or (peek() and peek() not in ('|', '+', '^', ')')):
            if peek() in ('&', '*'):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else '(' + '&'.join(terms) + ')'

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else '(' + '^'.join(terms) + ')'

    def disjunction():
        terms = [exclusive()]
        while peek() in ('|', '+'):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else '(' + '|'.join(terms) + ')'

    result = disjunction()
    if peek() is not None:
        raise EcoError(f'unreadable function: {text}')
    return result


def function_inputs(text):
    return sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', text)))


def prepare_cells(cells):
    """Compiled functions and pin roles for every cell."""
    for cell in cells.values():
        cell['kind'] = classify(cell)
        if cell['three_state'] and cell['kind'] == 'logic':
            cell['kind'] = 'three_state'
        inputs = [pin for pin, direction in cell['pins'].items() if direction == 'input']
        cell['inputs'] = inputs
        cell['outputs'] = [pin for pin, direction in cell['pins'].items() if direction == 'output']
        cell['compiled'] = {}
        cell['scan_pins'] = {pin for pin, attributes in cell.get('test_pins', {}).items()
                             if attributes.get('signal_type') in ('test_scan_in', 'test_scan_enable')}
        cell['clock_pins'] = {pin for pin, attributes in cell['pin_attributes'].items()
                              if attributes.get('clock') == 'true'}
        names = {pin: f'v[{position}]' for position, pin in enumerate(inputs)}
        if cell['kind'] == 'logic':
            for pin, text in cell['functions'].items():
                cell['compiled'][pin] = eval(f'lambda v, M: {function_code(text, names)}')
            cell['buffer'] = len(inputs) == 1 and len(cell['outputs']) == 1 and \
                cell['functions'][cell['outputs'][0]].strip('() ') in (inputs[0], '!' + inputs[0])
            cell['inverting'] = cell['buffer'] and '!' in cell['functions'][cell['outputs'][0]]
        elif cell['kind'] in ('flop', 'latch'):
            state = cell['state']
            variables = state['variables']
            names = dict(names)
            names[variables[0]] = 'q'
            if len(variables) > 1:
                names[variables[1]] = '(M^q)'
            state_names = dict(names)
            for pin in cell['outputs']:
                cell['compiled'][pin] = eval(f'lambda v, q, M: {function_code(cell["functions"][pin], state_names)}')
            for key in ('next_state', 'clear', 'preset', 'data_in', 'enable'):
                if key in state:
                    cell['compiled'][key] = eval(f'lambda v, q, M: {function_code(state[key], state_names)}')
            clocked = state.get('clocked_on') or state.get('enable') or ''
            cell['clock_pins'] = set(function_inputs(clocked))
            cell['control_pins'] = set(function_inputs(state.get('clear', '')) +
                                       function_inputs(state.get('preset', '')))
            cell['data_pins'] = [pin for pin in inputs if pin not in cell['clock_pins'] and
                                 pin not in cell['control_pins'] and pin not in cell['scan_pins']]
        elif cell['kind'] == 'gate':
            cell['clock_pins'] = {pin for pin in inputs if cell['pin_attributes'][pin].get('clock_gate_clock_pin') == 'true'}
            cell['data_pins'] = [pin for pin in inputs if cell['pin_attributes'][pin].get('clock_gate_enable_pin') == 'true']


# Verilog netlists

VERILOG_TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=#])
  )""", re.X)


def tokenize(text, path):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise EcoError(f'{path}:{line}: unreadable netlist text: {text[position:position + 40]!r}')
        kind = match.lastgroup
        value = match.group(kind)
        if kind == 'escaped':
            kind, value = 'identifier', value[1:]
        tokens.append((kind, value))
        position = match.end()
    return tokens


def constant_bits(text):
    width, _, digits = text.replace(' ', '').partition("'")
    base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[digits[0].lower() if digits[0] not in 'sS' else digits[1].lower()]
    digits = digits.lstrip('sS')[1:].replace('_', '')
    if re.search(r'[xXzZ?]', digits):
        raise EcoError(f'constant with unknown bits: {text}')
    value = int(digits, base)
    width = int(width) if width else 32
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    """One flat netlist: ports, nets and instances, with bus bits named name[i]."""

    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.port_bits = []
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        with open(path) as source:
            tokens = tokenize(source.read(), path)
        self.parse(tokens, cells)

    def parse(self, tokens, cells):
        self.tokens = tokens
        self.position = 0
        if self.take() != 'module':
            raise EcoError(f'{self.path}: expected a module')
        self.module = self.take()
        self.expect('(')
        while self.peek() != ')':
            self.take()
        self.expect(')')
        self.expect(';')
        pending_assigns = []
        while True:
            word = self.take()
            if word == 'endmodule':
                break
            if word in ('input', 'output', 'inout', 'wire'):
                self.declaration(word)
            elif word == 'assign':
                while True:
                    left = self.expression()
                    self.expect('=')
                    right = self.expression()
                    if len(left) != len(right):
                        raise EcoError(f'{self.path}: assign of {len(right)} bits to {len(left)}')
                    pending_assigns.extend(zip(left, right))
                    if self.take() == ';':
                        break
            else:
                self.instance(word, cells)
        del self.tokens
        for left, right in pending_assigns:
            self.aliases[left] = right

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            raise EcoError(f'{self.path}: unexpected end of the netlist')
        self.position += 1
        return self.tokens[self.position - 1][1]

    def expect(self, symbol):
        found = self.take()
        if found != symbol:
            raise EcoError(f'{self.path}: expected {symbol!r}, found {found!r} near token {self.position}')

    def declaration(self, kind):
        bits = None
        if self.peek() == '[':
            self.take()
            msb = int(self.take())
            self.expect(':')
            lsb = int(self.take())
            self.expect(']')
            bits = (msb, lsb)
        while True:
            name = self.take()
            if bits:
                self.ranges[name] = bits
            if kind != 'wire':
                self.ports[name] = kind
                self.port_bits.extend((bit, kind) for bit in self.expand(name))
            if self.take() == ';':
                return

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.tokens[self.position]
        if value == '{':
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == '}':
                    return bits
        if value == ')':
            return []
        self.take()
        if kind == 'based':
            return constant_bits(value)
        if kind != 'identifier':
            raise EcoError(f'{self.path}: unexpected {value!r} in a connection')
        if self.peek() == '[':
            self.take()
            msb = int(self.take())
            if self.peek() == ':':
                self.take()
                lsb = int(self.take())
                self.expect(']')
                step = -1 if msb >= lsb else 1
                return [f'{value}[{bit}]' for bit in range(msb, lsb + step, step)]
            self.expect(']')
            return [f'{value}[{msb}]']
        return self.expand(value)

    def instance(self, master, cells):
        if master not in cells:
            raise EcoError(f'{self.path}: no Liberty cell {master}')
        cell = cells[master]
        name = self.take()
        self.expect('(')
        pins = {}
        while self.peek() != ')':
            self.expect('.')
            pin = self.take()
            self.expect('(')
            bits = self.expression()
            self.expect(')')
            if pin not in cell['pins']:
                raise EcoError(f'{self.path}: {name} ({master}) has no pin {pin}')
            if pin in cell['buses']:
                first, last = cell['buses'][pin]
                step = -1 if first >= last else 1
                indices = list(range(first, last + step, step))
                if len(bits) != len(indices):
                    raise EcoError(f'{self.path}: {name}/{pin} takes {len(indices)} bits, given {len(bits)}')
                pins.update({f'{pin}[{index}]': bit for index, bit in zip(indices, bits)})
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                raise EcoError(f'{self.path}: {name}/{pin} is given {len(bits)} bits')
            if self.peek() == ',':
                self.take()
        self.expect(')')
        self.expect(';')
        if name in self.instances:
            raise EcoError(f'{self.path}: instance {name} twice')
        self.instances[name] = (master, pins)

    def connect(self, cells):
        """Drivers and loads of every net, after assigns are resolved."""
        def resolve(net):
            seen = set()
            while net in self.aliases:
                if net in seen:
                    raise EcoError(f'{self.path}: assign loop at {net}')
                seen.add(net)
                net = self.aliases[net]
            return net

        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for net, direction in self.port_bits:
            if direction == 'input':
                self.driver[net] = ('port', net)
            elif direction == 'inout':
                raise EcoError(f'{self.path}: inout port {net}')
        for left, right in self.aliases.items():
            if right.startswith("1'b"):
                self.driver.setdefault(right, ('constant', right))
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                net = resolve(net)
                pins[pin] = net
                base = pin.split('[')[0]
                if cell['pins'][base] == 'output':
                    if net in self.driver:
                        raise EcoError(f'{self.path}: net {net} has two drivers ({self.driver[net]} and {name}/{pin})')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
                    if net.startswith("1'b"):
                        self.driver.setdefault(net, ('constant', net))
        self.outputs = {}
        for net, direction in self.port_bits:
            if direction == 'output':
                self.outputs[net] = resolve(net)
                self.loads.setdefault(self.outputs[net], []).append(('port', net))


# Simulation

def source_value(key, width):
    return random.Random(key).getrandbits(width)


def register_key(name):
    """Instance name without the synthesis suffix of its register kind."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


def simulate(netlist, cells, width, held_low):
    """A signature for every net: the same random values at every start point."""
    mask = (1 << width) - 1
    value = {}
    source = {}
    netlist.registers = {}
    keys = set()

    def set_source(net, key, override=None):
        source[net] = key
        value[net] = override if override is not None else source_value(key, width)

    for net, direction in netlist.port_bits:
        if direction == 'input':
            set_source(net, 'port:' + net, 0 if net.split('[')[0] in held_low else None)
    value["1'b0"] = 0
    value["1'b1"] = mask

    logic = []
    state_cells = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        kind = cell['kind']
        if kind == 'logic':
            logic.append(name)
        elif kind in ('flop', 'latch'):
            key = ('reg:' + register_key(name)) if kind == 'flop' else ('latch:' + name)
            if kind == 'flop':
                if key in keys:
                    raise EcoError(f'{netlist.path}: two registers named {register_key(name)}')
                keys.add(key)
                netlist.registers[name] = key
            state = source_value(key, width)
            state_cells.append((name, state))
            inputs = [0] * len(cell['inputs'])
            for pin in cell['outputs']:
                if pin in pins:
                    set_source(pins[pin], f'{key}/{pin}', cell['compiled'][pin](inputs, state, mask))
        elif kind in ('gate', 'macro'):
            for pin in cell['outputs']:
                for bit, net in pins.items():
                    if bit.split('[')[0] == pin:
                        set_source(net, f'{kind}:{name}/{bit}')
        elif kind == 'three_state':
            raise EcoError(f'{netlist.path}: three-state cell {name} ({master})')

    # Logic in topological order
    waiting = {}
    users = {}
    ready = []
    for name in logic:
        master, pins = netlist.instances[name]
        count = 0
        for pin in cells[master]['inputs']:
            net = pins.get(pin)
            if net is None:
                raise EcoError(f'{netlist.path}: input {name}/{pin} is not connected')
            if net not in value:
                driver = netlist.driver.get(net)
                if driver is None:
                    raise EcoError(f'{netlist.path}: net {net} at {name}/{pin} has no driver')
                count += 1
                users.setdefault(net, []).append(name)
        waiting[name] = count
        if count == 0:
            ready.append(name)
    done = 0
    netlist.order = []
    while ready:
        name = ready.pop()
        done += 1
        netlist.order.append(name)
        master, pins = netlist.instances[name]
        cell = cells[master]
        inputs = [value[pins[pin]] for pin in cell['inputs']]
        for pin, function in cell['compiled'].items():
            net = pins.get(pin)
            if net is None:
                continue
            value[net] = function(inputs, mask)
            for user in users.get(net, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    if done != len(logic):
        stuck = sorted(name for name, count in waiting.items() if count)[:5]
        raise EcoError(f'{netlist.path}: {len(logic) - done} cells in a loop or behind an undriven net, e.g. {stuck}')

    # Next state, clear and preset of each register
    netlist.next_state = {}
    for name, state in state_cells:
        master, pins = netlist.instances[name]
        cell = cells[master]
        if cell['kind'] != 'flop':
            continue
        for pin in cell['inputs']:
            if pins.get(pin) not in value:
                raise EcoError(f'{netlist.path}: register pin {name}/{pin} has no driven net')
        inputs = [value[pins[pin]] for pin in cell['inputs']]
        netlist.next_state[name] = {key: cell['compiled'][key](inputs, state, mask)
                                    for key in ('next_state', 'clear', 'preset') if key in cell['compiled']}
    netlist.value = value
    netlist.source = source


def free_signatures(netlist, cells, width, held_low):
    """Signatures with the held ports random too, to rank cut candidates."""
    mask = (1 << width) - 1
    value = dict(netlist.value)
    for net, direction in netlist.port_bits:
        if direction == 'input' and net.split('[')[0] in held_low:
            value[net] = source_value('free:' + net, width)
    for name in netlist.order:
        master, pins = netlist.instances[name]
        cell = cells[master]
        inputs = [value[pins[pin]] for pin in cell['inputs']]
        for pin, function in cell['compiled'].items():
            if pin in pins:
                value[pins[pin]] = function(inputs, mask)
    netlist.free_value = value


def tainted_nets(patched, cells, new_registers):
    """Patched nets that a new register reaches through logic.

    Nets without a frozen partner are no start of this, because the two
    syntheses differ in structure and thousands of such nets only restate
    frozen logic.
    """
    tainted = set()
    for name in new_registers:
        master, pins = patched.instances[name]
        tainted.update(pins[pin] for pin in cells[master]['outputs'] if pin in pins)
    for name in patched.order:
        master, pins = patched.instances[name]
        cell = cells[master]
        outputs = [pins[pin] for pin in cell['outputs'] if pin in pins]
        if any(pins[pin] in tainted for pin in cell['inputs']):
            tainted.update(outputs)
    return tainted


def near_constant(signature, width, threshold):
    ones = bin(signature).count('1')
    return ones <= threshold or ones >= width - threshold


def clock_root(netlist, cells, net):
    """First driver up a clock net that is no buffer or inverter, and the inversion."""
    inverted = False
    for _ in range(1000):
        driver = netlist.driver.get(net)
        if driver is None:
            raise EcoError(f'{netlist.path}: clock net {net} has no driver')
        name, pin = driver
        if name in ('port', 'constant'):
            return (name, pin, inverted)
        master, pins = netlist.instances[name]
        cell = cells[master]
        if cell['kind'] == 'logic' and cell['buffer']:
            inverted ^= cell['inverting']
            net = pins[cell['inputs'][0]]
            continue
        return (name, pin, inverted)
    raise EcoError(f'{netlist.path}: clock net {net} does not end')


def clock_leaves(netlist, cells, net):
    """Nets below a clock root through buffers and inverters in pairs, the root first."""
    parity = {net: False}
    nets = [net]
    for current in nets:
        for name, pin in netlist.loads.get(current, ()):
            if name == 'port':
                continue
            master, pins = netlist.instances[name]
            cell = cells[master]
            if cell['kind'] == 'logic' and cell['buffer']:
                out = pins.get(cell['outputs'][0])
                if out and out not in parity:
                    parity[out] = parity[current] ^ cell['inverting']
                    nets.append(out)
    leaves = [candidate for candidate in nets if not parity[candidate] and any(
        name != 'port' and cells[netlist.instances[name][0]]['kind'] in ('flop', 'latch', 'gate')
        for name, _ in netlist.loads.get(candidate, ()))]
    return [net] + [leaf for leaf in leaves if leaf != net]


# RTL units

def rtl_hierarchy(folder):
    modules = {}
    instance = re.compile(r'^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(', re.M)
    for name in sorted(os.listdir(folder)):
        if not name.endswith(('.sv', '.v')):
            continue
        with open(os.path.join(folder, name)) as source:
            text = re.sub(r'//[^\n]*', '', source.read())
        for body in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.S):
            modules[body.group(1)] = {child: kind for kind, child in instance.findall(body.group(2))}
    return modules


def unit_of(name, modules, top):
    """RTL module and scope of an instance name, e.g. bank_accumulator."""
    module = top
    scope = []
    for part in name.split('.')[:-1]:
        scope.append(part)
        child = re.sub(r'\[.*$', '', part)
        if child in modules.get(module, {}):
            module = modules[module][child]
    return module, '.'.join(scope)


# Cones

def fanin_cone(netlist, cells, net, stop=None):
    """Logic cells behind net up to start points (and nets in stop), and those start nets."""
    cone = []
    starts = set()
    seen = {net}
    stack = [net]
    while stack:
        current = stack.pop()
        if stop and current in stop:
            starts.add(current)
            continue
        driver = netlist.driver.get(current)
        if driver is None or driver[0] in ('port', 'constant'):
            starts.add(current)
            continue
        master, pins = netlist.instances[driver[0]]
        if cells[master]['kind'] != 'logic':
            starts.add(current)
            continue
        if driver[0] not in cone:
            cone.append(driver[0])
        for pin in cells[master]['inputs']:
            if pins[pin] not in seen:
                seen.add(pins[pin])
                stack.append(pins[pin])
    return cone, starts


def identifier(text):
    return re.sub(r'\W', '_', text)


def cone_module(netlist, cells, net, input_name, held_low):
    """A Verilog module of the logic behind net, inputs named by their start point."""
    cone, starts = fanin_cone(netlist, cells, net)
    names = {}
    ports = set(held_low)
    for start in starts:
        if start.startswith("1'b"):
            names[start] = start
        elif start.split('[')[0] in held_low and netlist.driver.get(start, ('',))[0] == 'port':
            names[start] = start.split('[')[0]
        else:
            names[start] = input_name(netlist.source[start])
            ports.add(names[start])
    lines = []
    wires = []
    for index, name in enumerate(sorted(cone)):
        master, pins = netlist.instances[name]
        for pin in cells[master]['outputs']:
            if pin in pins and pins[pin] not in names:
                names[pins[pin]] = f'w{len(wires)}'
                wires.append(names[pins[pin]])
    for index, name in enumerate(sorted(cone)):
        master, pins = netlist.instances[name]
        connections = ', '.join(f'.{pin}({names[net_]})' for pin, net_ in sorted(pins.items()) if net_ in names)
        lines.append(f'  {master} g{index} ({connections});')
    return ports, wires, lines, names[net], len(cone)


def write_cone(path, ports, wires, lines, output):
    ordered = sorted(ports)
    with open(path, 'w') as out:
        out.write(f'module cone({", ".join(ordered + ["y"])});\n')
        for port in ordered:
            out.write(f'  input {port};\n')
        out.write('  output y;\n')
        for wire in wires:
            out.write(f'  wire {wire};\n')
        out.write('\n'.join(lines) + '\n' if lines else '')
        out.write(f'  assign y = {output};\n')
        out.write('endmodule\n')


# Analysis

def compare_registers(patched, frozen, cells, tainted):
    """New registers, pins of changed ones, and pins whose equal signature needs a proof."""
    by_key = {key: name for name, key in frozen.registers.items()}
    elements = [(name, by_key.get(key)) for name, key in patched.registers.items()]
    for name, (master, pins) in patched.instances.items():
        if cells[master]['kind'] == 'gate':
            if name not in frozen.instances or cells[frozen.instances[name][0]]['kind'] != 'gate':
                raise EcoError(f'clock gate {name} has no partner in the frozen netlist')
            elements.append((name, name))
    new, changed, suspects = [], [], []
    for name, old in elements:
        if old is None:
            new.append(name)
            continue
        patched_cell = cells[patched.instances[name][0]]
        frozen_cell = cells[frozen.instances[old][0]]
        patched_pins = patched.instances[name][1]
        frozen_pins = frozen.instances[old][1]
        clock_pins = sorted(patched_cell['clock_pins'])
        if clock_pins != sorted(frozen_cell['clock_pins']) or any(
                clock_root(patched, cells, patched_pins[pin]) != clock_root(frozen, cells, frozen_pins[pin])
                for pin in clock_pins):
            raise EcoError(f'{name}: its clock changed, which the ECO does not handle')
        if patched_cell['kind'] == 'flop':
            patched_state = patched.next_state[name]
            frozen_state = frozen.next_state[old]
            if set(patched_state) != set(frozen_state) or patched_state.get('clear') != frozen_state.get('clear') \
                    or patched_state.get('preset') != frozen_state.get('preset'):
                raise EcoError(f'{name}: its clear or preset changed, which the ECO does not handle')
        pins = [pin for pin in patched_cell['data_pins']
                if patched.value[patched_pins[pin]] != frozen.value[frozen_pins.get(pin)]]
        doubtful = [pin for pin in patched_cell['data_pins'] if pin not in pins and patched_pins[pin] in tainted]
        if (pins or doubtful) and sorted(patched_cell['data_pins']) != sorted(frozen_cell['data_pins']):
            raise EcoError(f'{name}: {patched_cell["name"]} and {frozen_cell["name"]} take different data pins')
        if pins:
            changed.append((name, old, pins))
        suspects.extend((name, old, pin) for pin in doubtful)
    gone = sorted(set(by_key) - set(patched.registers.values()))
    return new, changed, suspects, gone


def compare_boundary(patched, frozen, cells, ignored_ports):
    """Output ports and macro inputs must match: the ECO changes registers only."""
    differences = []
    for port, net in patched.outputs.items():
        if port.split('[')[0] in ignored_ports:
            continue
        if port not in frozen.outputs:
            differences.append(f'output {port} is missing in the frozen netlist')
        elif patched.value.get(net) != frozen.value.get(frozen.outputs[port]):
            differences.append(f'output {port} differs')
    for name, (master, pins) in patched.instances.items():
        cell = cells[master]
        if cell['kind'] != 'macro':
            continue
        if name not in frozen.instances:
            differences.append(f'macro {name} is missing in the frozen netlist')
            continue
        frozen_pins = frozen.instances[name][1]
        for pin, net in sorted(pins.items()):
            if cell['pins'][pin.split('[')[0]] != 'input':
                continue
            if pin in cell['clock_pins']:
                if clock_root(patched, cells, net) != clock_root(frozen, cells, frozen_pins[pin]):
                    differences.append(f'macro clock {name}/{pin} differs')
            elif patched.value.get(net) != frozen.value.get(frozen_pins.get(pin)):
                differences.append(f'macro input {name}/{pin} differs')
    return differences


def frozen_index(frozen, cells, width, threshold):
    """Frozen nets by signature, skipping near-constants but for ties."""
    index = {}
    ties = {0: [], 1: []}
    for net, signature in frozen.value.items():
        if net.startswith("1'b"):
            continue
        driver = frozen.driver.get(net)
        if driver and driver[0] not in ('port', 'constant'):
            cell = cells[frozen.instances[driver[0]][0]]
            if cell['kind'] == 'logic' and not cell['inputs']:
                ties[1 if signature else 0].append(net)
                continue
        if not near_constant(signature, width, threshold):
            index.setdefault(signature, []).append(net)
    return index, ties


def buffer_depth(netlist, cells, net):
    depth = 0
    while True:
        driver = netlist.driver.get(net)
        if not driver or driver[0] in ('port', 'constant'):
            return depth
        master, pins = netlist.instances[driver[0]]
        cell = cells[master]
        if not (cell['kind'] == 'logic' and cell['buffer'] and not cell['inverting']):
            return depth
        depth += 1
        net = pins[cell['inputs'][0]]


def order_candidates(patched, frozen, cells, nets, patched_net):
    """The net of the original logic first, then its buffered copies.

    A net that is equal only with scan_en and test_mode low, such as the
    synchronized reset before its test-mode bypass, is left out where others
    are equal in every mode.
    """
    free = patched.free_value[patched_net]
    ordered = sorted(nets, key=lambda net: (frozen.free_value[net] != free, buffer_depth(frozen, cells, net),
                                            net != patched_net, net))
    # The layout takes the nearest candidate, so one that differs in a test
    # mode is offered only where no other exists
    every_mode = [net for net in ordered if frozen.free_value[net] == free]
    return every_mode or ordered


def is_tie(netlist, cells, net):
    if net.startswith("1'b"):
        return True
    driver = netlist.driver.get(net)
    if not driver or driver[0] in ('port', 'constant'):
        return driver is not None and driver[0] == 'constant'
    cell = cells[netlist.instances[driver[0]][0]]
    return cell['kind'] == 'logic' and not cell['inputs']


def plan(patched, frozen, cells, args, new, changed, rejected):
    """Cells to copy, cut points and the frozen net of every pin of the copy."""
    index, ties = frozen_index(frozen, cells, args.patterns, args.threshold)
    cuts = {}
    copied = {}
    new_nets = {}
    new_register_names = set(new)
    mapping = {}
    owner = {}

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = args.prefix + identifier(net)
        return new_nets[net]

    def resolve(start, register):
        stack = [start]
        while stack:
            net = stack.pop()
            if net in mapping:
                continue
            signature = patched.value[net]
            if is_tie(patched, cells, net):
                tie_nets = ties[1 if signature else 0]
                if not tie_nets:
                    raise EcoError(f'no frozen tie net of value {1 if signature else 0} for {net}')
                cuts[net] = {'candidates': sorted(tie_nets), 'kind': 'tie'}
                mapping[net] = cuts[net]['candidates'][0]
                continue
            candidates = [] if net in rejected else index.get(signature, [])
            if candidates and not near_constant(signature, args.patterns, args.threshold):
                ordered = order_candidates(patched, frozen, cells, candidates, net)
                cuts[net] = {'candidates': ordered, 'kind': 'signature'}
                mapping[net] = ordered[0]
                continue
            driver = patched.driver.get(net)
            if driver is None or driver[0] in ('port', 'constant'):
                raise EcoError(f'start point {net} has no partner in the frozen netlist')
            name, pin = driver
            master, pins = patched.instances[name]
            cell = cells[master]
            if cell['kind'] == 'flop' and name in new_register_names:
                mapping[net] = new_net(net)
                continue
            if cell['kind'] != 'logic':
                raise EcoError(f'{net} ({name}/{pin}, {master}) has no partner in the frozen netlist')
            mapping[net] = new_net(net)
            if name not in copied:
                copied[name] = register
                owner[name] = register
            for input_pin in cell['inputs']:
                if pins[input_pin] not in mapping:
                    stack.append(pins[input_pin])

    clocks = {}
    for name in new:
        master, pins = patched.instances[name]
        cell = cells[master]
        for pin in cell['inputs']:
            net = pins[pin]
            if pin in cell['clock_pins']:
                root = clock_root(patched, cells, net)
                if root[0] == 'port':
                    frozen_root = root[1]
                elif root[0] in frozen.instances:
                    frozen_root = frozen.instances[root[0]][1].get(root[1])
                else:
                    raise EcoError(f'clock of {name} comes from {root[0]}, which the frozen netlist lacks')
                if root[2]:
                    raise EcoError(f'clock of {name} is inverted after {root[0]}, which the ECO does not handle')
                clocks[(name, pin)] = {'root': f'{root[0]}/{root[1]}',
                                       'candidates': clock_leaves(frozen, cells, frozen_root)}
            else:
                resolve(net, name)
    for name, old, pins in changed:
        for pin in pins:
            resolve(patched.instances[name][1][pin], name)
    return cuts, copied, mapping, new_nets, clocks


def dead_cells(frozen, cells, reconnected, kept_nets):
    """Frozen logic that drives nothing once the changed pins are moved."""
    removed_loads = {}
    for instance, pin, net in reconnected:
        removed_loads.setdefault(net, set()).add((instance, pin))
    dead = []
    dead_set = set()
    queue = list(removed_loads)
    while queue:
        net = queue.pop()
        if net in kept_nets:
            continue
        loads = [load for load in frozen.loads.get(net, ())
                 if load not in removed_loads.get(net, ()) and load[0] not in dead_set]
        if loads:
            continue
        driver = frozen.driver.get(net)
        if not driver or driver[0] in ('port', 'constant'):
            continue
        name = driver[0]
        master, pins = frozen.instances[name]
        cell = cells[master]
        if cell['kind'] != 'logic' or name in dead_set:
            continue
        outputs = [pins[pin] for pin in cell['outputs'] if pin in pins]
        if any(other != net and (other in kept_nets or [load for load in frozen.loads.get(other, ())
                                                          if load[0] not in dead_set]) for other in outputs):
            continue
        dead.append(name)
        dead_set.add(name)
        for pin in cell['inputs']:
            removed_loads.setdefault(pins[pin], set()).add((name, pin))
            queue.append(pins[pin])
    return dead


def generated_name(net):
    return re.fullmatch(r'_\d+_|net\d+', net) is not None


def prove_pairs(patched, frozen, cells, args, pairs, folder_name):
    """Prove each (patched net, frozen net) pair equal; verdict and cone sizes per pair."""
    held_low = set(args.hold_low)
    names = {}

    def input_name(key):
        if key not in names:
            names[key] = f's{len(names)}_' + identifier(key)[:60]
        return names[key]

    prepared = []
    for number, (net, target) in enumerate(pairs):
        folder = os.path.join(args.proof_dir, f'{folder_name}{number:04d}')
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, 'in'))
        patched_cone = cone_module(patched, cells, net, input_name, held_low)
        frozen_cone = cone_module(frozen, cells, target, input_name, held_low)
        ports = patched_cone[0] | frozen_cone[0]
        write_cone(os.path.join(folder, 'in', 'patched.v'), ports, *patched_cone[1:4])
        write_cone(os.path.join(folder, 'in', 'frozen.v'), ports, *frozen_cone[1:4])
        prepared.append((folder, patched_cone[4], frozen_cone[4]))

    def prove(item):
        folder, patched_size, frozen_size = item
        with open(os.path.join(folder, 'proof.log'), 'w') as log:
            try:
                status = subprocess.run(shlex.split(args.prove), cwd=os.path.realpath(folder), stdout=log,
                                        stderr=subprocess.STDOUT, timeout=args.proof_timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
        verdict = {0: 'proved', 1: 'disproved'}.get(status, 'undecided')
        return {'proof': verdict, 'proof_folder': os.path.basename(folder), 'cone_cells': [patched_size, frozen_size]}

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        return list(pool.map(prove, prepared))


def prove_cuts(patched, frozen, cells, args, cuts, round_number):
    """Prove every cut point whose two nets are named differently; returns the disproved."""
    jobs = []
    for net, cut in sorted(cuts.items()):
        target = cut['candidates'][0]
        if cut['kind'] == 'tie':
            cut['proof'] = 'tie'
        elif net == target and not generated_name(net):
            cut['proof'] = 'same name'
        else:
            jobs.append((net, target))
    results = prove_pairs(patched, frozen, cells, args, jobs, f'round{round_number}_cut')
    disproved = []
    for (net, target), result in zip(jobs, results):
        cuts[net].update(result)
        if result['proof'] == 'disproved':
            disproved.append(net)
    return disproved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--frozen', required=True, help='routed netlist of the frozen release')
    parser.add_argument('--patched', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True, help='cell and macro Liberty files')
    parser.add_argument('--rtl', required=True, help='folder of the patched RTL, for the unit of each cell')
    parser.add_argument('--top', default='gps_correlator')
    parser.add_argument('--out', required=True, help='change list (JSON)')
    parser.add_argument('--report', help='readable report (default: the change list with .txt)')
    parser.add_argument('--prefix', default='eco_sat_')
    parser.add_argument('--patterns', type=int, default=4096, help='random patterns per net')
    parser.add_argument('--threshold', type=int, default=8,
                        help='signatures with at most this many ones (or zeros) are no cut points')
    parser.add_argument('--hold-low', nargs='*', default=['scan_en', 'test_mode'])
    parser.add_argument('--ignore-port', nargs='*', default=['scan_out'],
                        help='outputs that the frozen netlist drives from its scan chains')
    parser.add_argument('--proof-dir', help='folder for the cut-point cones and their proofs')
    parser.add_argument('--prove', required=True, help='command run in each proof folder on in/patched.v and in/frozen.v; '
                        'exit 0 proves, 1 disproves, anything else leaves the cut undecided')
    parser.add_argument('--proof-timeout', type=int, default=600)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--max-cells', type=int, default=300, help='limit of cells to add')
    args = parser.parse_args()
    started = time.time()
    report_path = args.report or os.path.splitext(args.out)[0] + '.txt'
    args.proof_dir = args.proof_dir or os.path.splitext(args.out)[0] + '_proofs'

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    prepare_cells(cells)
    modules = rtl_hierarchy(args.rtl)
    if args.top not in modules:
        raise EcoError(f'no module {args.top} in {args.rtl}')

    # Both netlists and their signatures
    frozen = Netlist(args.frozen, cells)
    patched = Netlist(args.patched, cells)
    for netlist in (frozen, patched):
        netlist.connect(cells)
        simulate(netlist, cells, args.patterns, set(args.hold_low))
    parsed = time.time()

    registers_new = [name for name, key in patched.registers.items()
                     if key not in set(frozen.registers.values())]
    tainted = tainted_nets(patched, cells, registers_new)
    new, changed, suspects, gone = compare_registers(patched, frozen, cells, tainted)
    if gone:
        raise EcoError(f'{len(gone)} registers only in the frozen netlist, e.g. {gone[:5]}')
    differences = compare_boundary(patched, frozen, cells, set(args.ignore_port))
    if differences:
        raise EcoError(f'{len(differences)} differences outside the registers: ' + '; '.join(differences[:10]))

    # Pins with equal signatures behind new logic: a change that random patterns miss
    os.makedirs(args.proof_dir, exist_ok=True)
    pairs = [(patched.instances[name][1][pin], frozen.instances[old][1][pin]) for name, old, pin in suspects]
    results = prove_pairs(patched, frozen, cells, args, pairs, 'pin')
    undecided = [f'{name}/{pin}' for (name, old, pin), result in zip(suspects, results)
                 if result['proof'] not in ('proved', 'disproved')]
    if undecided:
        raise EcoError(f'{len(undecided)} register pins behind new logic are undecided, e.g. {undecided[:3]}')
    rejected = set()
    found = {}
    for (name, old, pin), (net, target), result in zip(suspects, pairs, results):
        if result['proof'] == 'disproved':
            found.setdefault((name, old), []).append(pin)
            rejected.add(net)
    changed_by_proof = len(found)
    for (name, old), pins in found.items():
        for index, (other, _, known) in enumerate(changed):
            if other == name:
                changed[index] = (name, old, known + pins)
                break
        else:
            changed.append((name, old, pins))
    for netlist in (patched, frozen):
        free_signatures(netlist, cells, args.patterns, set(args.hold_low))

    # Cones, proofs, and again without the disproved cuts
    for attempt in range(10):
        cuts, copied, mapping, new_nets, clocks = plan(patched, frozen, cells, args, new, changed, rejected)
        disproved = prove_cuts(patched, frozen, cells, args, cuts, attempt)
        if not disproved:
            break
        rejected.update(disproved)
    else:
        raise EcoError('cut points still disproved after 10 rounds')

    # Change list
    added = []
    by_unit = {}
    for number, (name, register) in enumerate(sorted(copied.items(), key=lambda item: (item[1], item[0]))):
        master, pins = patched.instances[name]
        cell = cells[master]
        unit, scope = unit_of(register, modules, args.top)
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in cell['outputs']:
                if net in new_nets:
                    connections[pin] = new_nets[net]
            else:
                connections[pin] = mapping[net]
        added.append({'name': f'{args.prefix}{number}', 'master': master, 'unit': unit, 'scope': scope,
                      'register': register_key(register), 'patched_instance': name, 'pins': connections})
        by_unit[unit] = by_unit.get(unit, 0) + 1
    for name in sorted(new):
        master, pins = patched.instances[name]
        cell = cells[master]
        unit, scope = unit_of(name, modules, args.top)
        connections = {}
        for pin, net in sorted(pins.items()):
            if (name, pin) in clocks:
                connections[pin] = clocks[(name, pin)]['candidates'][0]
            elif pin in cell['outputs']:
                connections[pin] = new_nets.get(net, args.prefix + identifier(net))
            else:
                connections[pin] = mapping[net]
        added.append({'name': name, 'master': master, 'unit': unit, 'scope': scope, 'register': register_key(name),
                      'pins': connections, 'new_register': True})
        by_unit[unit] = by_unit.get(unit, 0) + 1

    reconnected = []
    reconnections = []
    for name, old, pins in changed:
        for pin in pins:
            old_net = frozen.instances[old][1][pin]
            reconnected.append((old, pin, old_net))
            reconnections.append({'instance': old, 'pin': pin, 'old_net': old_net,
                                  'net': mapping[patched.instances[name][1][pin]],
                                  'unit': unit_of(name, modules, args.top)[0]})
    kept = set(mapping.values()) | {leaf for clock in clocks.values() for leaf in clock['candidates']}
    removed = dead_cells(frozen, cells, reconnected, kept)
    removal = [{'name': name, 'master': frozen.instances[name][0]} for name in removed]

    unproved = [net for net, cut in cuts.items() if cut['proof'] not in ('proved', 'same name', 'tie')]
    summary = {
        'cells_added': len(added),
        'registers_new': len(new),
        'registers_changed': len(changed),
        'logic_copied': len(copied),
        'cut_points': len(cuts),
        'proofs': sum(1 for cut in cuts.values() if 'proof_folder' in cut),
        'proved': sum(1 for cut in cuts.values() if cut['proof'] == 'proved'),
        'rejected_cuts': len(rejected),
        'pins_proved_unchanged': sum(1 for result in results if result['proof'] == 'proved'),
        'registers_changed_by_proof': changed_by_proof,
        'cells_removed': len(removal),
        'added_by_unit': dict(sorted(by_unit.items())),
        'seconds': round(time.time() - started, 1),
        'seconds_reading_and_simulating': round(parsed - started, 1),
    }
    change_list = {
        'frozen': args.frozen, 'patched': args.patched, 'prefix': args.prefix, 'patterns': args.patterns,
        'new_registers': sorted(new),
        'changed_registers': [{'instance': old, 'pins': pins} for name, old, pins in changed],
        'add': added,
        'reconnect': reconnections,
        'remove': removal,
        'clocks': [{'instance': name, 'pin': pin, **clock} for (name, pin), clock in sorted(clocks.items())],
        'cut_points': [{'patched_net': net, **cut} for net, cut in sorted(cuts.items())],
        'new_nets': dict(sorted(new_nets.items())),
        'summary': summary,
    }
    with open(args.out, 'w') as out:
        json.dump(change_list, out, indent=1)
    write_report(report_path, change_list, unproved)

    if unproved:
        raise EcoError(f'{len(unproved)} cut points are not proved (see {report_path}), e.g. {sorted(unproved)[:3]}')
    if len(added) > args.max_cells:
        raise EcoError(f'{len(added)} cells to add, over the limit of {args.max_cells}')
    print(f'eco_cones: {len(added)} cells to add, {len(removal)} to remove, {len(cuts)} cut points, '
          f'{summary["proved"]} proved, {summary["seconds"]} s')


def write_report(path, change, unproved):
    summary = change['summary']
    lines = [f'ECO cones of {change["patched"]} on {change["frozen"]}', '']
    lines.append(f'{summary["cells_added"]} cells to add ({summary["registers_new"]} new registers, '
                 f'{summary["logic_copied"]} logic cells), {len(change["reconnect"])} pins to reconnect, '
                 f'{summary["cells_removed"]} cells to remove.')
    lines.append(f'{summary["cut_points"]} cut points, {summary["proofs"]} proofs, {summary["proved"]} proved, '
                 f'{summary["rejected_cuts"]} nets dropped as cuts after a disproof.')
    lines.append(f'{summary["pins_proved_unchanged"]} register pins behind new logic proved unchanged, '
                 f'{summary["registers_changed_by_proof"]} registers found changed by proof.')
    lines.append(f'Run time {summary["seconds"]} s ({summary["seconds_reading_and_simulating"]} s reading and '
                 f'simulating, {change["patterns"]} patterns).')
    lines += ['', 'Cells to add by unit', '']
    for unit, count in summary['added_by_unit'].items():
        lines.append(f'  {unit:<24} {count:5d}')
    lines += ['', 'New registers', '']
    lines += [f'  {name}' for name in change['new_registers']]
    lines += ['', 'Changed registers (pins to reconnect)', '']
    for item in change['reconnect']:
        lines.append(f'  {item["instance"]}/{item["pin"]}: {item["old_net"]} -> {item["net"]}')
    lines += ['', 'Clocks of new registers (root, then leaves)', '']
    for clock in change['clocks']:
        lines.append(f'  {clock["instance"]}/{clock["pin"]}: {clock["root"]}, {len(clock["candidates"])} nets, '
                     f'first {clock["candidates"][0]}')
    lines += ['', 'Cut points', '', f'  {"patched net":<52} {"proof":<10} {"frozen nets (first is used)"}']
    for cut in change['cut_points']:
        shown = ', '.join(cut['candidates'][:4]) + (f' and {len(cut["candidates"]) - 4} more'
                                                    if len(cut['candidates']) > 4 else '')
        lines.append(f'  {cut["patched_net"]:<52} {cut["proof"]:<10} {shown}')
    lines += ['', 'Cells to remove', '']
    lines += [f'  {item["name"]} ({item["master"]})' for item in change['remove']]
    if unproved:
        lines += ['', f'Unproved cut points: {len(unproved)}']
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    try:
        main()
    except EcoError as error:
        sys.exit(f'eco_cones: {error}')
