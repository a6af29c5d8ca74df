#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_patch.py : functional patch from a new netlist onto a routed one
# ---------------------------------------------------------------------------
"""Compare a routed netlist with a resynthesized one and write the patch.

Registers, macros and ports are matched by name. Every net of both netlists
gets a signature, its values over random patterns of the register outputs,
macro outputs and input ports that it depends on. A register, macro or
output port whose input has another signature in the new netlist is a
changed end point. Its pin is moved to a routed net of the new signature
with the same support, or, where none exists, to a copy of the new
netlist's cone, cut wherever the routed netlist already has the signal.
"""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys

WORDS = 16
MASK = (1 << 64 * WORDS) - 1


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def read_liberty(paths):
    """Per cell: 'sequential', pin directions and output functions."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = None
            pin = None
            depth = 0
            pin_depth = None
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match and depth == 1:
                    cell = {'sequential': False, 'direction': {}, 'function': {}}
                    cells[match.group(1)] = cell
                if cell is not None:
                    match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
                    if match:
                        pin = match.group(1)
                        pin_depth = depth
                    match = re.match(r'bus\s*\(\s*"?([^")]+)"?\s*\)', text)
                    if match:
                        pin = None
                    if re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', text) or \
                            'clock_gating_integrated_cell' in text:
                        cell['sequential'] = True
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match and pin is not None:
                        cell['direction'][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match and pin is not None:
                        cell['function'][pin] = match.group(1)
                depth += text.count('{') - text.count('}')
                if pin is not None and pin_depth is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None if depth < 1 or (cell is not None and text.endswith('}')) else cell
    return cells


def read_lef_pins(paths):
    """Pin directions of macros from their LEF."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = {'sequential': True, 'direction': {}, 'function': {}}
                    cells[words[1]] = macro
                elif words[0] == 'PIN' and macro is not None:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro is not None and pin is not None:
                    macro['direction'][pin] = words[1].lower()
    return cells


# ---------------------------------------------------------------------------
# Boolean functions of Liberty
# ---------------------------------------------------------------------------

