#!/usr/bin/env python3
"""Functional patch between two synthesised netlists of one design.

Compares every register input, macro input and output port of the new netlist with the old one by
the structure of its fan-in cone, down to registers, ports and macros, which keep their names.
For each input that differs, the new cone is copied, except where a part of it already exists in
the old netlist, which is then reused. Writes the patch as Tcl lists for flow/eco_patch.tcl:

  eco_registers  {name master {pin ref ...}}   flip-flops that the old netlist lacks
  eco_cells      {name master {pin ref ...}}   gates of the copied cones
  eco_reconnects {instance pin ref}            inputs of old cells that take a new cone
  eco_removed    {name ...}                    registers of the old netlist that the new one lacks

A ref is {old INSTANCE PIN} (an existing driver), {net NAME} (an output of a kept module, by the
net's name), {port NAME}, {new NET} (a net of the patch) or {register NAME PIN} (an output of a new
flip-flop).
"""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG)')
REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
DRIVE_AND_FLAVOR = re.compile(r'(x\d+|xp\d+)(p\d+)?f?_ASAP7_75t_[A-Z]+$')


SYMMETRIC = re.compile(r'^(AND|OR|NAND|NOR|XOR|XNOR)\d+$|^(FA|HA|MAJ|MAJI)$')
AND_OR = re.compile(r'^(AO|OA|AOI|OAI)\d+$')


def function_of(master):
    """A cell's logic function: its name without drive strength and threshold flavour."""
    return DRIVE_AND_FLAVOR.sub('', master)


def inputs_text(function, inputs):
    """The inputs' digests in an order that does not depend on how like pins were swapped."""
    if SYMMETRIC.match(function):
        return ','.join(sorted(signature for _, signature in inputs))
    if AND_OR.match(function):
        groups = defaultdict(list)
        singles = []
        for pin, signature in inputs:
            numbered = re.match(r'^([A-Z])\d+$', pin)
            if numbered:
                groups[numbered.group(1)].append(signature)
            else:
                singles.append(signature)
        return ';'.join(sorted('(' + ','.join(sorted(group)) + ')' for group in groups.values())) \
            + '|' + ','.join(sorted(singles))
    return ','.join(f'{pin}={signature}' for pin, signature in inputs)


def fail(message):
    sys.exit(f'eco_cones: {message}')


