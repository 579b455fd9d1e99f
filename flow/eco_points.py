#!/usr/bin/env python3
"""Metal-only patch of a routed netlist towards a new synthesised netlist, on spare cells.

Both netlists are simulated with the same random values on every register, port and macro output.
A register input whose values differ between them is changed. Its new fan-in cone is walked from the
register towards the sources, and the walk stops at each net whose values some net of the old
netlist repeats, or repeats inverted: those nets are the patch's internal points. The logic between
the points and the changed registers is written as a small module, which synthesis maps onto the
spare cells' functions, and each of its gates takes the nearest free spare cell of its kind. Tie
cells named by --retie take the other polarity by moving their loads to a spare tie cell.

Writes the patch for flow/metal_edit.tcl as Tcl lists, and a report of every connection it changes.
Nothing here is proved: the patched netlist is proved equal to the new RTL afterwards.
"""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import math
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_?$')
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|ASYNC)')
KIT_SUFFIX = re.compile(r'_ASAP7_75t_[A-Z]+$')


def fail(message):
    sys.exit(f'eco_points: {message}')


# LIBRARY
def read_liberty(paths):
    """Output functions and pin directions of every cell."""
    functions = {}
    directions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1).upper()
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
    return functions, directions


def python_expression(function):
    text = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', text).strip()


def verilog_expression(function, names):
    text = function.replace('*', ' & ').replace('+', ' | ').replace('!', ' ~')
    return re.sub(r'\b([A-Za-z_]\w*)\b', lambda match: names[match.group(1)], text)


# NETLIST
def net_name(token):
    token = token.strip()
    if token.startswith('\\'):
        token = token[1:]
    return re.sub(r'\s+', '', token)