def compile_function(text):
    """A Liberty function as a Python lambda over a dict of pin values."""
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_\[\]]*|[!()*+^&|\']|[01]', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ('+', '|'):
            take()
            right = parse_xor()
            left = '(%s | %s)' % (left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == '^':
            take()
            right = parse_and()
            left = '(%s ^ %s)' % (left, right)
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            right = parse_unary()
            left = '(%s & %s)' % (left, right)
        return left

    def parse_unary():
        token = take()
        if token == '!':
            value = '(MASK ^ %s)' % parse_unary()
        elif token == '(':
            value = parse_or()
            if take() != ')':
                raise ValueError('unbalanced function: ' + text)
        elif token == '0':
            value = '0'
        elif token == '1':
            value = 'MASK'
        else:
            value = 'v[%r]' % token
        while peek() == "'":
            take()
            value = '(MASK ^ %s)' % value
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ValueError('unparsed function: ' + text)
    return eval('lambda v: ' + expression, {'MASK': MASK})


# ---------------------------------------------------------------------------
# Verilog netlists
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+\'[bhd][0-9a-fA-FxXzZ]+|\d+|\S')


def tokens_of(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:].rstrip() if token.startswith('\\') else token


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            tokens = list(tokens_of(handle.read()))
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        index = tokens.index('module')
        while tokens[index] != ';':
            index += 1
        index += 1
        while tokens[index] != 'endmodule':
            word = tokens[index]
            if word in ('input', 'output', 'wire', 'inout'):
                index = self._declaration(tokens, index)
            elif word == 'assign':
                raise ValueError('assign statements are not handled: ' + path)
            else:
                index = self._instance(tokens, index)

    def _declaration(self, tokens, index):
        kind = tokens[index]
        index += 1
        width = None
        if tokens[index] == '[':
            width = (int(tokens[index + 1]), int(tokens[index + 3]))
            index += 5
        while True:
            name = tokens[index]
            bits = [name] if width is None else \
                ['%s[%d]' % (name, bit) for bit in range(max(width), min(width) - 1, -1)]
            if width is not None:
                self.widths[name] = bits
            if kind == 'input':
                self.inputs += bits
            elif kind == 'output':
                self.outputs += bits
            index += 1
            if tokens[index] == ';':
                return index + 1
            index += 1

    def _bits(self, tokens, index):
        """Bit nets of one expression, most significant first."""
        if tokens[index] == '{':
            bits = []
            index += 1
            while tokens[index] != '}':
                if tokens[index] == ',':
                    index += 1
                    continue
                more, index = self._bits(tokens, index)
                bits += more
            return bits, index + 1
        token = tokens[index]
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-F]+)$", token)
        if match:
            size = int(match.group(1))
            value = int(match.group(3), {'b': 2, 'h': 16, 'd': 10}[match.group(2)])
            return ["1'b%d" % ((value >> bit) & 1) for bit in range(size - 1, -1, -1)], index + 1
        if tokens[index + 1] == '[':
            if tokens[index + 3] == ':':
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if high >= low else 1
                return ['%s[%d]' % (token, bit) for bit in range(high, low + step, step)], index + 6
            return ['%s[%s]' % (token, tokens[index + 2])], index + 4
        return self.widths.get(token, [token]), index + 1

    def _instance(self, tokens, index):
        master = tokens[index]
        name = tokens[index + 1]
        index += 2
        if tokens[index] != '(':
            raise ValueError('unexpected token after %s %s: %s' % (master, name, tokens[index]))
        index += 1
        pins = {}
        while tokens[index] != ')':
            if tokens[index] == ',':
                index += 1
                continue
            if tokens[index] != '.':
                raise ValueError('positional connection in ' + name)
            pin = tokens[index + 1]
            index += 3
            bits = []
            if tokens[index] != ')':
                bits, index = self._bits(tokens, index)
            if tokens[index] != ')':
                raise ValueError('unexpected connection of %s/%s' % (name, pin))
            index += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, net in enumerate(bits):
                    pins['%s[%d]' % (pin, len(bits) - 1 - position)] = net
        self.instances[name] = (master, pins)
        return index + 2


# ---------------------------------------------------------------------------
# Signatures
# ---------------------------------------------------------------------------

class Signatures:
    """Net values over random patterns; leaves are named by their source."""

    def __init__(self, netlist, cells, leaf_values):
        self.netlist = netlist
        self.cells = cells
        self.leaf_values = leaf_values
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise ValueError('no view of cell %s (%s)' % (master, name))
            for pin, net in pins.items():
                direction = cell['direction'].get(pin)
                if direction is None:
                    raise ValueError('cell %s has no pin %s' % (master, pin))
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in netlist.inputs:
            self.driver[port] = ('', port)
        self.values = {}
        self.support_cache = {}
        self.functions = {}
        self.input_cache = {}

    def leaf_key(self, net):
        """Name of the source of a net that ends the cone, or None."""
        if net in ("1'b0", "1'b1"):
            return net
        if net not in self.driver:
            return 'undriven:' + net
        name, pin = self.driver[net]
        if name == '':
            return 'port:' + pin
        master = self.netlist.instances[name][0]
        if self.cells[master]['sequential'] or pin not in self.cells[master]['function']:
            return 'pin:%s/%s' % (name, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.leaf_key(top)
            if key is not None:
                self.values[top] = self.leaf_values(key)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.netlist.instances[name]
            waiting = [pins[input_pin] for input_pin in self.inputs_of(master, pin, pins)
                       if pins[input_pin] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.function(master, pin)
            self.values[top] = function({input_pin: self.values[pins[input_pin]]
                                         for input_pin in self.inputs_of(master, pin, pins)})
            stack.pop()
        return self.values[net]

    def inputs_of(self, master, pin, pins):
        key = (master, pin)
        if key not in self.input_cache:
            function = self.cells[master]['function'][pin]
            self.input_cache[key] = [name for name, direction in self.cells[master]['direction'].items()
                                     if direction == 'input'
                                     and re.search(r'\b%s\b' % re.escape(name), function)]
        return [name for name in self.input_cache[key] if name in pins]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master]['function'][pin])
        return self.functions[key]

    def support(self, net):
        """Leaf keys that a net depends on, structurally."""
        if net in self.support_cache:
            return self.support_cache[net]
        result = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            key = self.leaf_key(top)
            if key is not None:
                if key not in ("1'b0", "1'b1"):
                    result.add(key)
                continue
            name, pin = self.driver[top]
            master, pins = self.netlist.instances[name]
            stack.extend(pins[input_pin] for input_pin in self.inputs_of(master, pin, pins))
        self.support_cache[net] = frozenset(result)
        return self.support_cache[net]