def lef_directions(paths):
    """Pin directions of every LEF macro."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def net_name(token):
    token = token.strip()
    if token.startswith('\\'):
        token = token[1:]
    return re.sub(r'\s+', '', token)


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        return [net_name(part) for part in expression.strip('{} ').split(',')]
    return [net_name(expression)]


class Netlist:
    def __init__(self, path, top, directions):
        with open(path) as handle:
            text = handle.read()
        self.module_ports = {}
        for module in re.finditer(r'^module (\S+?)\(.*?^endmodule', text, re.M | re.S):
            ports = {}
            for kind, rest in re.findall(r'^\s*(input|output)\s+(.*?);', module.group(0), re.M):
                ports[rest.split()[-1]] = 'INPUT' if kind == 'input' else 'OUTPUT'
            self.module_ports[module.group(1)] = ports
        match = re.search(r'^module ' + re.escape(top) + r'\(.*?^endmodule', text, re.M | re.S)
        if not match:
            fail(f'no module {top} in {path}')
        body = match.group(0)
        self.inputs = set()
        self.outputs = set()
        for kind, width, name in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+?);', body, re.M):
            bits = [name]
            if width:
                high, low = map(int, re.findall(r'\d+', width))
                bits = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            (self.inputs if kind == 'input' else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        instance = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', re.S)
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or re.match(r'^(module|input|output|wire|assign|endmodule)\b', statement):
                if statement.startswith('assign'):
                    fail(f'assign statements are not handled: {statement[:80]}')
                continue
            found = instance.match(statement)
            if not found:
                fail(f'unparsed statement in {path}: {statement[:80]}')
            master, name, pins_text = found.groups()
            name = net_name(name)
            pin_directions = directions.get(master) or self.module_ports.get(master)
            if pin_directions is None:
                fail(f'no pin directions for {master}')
            pins = {}
            for pin, expression in re.findall(r'\.(\w+)\(((?:[^()]|\([^()]*\))*)\)', pins_text):
                bits = split_bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = pin_directions.get(pin, pin_directions.get(re.sub(r'\[\d+\]$', '', pin)))
                if direction is None:
                    fail(f'{master} has no pin {pin}')
                if direction == 'OUTPUT':
                    if net in self.driver:
                        fail(f'net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.signature_of = {}

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.module_ports:
            return 'module'
        if master.startswith('fakeram'):
            return 'macro'
        if SEQUENTIAL.match(master):
            return 'register'
        return 'gate'

    def is_input(self, name, pin):
        master = self.cells[name][0]
        directions = self.directions.get(master) or self.module_ports[master]
        return directions.get(pin, directions.get(re.sub(r'\[\d+\]$', '', pin))) != 'OUTPUT'

    def signature(self, net):
        """A digest of the net's fan-in cone, down to named cells and ports."""
        if net in self.signature_of:
            return self.signature_of[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature_of:
                stack.pop()
                continue
            if re.match(r"^\d+'[bh][01]$", current):
                self.signature_of[current] = 'const:' + current[-1]
                stack.pop()
                continue
            if current not in self.driver:
                if current in self.inputs:
                    self.signature_of[current] = 'port:' + current
                    stack.pop()
                    continue
                fail(f'net {current} has no driver')
            name, pin = self.driver[current]
            kind = self.kind(name)
            if kind == 'register':
                self.signature_of[current] = f'reg:{REGISTER_SUFFIX.sub("", name)}:{pin}'
            elif kind in ('macro', 'module'):
                self.signature_of[current] = f'{kind}:{name}:{pin}'
            else:
                master, pins = self.cells[name]
                inputs = sorted((p, n) for p, n in pins.items() if self.is_input(name, p))
                missing = [n for _, n in inputs if n not in self.signature_of]
                if missing:
                    stack.extend(missing)
                    continue
                if function_of(master) == 'BUF':
                    self.signature_of[current] = self.signature_of[inputs[0][1]]
                else:
                    text = function_of(master) + ':' + pin + '|' + inputs_text(
                        function_of(master), [(p, self.signature_of[n]) for p, n in inputs])
                    self.signature_of[current] = 'gate:' + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signature_of[net]

    def sinks(self):
        """Every register, macro and module input and every output port, with its cone's digest."""
        result = {}
        for name, (master, pins) in self.cells.items():
            kind = self.kind(name)
            if kind == 'gate':
                continue
            key_name = REGISTER_SUFFIX.sub('', name) if kind == 'register' else name
            for pin, net in pins.items():
                if self.is_input(name, pin):
                    result[(kind, key_name, pin)] = (name, net, self.signature(net))
        for port in self.outputs:
            result[('port', port, '')] = (port, port, self.signature(port))
        return result


def tcl_list(items):
    def word(item):
        if isinstance(item, (list, tuple)):
            return '{' + tcl_list(item) + '}'
        text = str(item)
        if re.match(r'^[\w.\[\]$:/-]+$', text) and not re.search(r'[\[\]$]', text):
            return text
        return '{' + text + '}'
    return ' '.join(word(item) for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='netlist the layout was built from')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True, help='Tcl file of the patch')
    parser.add_argument('--report', required=True, help='text summary')
    parser.add_argument('--changed', nargs='+', required=True,
                        help='registers whose next state the RTL change alters (patterns, without type suffix)')
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = Netlist(args.old, args.top, directions)
    new = Netlist(args.new, args.top, directions)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    # Nets of the old netlist by their cone's digest, each with its driver. A buffer's output comes
    # after its input, since the layout may have removed or replaced synthesis's buffers.
    old_by_signature = {}
    def buffered(net):
        return net in old.driver and function_of(old.cells[old.driver[net][0]][0]) == 'BUF'
    for net in sorted(old.inputs) + sorted(old.driver, key=buffered):
        signature = old.signature(net)
        if signature.startswith('const:'):
            continue
        if net in old.driver and old.kind(old.driver[net][0]) == 'module':
            old_by_signature.setdefault(signature, ('net', net))
        elif net in old.driver:
            old_by_signature.setdefault(signature, ('old',) + old.driver[net])
        else:
            old_by_signature.setdefault(signature, ('port', net))

    old_register_keys = {k[1]: v[0] for k, v in old_sinks.items() if k[0] == 'register'}
    new_register_keys = {k[1]: v[0] for k, v in new_sinks.items() if k[0] == 'register'}
    new_registers = {name: key for key, name in new_register_keys.items() if key not in old_register_keys}
    old_register_names = old_register_keys
    removed = sorted(name for key, name in old_register_keys.items() if key not in new_register_keys)

    cells = []
    made = {}

    def ref(net):
        signature = new.signature(net)
        if signature.startswith('const:'):
            fail(f'a constant input ({net}) is not handled')
        if signature in old_by_signature:
            return old_by_signature[signature]
        name, pin = new.driver[net]
        if name in new_registers:
            return ('register', name, pin)
        if new.kind(name) != 'gate':
            fail(f'{name} of the new netlist has no counterpart in the old one')
        if net not in made:
            master, pins = new.cells[name]
            for p, n in pins.items():
                if not new.is_input(name, p):
                    made[n] = ('new', 'eco_net_' + str(len(made)))
            connections = []
            for p, n in sorted(pins.items()):
                connections += [p, made[n] if not new.is_input(name, p) else ref(n)]
            cells.append(('eco_' + re.sub(r'\W', '_', name).strip('_'), master, connections))
        return made[net]

    reconnects = []
    registers = []
    changed = [key for key in sorted(new_sinks)
               if not (key[0] == 'register' and new_sinks[key][0] in new_registers)
               and not (key in old_sinks and old_sinks[key][2] == new_sinks[key][2])]
    # Only the registers that the RTL change names take a new cone. Any other input whose cone
    # differs in structure only is left as it is, for the equivalence proof to settle.
    listed = [key for key in changed if key[0] == 'register' and any(
        fnmatch.fnmatchcase(key[1], pattern) for pattern in args.changed)]
    structural = [key for key in changed if key not in listed]
    changed = listed
    unmatched = [pattern for pattern in args.changed
                 if not any(fnmatch.fnmatchcase(key[1], pattern) for key in listed)]
    if unmatched:
        fail('no changed register matches ' + ' '.join(unmatched))
    if any(key[2] == 'CLK' for key in changed):
        fail('a changed clock is not handled')
    for key in changed:
        reconnects.append((old_register_names[key[1]], key[2], ref(new_sinks[key][1])))
    for name in sorted(new_registers):
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if new.is_input(name, pin):
                connections += [pin, ref(net)]
        registers.append((name, master, connections))

    with open(args.out, 'w') as handle:
        handle.write('# Functional patch, written by flow/eco_cones.py; not edited by hand.\n')
        handle.write('set eco_registers {\n' + ''.join(f'  {{{tcl_list(r)}}}\n' for r in registers) + '}\n')
        handle.write('set eco_cells {\n' + ''.join(f'  {{{tcl_list(c)}}}\n' for c in cells) + '}\n')
        handle.write('set eco_reconnects {\n' + ''.join(f'  {{{tcl_list(r)}}}\n' for r in reconnects) + '}\n')
        handle.write('set eco_removed {' + tcl_list(removed) + '}\n')
    with open(args.report, 'w') as handle:
        handle.write(f'old netlist {args.old}: {len(old.cells)} cells\n')
        handle.write(f'new netlist {args.new}: {len(new.cells)} cells\n')
        handle.write(f'changed register inputs: {len(changed)}\n')
        for key in changed:
            handle.write(f'  {key[1]} {key[2]}\n')
        handle.write(f'inputs that differ in structure only, left to the equivalence proof: {len(structural)}\n')
        for key in structural:
            handle.write(f'  {key[0]} {key[1]} {key[2]}\n')
        handle.write(f'new registers: {len(registers)}\n')
        for name, master, _ in registers:
            handle.write(f'  {name} {master}\n')
        handle.write(f'registers removed: {len(removed)}\n')
        for name in removed:
            handle.write(f'  {name}\n')
        handle.write(f'gates copied: {len(cells)}\n')
        counts = defaultdict(int)
        for _, master, _ in cells:
            counts[master] += 1
        for master in sorted(counts):
            handle.write(f'  {counts[master]:4d} {master}\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