class Netlist:
    """A flat view of a structural netlist. Modules that synthesis kept are inlined, their cells and
    inner nets named after the instance with a slash, as the layout's netlist names them."""

    def __init__(self, path, top, directions):
        text = Path(path).read_text()
        self.modules = {}
        for found in re.finditer(r'^module (\S+?)\s*\((.*?)\);(.*?)^endmodule', text, re.M | re.S):
            self.modules[found.group(1)] = found.group(3)
        if top not in self.modules:
            fail(f'no module {top} in {path}')
        self.path = path
        self.directions = directions
        self.module_directions = {}
        for name, body in self.modules.items():
            ports = {}
            for kind, width, port in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+?);', body, re.M):
                ports[port] = 'INPUT' if kind == 'input' else 'OUTPUT'
            self.module_directions[name] = ports
        self.inputs = set()
        self.outputs = set()
        for kind, width, name in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+?);', self.modules[top], re.M):
            bits = [name]
            if width:
                high, low = map(int, re.findall(r'\d+', width))
                bits = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            (self.inputs if kind == 'input' else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.expand(top, '', {})

    def expand(self, module, prefix, port_nets):
        def outer(net):
            if re.match(r"^\d+'[bh][01]$", net) or not prefix:
                return net
            return port_nets.get(net, prefix + net)

        instance = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', re.S)
        for statement in self.modules[module].split(';'):
            statement = statement.strip()
            if statement.startswith('assign'):
                found = re.match(r'assign\s+(\S+)\s*=\s*(\S+)$', statement)
                if not found:
                    fail(f'unparsed assignment in {self.path}: {statement[:80]}')
                self.alias[outer(net_name(found.group(1)))] = outer(net_name(found.group(2)))
                continue
            if not statement or re.match(r'^(input|output|wire)\b', statement):
                continue
            found = instance.match(statement)
            if not found:
                fail(f'unparsed statement in {self.path}: {statement[:80]}')
            master, name, pins_text = found.groups()
            name = prefix + net_name(name)
            pins = {}
            for pin, expression in re.findall(r'\.(\w+)\(((?:[^()]|\([^()]*\))*)\)', pins_text):
                expression = expression.strip()
                if expression.startswith('{'):
                    bits = [outer(net_name(part)) for part in expression.strip('{}').split(',')]
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                elif expression:
                    pins[pin] = outer(net_name(expression))
            if master in self.modules:
                self.expand(master, name + '/', pins)
                continue
            pin_directions = self.directions.get(master)
            if pin_directions is None:
                fail(f'no pin directions for {master}')
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin_directions.get(re.sub(r'\[\d+\]$', '', pin)) == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith('fakeram'):
            return 'macro'
        if SEQUENTIAL.match(master):
            return 'register'
        if master.startswith('TIEHI'):
            return 'one'
        if master.startswith('TIELO'):
            return 'zero'
        return 'gate'


# SIMULATION
class Values:
    """Random source values that both netlists share, by the source's key."""

    def __init__(self, width, seed, biases):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.cache = {}
        self.biases = biases
        self.bus_cache = {}

    def random(self, key):
        if key not in self.cache:
            digest = hashlib.sha256(f'{self.seed}:{key}'.encode()).digest()
            self.cache[key] = random.Random(digest).getrandbits(self.width)
        return self.cache[key]

    def register(self, name):
        found = re.match(r'^(.*)\[(\d+)\]$', name)
        if found and found.group(1) in self.biases:
            bus, bit = found.group(1), int(found.group(2))
            group, choices = self.biases[bus]
            word = bit // group
            if (bus, word) not in self.bus_cache:
                generator = random.Random(hashlib.sha256(f'{self.seed}:{bus}:{word}'.encode()).digest())
                bits = [0] * group
                for pattern in range(self.width):
                    value = generator.choice(choices) if generator.random() < 0.75 else generator.getrandbits(group)
                    for position in range(group):
                        if value >> position & 1:
                            bits[position] |= 1 << pattern
                self.bus_cache[(bus, word)] = bits
            return self.bus_cache[(bus, word)][bit % group]
        return self.random('register:' + name)


def simulate(netlist, values, functions):
    compiled = {}
    result = {}

    def source(net):
        if re.match(r"^\d+'[bh]0$", net):
            return 0
        if re.match(r"^\d+'[bh]1$", net):
            return values.mask
        if net in netlist.alias:
            return None
        if net not in netlist.driver:
            if net in netlist.inputs:
                return values.random('port:' + net)
            return 0
        name, pin = netlist.driver[net]
        kind = netlist.kind(name)
        if kind == 'one':
            return values.mask
        if kind == 'zero':
            return 0
        if kind == 'register':
            state = values.register(REGISTER_SUFFIX.sub('', name))
            return state if pin in ('Q', 'GCLK') else values.mask & ~state
        if kind == 'macro':
            return values.random(f'macro:{name}:{pin}')
        return None

    for start in list(netlist.driver) + list(netlist.alias) + list(netlist.loads) + sorted(netlist.inputs):
        if start in result:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in result:
                stack.pop()
                continue
            value = source(net)
            if value is not None:
                result[net] = value
                stack.pop()
                continue
            if net in netlist.alias:
                target = netlist.alias[net]
                if target not in result:
                    stack.append(target)
                    continue
                result[net] = result[target]
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if (master, pin) not in functions:
                fail(f'no function for {master} {pin}')
            inputs = {p: n for p, n in pins.items() if netlist.directions[master].get(p) == 'INPUT'}
            missing = [n for n in inputs.values() if n not in result]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(python_expression(functions[key]), key[0], 'eval')
            local = {p: result[n] for p, n in inputs.items()}
            result[net] = eval(compiled[key], {}, {'v': local}) & values.mask
            stack.pop()
    return result


# PLACEMENT
def read_places(def_path):
    places = {}
    units = 1000
    with open(def_path) as handle:
        in_components = False
        for line in handle:
            found = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if found:
                units = int(found.group(1))
            if line.startswith('COMPONENTS'):
                in_components = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if in_components:
                found = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', line)
                if found:
                    places[found.group(1).replace('\\', '')] = (int(found.group(3)) / units, int(found.group(4)) / units)
    return places


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='netlist of the routed layout')
    parser.add_argument('--new', required=True, help='netlist synthesised from the new RTL')
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF of the routed layout')
    parser.add_argument('--top', default='tone_extractor')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--spare-prefix', default='spare_')
    parser.add_argument('--retie', default='', help='pattern of kept tie cells, by generate index')
    parser.add_argument('--bias', action='append', default=[],
                        help='BUS:WIDTH:VALUES, words of a register bus drawn mostly from VALUES')
    parser.add_argument('--inserted', nargs='*', default=[], help='outputs that the layout adds, such as scan outputs')
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--trace', nargs='*', default=[], help='nets whose rectification figures are printed')
    parser.add_argument('--min-care', type=int, default=32,
                        help='patterns of each value that a rectification must be decided on')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--synthesize', required=True, help='command that maps the patch module onto spare '
                        'functions; the module file, the output file and the spare masters are appended')
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    files = []
    for pattern in arguments.liberty:
        files.extend(sorted(glob.glob(pattern)))
    functions, directions = read_liberty(files)
    old = Netlist(arguments.old, arguments.top, directions)
    new = Netlist(arguments.new, arguments.top, directions)
    places = read_places(arguments.def_path)
    biases = {}
    for bias in arguments.bias:
        bus, width, choices = bias.split(':')
        values = []
        for part in choices.split(','):
            low, _, high = part.partition('-')
            values.extend(range(int(low), int(high or low) + 1))
        biases[bus] = (int(width), values)
    values = Values(arguments.patterns, arguments.seed, biases)
    report = []
    reconnects = []      # instance pin net
    new_nets = []
    spare_cells = []     # spare function {pin net ...}

    # SPARES
    spares = defaultdict(list)
    tie_nets = {'one': [], 'zero': []}
    for name, (master, pins) in old.cells.items():
        if not name.startswith(arguments.spare_prefix):
            continue
        kind = old.kind(name)
        if kind in ('one', 'zero'):
            tie_nets[kind].append((pins[next(iter(pins))], places.get(name)))
        else:
            spares[master].append(name)
    if not spares:
        fail(f'no spare cell named {arguments.spare_prefix}* in {arguments.old}')
    used = set()

    def nearest_tie(kind, point):
        return min(tie_nets[kind], key=lambda entry: math.dist(entry[1], point))[0]

    # KEPT TIES
    # A tie of the old netlist whose counterpart, the same generate index, has the other polarity in
    # the new one moves its loads to the nearest spare tie of that polarity.
    if arguments.retie:
        def ties_of(netlist):
            result = {}
            for name in netlist.cells:
                if re.fullmatch(arguments.retie, name):
                    key = re.sub(r'\.g_(high|low)\.', '.', name)
                    result[key] = (name, netlist.kind(name))
            return result
        old_ties = ties_of(old)
        new_ties = ties_of(new)
        if set(old_ties) != set(new_ties) or not old_ties:
            fail(f'the kept ties {arguments.retie} differ in number or index: {sorted(old_ties)} {sorted(new_ties)}')
        for key in sorted(old_ties):
            old_name, old_kind = old_ties[key]
            new_kind = new_ties[key][1]
            if old_kind == new_kind:
                continue
            master, pins = old.cells[old_name]
            tie_net = next(iter(pins.values()))
            target = nearest_tie(new_kind, places[old_name])
            for load, pin in list(old.loads[tie_net]):
                reconnects.append((load, pin, target))
                old.cells[load][1][pin] = target
                old.loads[tie_net].remove((load, pin))
                old.loads[target].append((load, pin))
                report.append(f'retie {load}/{pin}: {tie_net} ({old_name}, {old_kind}) -> {target} ({new_kind})')

    old_values = simulate(old, values, functions)
    new_values = simulate(new, values, functions)

    # CHANGED REGISTERS
    old_registers = {}
    for name in old.cells:
        if old.kind(name) == 'register':
            old_registers[REGISTER_SUFFIX.sub('', name)] = name
    changed = []
    for name, (master, pins) in sorted(new.cells.items()):
        if new.kind(name) != 'register' or 'D' not in pins:
            continue
        base = REGISTER_SUFFIX.sub('', name)
        if base not in old_registers:
            fail(f'register {base} of the new netlist is not in the old one')
        old_name = old_registers[base]
        old_d = old.cells[old_name][1]['D']
        if old_values[old_d] != new_values[pins['D']]:
            changed.append((base, old_name, name))
    for port in sorted(new.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if port in old.outputs and old_values.get(port) != new_values.get(port):
            fail(f'output {port} changes, which this method does not patch')
    report.append(f'changed registers: {len(changed)}')
    for base, _, _ in changed:
        report.append(f'  {base}')

    # INTERNAL POINTS
    # Old nets by value, for nets of the new logic that the old netlist already computes.
    by_value = defaultdict(list)
    for net, value in old_values.items():
        if net in old.driver and not old.driver[net][0].startswith(arguments.spare_prefix):
            by_value[value].append(net)

    def old_match(value, excluded=frozenset()):
        if value == 0 or value == values.mask:
            return None
        for candidate, inverted in ((value, False), (values.mask & ~value, True)):
            nets = [net for net in by_value.get(candidate, []) if net not in excluded]
            if nets:
                return min(nets), inverted
        return None

    def index_values():
        by_value.clear()
        for net, value in old_values.items():
            if net in old.driver and not old.driver[net][0].startswith(arguments.spare_prefix):
                by_value[value].append(net)

    # RECTIFICATION POINTS
    # A net of the old netlist whose every load may take a new function instead, so that each sink it
    # reaches gets the new netlist's value: where the net decides a sink, the sink fixes the value the
    # new function must have; elsewhere the function is free. The net that fixes the most changed
    # registers with the least new logic is taken first, and the search repeats until none is left.
    position = {net: index for index, net in enumerate(old_values)}
    compiled = {}

    def evaluate(net, lookup):
        name, pin = old.driver[net]
        master, pins = old.cells[name]
        key = (master, pin)
        if key not in compiled:
            compiled[key] = compile(python_expression(functions[key]), key[0], 'eval')
        local = {p: lookup(n) for p, n in pins.items() if directions[master].get(p) == 'INPUT'}
        return eval(compiled[key], {}, {'v': local}) & values.mask

    def fanout(net):
        cone = set()
        sinks = []
        stack = [net]
        while stack:
            current = stack.pop()
            for target, source in old.alias.items():
                if source == current and target not in cone:
                    cone.add(target)
                    stack.append(target)
            for name, pin in old.loads.get(current, []):
                if old.kind(name) != 'gate':
                    sinks.append((name, pin, current))
                    continue
                master, pins = old.cells[name]
                for output_pin, output_net in pins.items():
                    if directions[master].get(output_pin) == 'OUTPUT' and output_net not in cone:
                        cone.add(output_net)
                        stack.append(output_net)
        return sorted(cone, key=lambda item: position.get(item, 0)), sinks

    def forced(net, value, cone):
        overlay = {net: value}
        lookup = lambda item: overlay[item] if item in overlay else old_values[item]
        for item in cone:
            if item in old.alias:
                overlay[item] = lookup(old.alias[item])
            elif item in old.driver:
                overlay[item] = evaluate(item, lookup)
        return overlay

    new_registers = {}
    for name, (master, pins) in new.cells.items():
        if new.kind(name) == 'register':
            new_registers[REGISTER_SUFFIX.sub('', name)] = pins

    def expected(name, pin, net):
        if old.kind(name) == 'register' and pin == 'D':
            base = REGISTER_SUFFIX.sub('', name)
            if base in new_registers and 'D' in new_registers[base]:
                return new_values[new_registers[base]['D']]
        return old_values[net]

    def fanin(nets):
        cone = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in cone:
                continue
            current = old.alias.get(current, current)
            if current not in old.driver or old.kind(old.driver[current][0]) != 'gate':
                continue
            cone.add(current)
            name, _ = old.driver[current]
            master, pins = old.cells[name]
            stack.extend(n for p, n in pins.items() if directions[master].get(p) == 'INPUT')
        return cone

    def sources_of(region):
        sources = set()
        for net in region:
            name, _ = old.driver[net]
            master, pins = old.cells[name]
            for pin, input_net in pins.items():
                if directions[master].get(pin) == 'INPUT' and input_net not in region:
                    sources.add(input_net)
        return sources

    def walk_cost(net, seen):
        """Gates that copying the new net would add, down to nets that the old netlist gives."""
        if net in seen:
            return 0
        seen.add(net)
        value = new_values[net]
        if value in (0, values.mask) or old_match(value):
            return 0
        if net not in new.driver or new.kind(new.driver[net][0]) != 'gate':
            return 10 ** 6
        name, _ = new.driver[net]
        master, pins = new.cells[name]
        return 1 + sum(walk_cost(n, seen) for p, n in pins.items() if directions[master].get(p) == 'INPUT')

    def new_fanin(nets):
        cone = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in cone:
                continue
            current = new.alias.get(current, current)
            if current not in new.driver or new.kind(new.driver[current][0]) != 'gate':
                continue
            cone.add(current)
            name, _ = new.driver[current]
            master, pins = new.cells[name]
            stack.extend(n for p, n in pins.items() if directions[master].get(p) == 'INPUT')
        return cone

    def implementation(need_zero, need_one, old_nets, new_nets_near, excluded):
        """The cheapest signal that is 1 on need_one and 0 on need_zero: (cost, kind, net, inverted)."""
        care = need_zero | need_one
        old_nets = [net for net in old_nets if net not in excluded]
        if need_one == 0:
            return (0, 'zero', None, False)
        if need_zero == 0:
            return (0, 'one', None, False)
        best = None
        for net in old_nets:
            value = old_values[net]
            for candidate, inverted in ((value, False), (values.mask & ~value, True)):
                if candidate & care == need_one:
                    option = (1 if inverted else 0, 'old', net, inverted)
                    if best is None or option < best:
                        best = option
        if best is not None and best[0] == 0:
            return best

        # One gate of two old nets: an AND of nets that are 1 wherever the function must be, or an
        # OR of nets that are 0 wherever it must not be, each net in either polarity.
        signals = []
        for net in old_nets:
            value = old_values[net]
            signals.append((net, False, value))
            signals.append((net, True, values.mask & ~value))
        covering = [signal for signal in signals if signal[2] & need_one == need_one]
        for index, first in enumerate(covering):
            for second in covering[index + 1:]:
                if first[0] != second[0] and first[2] & second[2] & need_zero == 0:
                    cost = 1 + (first[1] != second[1])
                    option = (cost, 'and', (first[0], second[0]), (first[1], second[1]))
                    if best is None or option < best:
                        best = option
        clear = [signal for signal in signals if signal[2] & need_zero == 0]
        for index, first in enumerate(clear):
            for second in clear[index + 1:]:
                if first[0] != second[0] and (first[2] | second[2]) & need_one == need_one:
                    cost = 1 + (first[1] != second[1])
                    option = (cost, 'or', (first[0], second[0]), (first[1], second[1]))
                    if best is None or option < best:
                        best = option
        if best is not None and best[0] <= 1:
            return best
        for net in new_nets_near:
            value = new_values[net]
            for candidate, inverted in ((value, False), (values.mask & ~value, True)):
                if candidate & care == need_one:
                    option = (walk_cost(net, set()) + (1 if inverted else 0), 'new', net, inverted)
                    if best is None or option < best:
                        best = option
        return best

    def joint_values(moves):
        overlay = {point: (0 if kind == 'zero' else values.mask) for point, kind in moves}
        cone = set()
        sinks = set()
        for point, _ in moves:
            point_cone, point_sinks = fanout(point)
            cone.update(point_cone)
            sinks.update(point_sinks)
        lookup = lambda item: overlay[item] if item in overlay else old_values[item]
        for item in sorted(cone, key=lambda entry: position.get(entry, 0)):
            if any(item == point for point, _ in moves):
                continue
            if item in old.alias:
                overlay[item] = lookup(old.alias[item])
            elif item in old.driver:
                overlay[item] = evaluate(item, lookup)
        return overlay, sinks

    def joint(moves):
        """Wrong values that the moves mend together, or 0 if they make a right value wrong."""
        overlay, sinks = joint_values(moves)
        mended = 0
        for name, pin, sink_net in sinks:
            target = expected(name, pin, sink_net)
            before = old_values[sink_net] ^ target
            after = overlay.get(sink_net, old_values[sink_net]) ^ target
            if after & ~before:
                return 0
            mended += bin(before & ~after).count('1')
        return mended

    def apply_joint(moves):
        overlay, _ = joint_values(moves)
        old_values.update(overlay)

    # Each round takes the point that mends the most wrong sink values for the least new logic. A
    # point whose new function must hold its old value wherever a sink is already right can't make
    # a right value wrong, so the rounds only mend, and end when every changed register is right.
    new_d_nets = [new_registers[base]['D'] for base, _, _ in changed]
    new_near = sorted(new_fanin(new_d_nets))
    fixes = []          # (old net, kind, target, inverted)
    rounds = 0
    remaining = {base for base, _, _ in changed}
    while remaining:
        index_values()
        rounds += 1
        if rounds > 40:
            fail(f'the rectification did not converge; still wrong: {sorted(remaining)}')
        old_d = [old.cells[old_registers[base]][1]['D'] for base in remaining]
        candidates = sorted(fanin(old_d), key=lambda item: -position.get(item, 0))
        region = fanin(old.cells[old_registers[base]][1]['D'] for base, _, _ in changed)
        old_near = sorted(region | sources_of(region))
        best = None
        constants_fit = []
        for net in candidates:
            cone, sinks = fanout(net)
            low = forced(net, 0, cone)
            high = forced(net, values.mask, cone)
            need_zero = need_one = 0
            mended = 0
            for name, pin, sink_net in sinks:
                a = low.get(sink_net, old_values[sink_net])
                b = high.get(sink_net, old_values[sink_net])
                target = expected(name, pin, sink_net)
                decides = a ^ b
                need_zero |= decides & ~(a ^ target) & values.mask
                need_one |= decides & (a ^ target)
                mended += bin(decides & (old_values[sink_net] ^ target)).count('1')
            if net in arguments.trace:
                print(f'trace round {rounds} {net}: mended {mended}, must be 1 on {bin(need_one).count("1")}, '
                      f'0 on {bin(need_zero).count("1")}, conflicts {bin(need_zero & need_one).count("1")}')
            if need_zero & need_one == 0 and (need_zero or need_one) and not (need_zero and need_one):
                constants_fit.append((net, 'zero' if need_one == 0 else 'one'))
            if mended == 0 or need_zero & need_one:
                continue

            # A function fitted to a few decided values may fit them by chance, so each value a point
            # must take has to be decided often enough before the search may fit it.
            if 0 < bin(need_one).count('1') < arguments.min_care or 0 < bin(need_zero).count('1') < arguments.min_care:
                continue
            found = implementation(need_zero, need_one, old_near, new_near, set(cone) | {net})
            if found is None:
                continue
            cost, kind, target, inverted = found
            score = (mended / (1 + cost), -cost, position.get(net, 0))
            if best is None or score > best[0]:
                best = (score, net, kind, target, inverted, mended, cost)

        # Two terms that flag the same wrong value each hide the other from a single point, so where
        # no single point mends for free, pairs of points that may each take a constant are tried.
        if best is None or best[6] > 0:
            pair = None
            for index, first in enumerate(constants_fit):
                for second in constants_fit[index + 1:]:
                    mended_together = joint([first, second])
                    if mended_together and (pair is None or mended_together > pair[0]):
                        pair = (mended_together, first, second)
            if pair and (best is None or pair[0] > best[0][0]):
                for point, kind in pair[1:]:
                    fixes.append((point, kind, None, False))
                    report.append(f'rectify {point} ({len(old.loads[point])} loads) with {kind}, together with '
                                  f'the next or last: {pair[0]} wrong values mended, 0 gates')
                apply_joint([pair[1], pair[2]])
                remaining = {base for base in remaining
                             if old_values[old.cells[old_registers[base]][1]['D']] != new_values[new_registers[base]['D']]}
                continue
        if best is None:
            fail(f'no rectification point mends the registers {sorted(remaining)}')
        _, net, kind, target, inverted, mended, cost = best
        fixes.append((net, kind, target, inverted))
        if kind in ('and', 'or'):
            described = f' {kind} '.join(('~' if flip else '') + n for n, flip in zip(target, inverted))
        else:
            described = f'{kind} {"~" if inverted else ""}{target or ""}'
        report.append(f'rectify {net} ({len(old.loads[net])} loads) with {described}: '
                      f'{mended} wrong values mended, {cost} gates')
        value = {'zero': 0, 'one': values.mask}.get(kind)
        if kind == 'old':
            value = old_values[target]
        elif kind == 'new':
            value = new_values[target]
        if kind in ('and', 'or'):
            inputs = [values.mask & ~old_values[n] if flip else old_values[n] for n, flip in zip(target, inverted)]
            value = inputs[0] & inputs[1] if kind == 'and' else inputs[0] | inputs[1]
        elif inverted:
            value = values.mask & ~value
        cone, _ = fanout(net)
        old_values.update(forced(net, value, cone))
        remaining = {base for base in remaining
                     if old_values[old.cells[old_registers[base]][1]['D']] != new_values[new_registers[base]['D']]}

    # NEW LOGIC
    # Each new function that no old net gives is copied from the new netlist, down to old nets.
    points = {}        # new net -> (old net, inverted)
    patch_cells = []
    visited = set()
    constants = {}

    def walk(net, excluded):
        if net in visited:
            return
        visited.add(net)
        value = new_values[net]
        if value in (0, values.mask):
            constants[net] = 1 if value else 0
            return
        found = old_match(value, excluded)
        if found:
            points[net] = found
            return
        if net not in new.driver or new.kind(new.driver[net][0]) != 'gate':
            fail(f'net {net} of the new netlist has no counterpart and no gate to copy')
        name, _ = new.driver[net]
        patch_cells.append(name)
        master, pins = new.cells[name]
        for pin, input_net in pins.items():
            if directions[master].get(pin) == 'INPUT':
                walk(input_net, excluded)

    # Points are matched on the values after every fix, and never inside the fix's own fan-out.
    index_values()
    for net, kind, target, inverted in fixes:
        if kind == 'new':
            walk(target, set(fanout(net)[0]) | {net})
        elif kind == 'old' and inverted:
            points.setdefault(target + ' (old)', (target, False))
        elif kind in ('and', 'or'):
            for old_net in target:
                points.setdefault(old_net + ' (old)', (old_net, False))

    # PATCH MODULE
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    port_of = {}
    lines = []
    for index, net in enumerate(sorted(points)):
        port_of[net] = f'point_{index}'
    # Constants and existing nets in their own polarity need no gate: their loads are reconnected.
    direct = {net: (kind, target) for net, kind, target, inverted in fixes
              if kind in ('zero', 'one') or (kind == 'old' and not inverted)}
    output_of = {net: f'fix_{index}' for index, (net, _, _, _) in enumerate(fixes) if net not in direct}
    wire_of = {}
    for name in patch_cells:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == 'OUTPUT':
                wire_of[net] = f'wire_{len(wire_of)}'

    def reference(net):
        if net in constants:
            return "1'b1" if constants[net] else "1'b0"
        if net in points:
            return ('~' if points[net][1] else '') + port_of[net]
        return wire_of[net]

    ports = [f'input {port}' for port in port_of.values()] + [f'output {port}' for port in output_of.values()]
    lines.append('module eco_patch (' + ', '.join(ports) + ');')
    for net, wire in wire_of.items():
        lines.append(f'  wire {wire};')
    for name in patch_cells:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if directions[master].get(pin) != 'OUTPUT':
                continue
            names = {p: reference(n) for p, n in pins.items() if directions[master].get(p) == 'INPUT'}
            lines.append(f'  assign {wire_of[net]} = {verilog_expression(functions[(master, pin)], names)};')
    for net, kind, target, inverted in fixes:
        if net in direct:
            continue
        if kind in ('and', 'or'):
            operator = ' & ' if kind == 'and' else ' | '
            text = operator.join(('~' if flip else '') + reference(n + ' (old)') for n, flip in zip(target, inverted))
        else:
            text = reference(target + ' (old)' if kind == 'old' else target)
            if inverted:
                text = f'~({text})'
        lines.append(f'  assign {output_of[net]} = {text};')
    lines.append('endmodule')
    module_path = work / 'eco_patch.v'
    module_path.write_text('\n'.join(lines) + '\n')
    mapped_path = work / 'eco_patch_mapped.v'
    gate_masters = sorted(master for master in spares if not SEQUENTIAL.match(master))
    command = arguments.synthesize.split() + [str(module_path), str(mapped_path)] + gate_masters
    if subprocess.run(command).returncode != 0:
        fail(f'the patch module could not be mapped: {" ".join(command)}')
    mapped = Netlist(str(mapped_path), 'eco_patch', directions)

    # SPARE CELLS
    # Each mapped gate takes the free spare of its kind nearest the centre of what it connects.
    def old_point(port):
        net = next(net for net, name in port_of.items() if name == port)
        return points[net][0]

    def place_of_net(old_net):
        driver = old.driver.get(old_net)
        return places.get(driver[0]) if driver else None

    register_places = [places[name] for net, _, _, _ in fixes for name, _ in old.loads[net] if name in places]
    centre = (sum(point[0] for point in register_places) / len(register_places),
              sum(point[1] for point in register_places) / len(register_places)) if register_places else (0, 0)
    mapped_net = {}
    for port in port_of.values():
        mapped_net[port] = ('old', old_point(port))
    for net, (driver_name, _) in mapped.driver.items():
        kind = mapped.kind(driver_name)
        if kind in ('one', 'zero'):
            mapped_net[net] = (kind, None)
        else:
            mapped_net[net] = ('new', f'eco_{len(new_nets)}')
            new_nets.append(mapped_net[net][1])

    def resolve(net):
        if re.match(r"^\d+'[bh]0$", net):
            return ('zero', None)
        if re.match(r"^\d+'[bh]1$", net):
            return ('one', None)
        if net in mapped.alias:
            return resolve(mapped.alias[net])
        if net not in mapped_net:
            fail(f'net {net} of the mapped patch is neither a port nor driven')
        return mapped_net[net]

    total_distance = 0.0
    for name, (master, pins) in sorted(mapped.cells.items()):
        if mapped.kind(name) in ('one', 'zero'):
            continue
        if master not in spares:
            fail(f'the mapped patch uses {master}, which no spare cell has')
        anchors = []
        for pin, net in pins.items():
            kind, target = resolve(net)
            if kind == 'old' and place_of_net(target):
                anchors.append(place_of_net(target))
        anchor = (sum(point[0] for point in anchors + [centre]) / (len(anchors) + 1),
                  sum(point[1] for point in anchors + [centre]) / (len(anchors) + 1))
        free = [spare for spare in spares[master] if spare not in used]
        if not free:
            fail(f'no free spare {master} is left')
        spare = min(free, key=lambda candidate: math.dist(places[candidate], anchor))
        used.add(spare)
        distance = math.dist(places[spare], anchor)
        total_distance += distance
        report.append(f'gate {name} ({KIT_SUFFIX.sub("", master)}) -> {spare}, '
                      f'{distance:.1f} um from the centre of its connections')
        connections = []
        for pin, net in pins.items():
            kind, target = resolve(net)
            if kind in ('one', 'zero'):
                target = nearest_tie(kind, places[spare])
            connections.append((pin, target))
            report.append(f'  {spare}/{pin} -> {target}')
        spare_cells.append((spare, connections))

    # Loads of a point whose new function is a constant take the nearest spare tie cell.
    for net, (kind, target) in direct.items():
        for name, pin in sorted(old.loads[net]):
            source = nearest_tie(kind, places[name]) if kind in ('zero', 'one') else target
            reconnects.append((name, pin, source))
            report.append(f'load {name}/{pin}: {net} -> {source}')
    for net, port in output_of.items():
        kind, target = resolve(port)
        for name, pin in sorted(old.loads[net]):
            load_target = nearest_tie(kind, places[name]) if kind in ('one', 'zero') else target
            reconnects.append((name, pin, load_target))
            report.append(f'load {name}/{pin}: {net} -> {load_target}')

    # CHECK BY SIMULATION
    # The patched netlist is simulated afresh with the same values, and every register's input and
    # every output must equal the new netlist's. The proof of the patched netlist follows in the flow.
    def connect(name, pin, net):
        master, pins = old.cells[name]
        previous = pins.get(pin)
        if previous is not None:
            if old.driver.get(previous) == (name, pin):
                del old.driver[previous]
            elif (name, pin) in old.loads[previous]:
                old.loads[previous].remove((name, pin))
        pins[pin] = net
        if directions[master].get(pin) == 'OUTPUT':
            old.driver[net] = (name, pin)
        else:
            old.loads[net].append((name, pin))

    for spare, connections in spare_cells:
        for pin, net in connections:
            connect(spare, pin, net)
    for name, pin, net in reconnects:
        connect(name, pin, net)
    patched_values = simulate(old, values, functions)
    wrong = []
    for base, pins in sorted(new_registers.items()):
        if 'D' in pins and base in old_registers:
            if patched_values[old.cells[old_registers[base]][1]['D']] != new_values[pins['D']]:
                wrong.append(base)
    for port in sorted(new.outputs):
        if port in old.outputs and not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            if patched_values.get(port) != new_values.get(port):
                wrong.append(port)
    if wrong:
        fail(f'the patched netlist differs from the new one in simulation at {" ".join(wrong[:10])}')
    report.append(f'simulation: every register input and output of the patched netlist equals the new '
                  f'netlist\'s in {arguments.patterns} patterns')

    report.insert(0, f'patch: {len(spare_cells)} spare cells, {len(points)} internal points, '
                     f'{len(reconnects) + sum(len(c) for _, c in spare_cells)} connections, '
                     f'{total_distance:.1f} um of distance in all')
    for net, (old_net, inverted) in sorted(points.items()):
        report.append(f'point {net} (new) = {"~" if inverted else ""}{old_net} (old)')

    with open(arguments.out, 'w') as handle:
        handle.write('# Generated by flow/eco_points.py; the report beside it says why each line is here.\n')
        handle.write('set metal_new_nets {\n' + ''.join(f'  {tcl_word(net)}\n' for net in new_nets) + '}\n')
        handle.write('set metal_spares {\n')
        for spare, connections in spare_cells:
            handle.write(f'  {{{tcl_word(spare)} {{' + ' '.join(f'{pin} {tcl_word(net)}' for pin, net in connections) + '}}\n')
        handle.write('}\n')
        handle.write('set metal_reconnects {\n')
        for instance, pin, net in reconnects:
            handle.write(f'  {{{tcl_word(instance)} {pin} {tcl_word(net)}}}\n')
        handle.write('}\n')
    Path(arguments.report).write_text('\n'.join(report) + '\n')
    print(report[0])


if __name__ == '__main__':
    main()