def leaf_source(seed):
    cache = {}

    def values(key):
        if key == "1'b0":
            return 0
        if key == "1'b1":
            return MASK
        if key not in cache:
            cache[key] = random.Random('%s:%s' % (seed, key)).getrandbits(64 * WORDS)
        return cache[key]
    return values


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def end_points(netlist, cells, clock_pins):
    """(instance, pin) inputs of registers and macros, and output ports."""
    points = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or not cell['sequential']:
            continue
        for pin, net in pins.items():
            if cell['direction'].get(pin) == 'input' and pin not in clock_pins:
                points.append((name, pin))
    points += [('', port) for port in netlist.outputs]
    return points


def tcl_word(text):
    return '{%s}' % text


def write_tcl(path, patch):
    """Lists for the change stage: cells in creation order, then pins."""
    def source_words(source):
        if 'net' in source:
            return 'net %s' % tcl_word(source['net'])
        return 'cell %s' % tcl_word(source['cell'])

    order = []

    def visit(name):
        if name in order:
            return
        for source in patch['new_cells'][name]['inputs'].values():
            if 'cell' in source:
                visit(source['cell'])
        order.append(name)
    for name in sorted(patch['new_cells']):
        visit(name)

    with open(path, 'w') as handle:
        handle.write('# Generated by flow/lib/netlist_patch.py from %s and %s\n' % (patch['routed'], patch['new']))
        handle.write('set change_cells {\n')
        for name in order:
            cell = patch['new_cells'][name]
            inputs = ' '.join('{%s %s}' % (pin, source_words(source))
                              for pin, source in sorted(cell['inputs'].items()))
            handle.write('  {%s %s %s {%s}}\n' % (tcl_word(name), cell['master'], cell['output'], inputs))
        handle.write('}\n')
        handle.write('set change_pins {\n')
        for connection in patch['changed']:
            handle.write('  {%s %s %s %s}\n' % (tcl_word(connection['instance']), tcl_word(connection['pin']),
                                                 tcl_word(connection['old_net']),
                                                 source_words(connection['source'])))
        handle.write('}\n')
        handle.write('set change_equal_nets {\n')
        for net, nets in sorted(patch['equal_nets'].items()):
            handle.write('  %s {%s}\n' % (tcl_word(net), ' '.join(tcl_word(other) for other in nets)))
        handle.write('}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the new RTL')
    parser.add_argument('--lib', action='append', default=[], help='Liberty of the cells')
    parser.add_argument('--lef', action='append', default=[], help='LEF of macros')
    parser.add_argument('--clock-pin', action='append', default=['CLK'])
    parser.add_argument('--ignore-pin', action='append', default=['SE', 'SI'],
                        help='pins of the routed netlist that the new one lacks (scan)')
    parser.add_argument('--inserted', action='append', default=[],
                        help='INSTANCE/PIN patterns that the layout rewired (scan chains)')
    parser.add_argument('--seed', default='1')
    parser.add_argument('--out', required=True, help='patch as JSON')
    parser.add_argument('--tcl', required=True, help='patch as Tcl lists, for the change stage')
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    for name, cell in read_lef_pins(args.lef).items():
        cells.setdefault(name, cell)
    routed = Netlist(args.routed)
    new = Netlist(args.new)
    values = leaf_source(args.seed)
    routed_signatures = Signatures(routed, cells, values)
    new_signatures = Signatures(new, cells, values)

    # Registers and macros must match by name
    def sequential_names(netlist):
        return {name for name, (master, _) in netlist.instances.items()
                if master in cells and cells[master]['sequential']}
    routed_registers = sequential_names(routed)
    new_registers = sequential_names(new)
    missing = sorted(new_registers - routed_registers)
    if missing:
        sys.exit('registers of the new netlist missing in the routed one: %s' % ', '.join(missing[:20]))
    gone = sorted(name for name in routed_registers - new_registers
                  if not re.match(r'(scan_lockup_|.*clkgate|.*_clone)', name))
    if sorted(set(routed.outputs) ^ set(new.outputs)) or sorted(set(routed.inputs) ^ set(new.inputs)):
        sys.exit('the two netlists have different ports')

    # Changed end points
    changed = []
    for name, pin in end_points(new, cells, args.clock_pin):
        if any(fnmatch.fnmatchcase('%s/%s' % (name, pin), pattern) for pattern in args.inserted):
            continue
        if name == '':
            new_net = pin
            routed_net = pin
        else:
            new_net = new.instances[name][1][pin]
            routed_pins = routed.instances[name][1]
            if pin not in routed_pins:
                sys.exit('%s/%s is unconnected in the routed netlist' % (name, pin))
            routed_net = routed_pins[pin]
        if new_signatures.value(new_net) != routed_signatures.value(routed_net):
            changed.append((name, pin, new_net, routed_net))

    # Routed nets by signature, for the cut points
    by_signature = {}
    for net in list(routed_signatures.driver):
        by_signature.setdefault(routed_signatures.value(net), []).append(net)

    new_cells = {}
    connections = []

    def resolve(new_net):
        """A routed net equal to a net of the new netlist, or a new cell's output."""
        signature = new_signatures.value(new_net)
        support = new_signatures.support(new_net)
        for candidate in by_signature.get(signature, []):
            if routed_signatures.support(candidate) == support:
                return {'net': candidate, 'equal_to': new_net}
        if new_net in ("1'b0", "1'b1"):
            sys.exit('no routed constant %s to reuse' % new_net)
        if new_signatures.leaf_key(new_net) is not None:
            sys.exit('leaf %s of the new netlist has no routed equal' % new_net)
        name, pin = new_signatures.driver[new_net]
        if name not in new_cells:
            master, pins = new.instances[name]
            new_cells[name] = {'master': master, 'output': pin, 'inputs': {}}
            for input_pin in new_signatures.inputs_of(master, pin, pins):
                new_cells[name]['inputs'][input_pin] = resolve(pins[input_pin])
        return {'cell': name, 'pin': pin}

    for name, pin, new_net, routed_net in changed:
        source = resolve(new_net)
        connections.append({'instance': name, 'pin': pin, 'old_net': routed_net,
                            'new_net': new_net, 'source': source})

    candidates = {}
    for connection in connections:
        source = connection['source']
        if 'net' in source:
            nets = [net for net in by_signature[routed_signatures.value(source['net'])]
                    if routed_signatures.support(net) == routed_signatures.support(source['net'])]
            candidates[source['net']] = nets
    for cell in new_cells.values():
        for source in cell['inputs'].values():
            if 'net' in source:
                nets = [net for net in by_signature[routed_signatures.value(source['net'])]
                        if routed_signatures.support(net) == routed_signatures.support(source['net'])]
                candidates[source['net']] = nets

    patch = {
        'routed': args.routed,
        'new': args.new,
        'patterns': 64 * WORDS,
        'end_points_compared': len(end_points(new, cells, args.clock_pin)),
        'registers_gone': gone,
        'changed': connections,
        'new_cells': new_cells,
        'equal_nets': candidates,
    }
    with open(args.out, 'w') as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    write_tcl(args.tcl, patch)
    print('netlist patch: %d end points compared, %d changed, %d new cells' %
          (patch['end_points_compared'], len(connections), len(new_cells)))
    for connection in connections:
        print('  %s/%s: %s' % (connection['instance'] or 'port', connection['pin'],
                               json.dumps(connection['source'])))


if __name__ == '__main__':
    main()
