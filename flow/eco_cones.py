#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py : functional netlist difference written as an odb edit
# ----------------------------------------------------------------------------

import argparse
import itertools
import gzip
import json
import random
import re
import subprocess
import time

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

CELL_RE           = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN_RE            = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION_RE      = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
FUNCTION_RE       = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
FF_RE             = re.compile(r'^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)')
NEXT_STATE_RE     = re.compile(r'^\s*next_state\s*:\s*"([^"]*)"')
CLOCKED_ON_RE     = re.compile(r'^\s*clocked_on\s*:\s*"([^"]*)"')
ICG_RE            = re.compile(r'^\s*clock_gating_integrated_cell\s*:')
LATCH_RE          = re.compile(r'^\s*(latch|statetable)\s*\(')
CLOCK_GATE_PIN_RE = re.compile(r'^\s*clock_gate_(enable|test)_pin\s*:\s*true')


class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.clock_gate = False
        self.latch = False
        self.gate_enables = []
        self.compiled = {}
        self.inputs = []

    @property
    def kind(self):
        if self.clock_gate:
            return 'gate'
        if self.state:
            return 'flop'
        if self.latch:
            return 'latch'
        if self.functions and all(pin in self.functions for pin in self.outputs):
            return 'logic'
        if self.directions:
            return 'box'
        return 'physical'

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'output']


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as stream:
            for line in stream:
                if 'cell' in line:
                    match = CELL_RE.match(line)
                    if match:
                        cell = LibCell(match.group(1))
                        cells.setdefault(cell.name, cell)
                        cell = cells[cell.name]
                        pin = None
                        continue
                if cell is None:
                    continue
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = DIRECTION_RE.match(line)
                if match and pin is not None:
                    if match.group(1) in ('input', 'output', 'inout'):
                        cell.directions[pin] = match.group(1)
                    continue
                match = FUNCTION_RE.match(line)
                if match and pin is not None:
                    cell.functions[pin] = match.group(1)
                    continue
                match = FF_RE.match(line)
                if match:
                    cell.state = (match.group(1), match.group(2))
                    continue
                match = NEXT_STATE_RE.match(line)
                if match:
                    cell.next_state = match.group(1)
                    continue
                match = CLOCKED_ON_RE.match(line)
                if match:
                    cell.clocked_on = match.group(1)
                    continue
                if ICG_RE.match(line):
                    cell.clock_gate = True
                    continue
                if CLOCK_GATE_PIN_RE.match(line) and pin is not None:
                    cell.gate_enables.append(pin)
                    continue
                if LATCH_RE.match(line):
                    cell.latch = True
    for cell in cells.values():
        cell.inputs = [pin for pin, direction in cell.directions.items() if direction == 'input']
    return cells


# Liberty Boolean expressions to Python on bit-parallel integers
TOKEN_RE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]|\S)")


def compile_function(text, variables):
    tokens = [token for token in TOKEN_RE.findall(text) if token]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return '(M ^ %s)' % primary()
        if token == '(':
            inner = alternatives()
            take()
            result = '(%s)' % inner
        elif token == '1':
            result = 'M'
        elif token == '0':
            result = '0'
        else:
            if token not in variables:
                variables.append(token)
            result = 'v[%d]' % variables.index(token)
        while peek() == "'":
            take()
            result = '(M ^ %s)' % result
        return result

    def product():
        terms = [primary()]
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                terms.append(primary())
            elif token is not None and token not in ('+', '|', '^', ')'):
                terms.append(primary())
            else:
                return ' & '.join(terms)

    def exclusive():
        terms = [product()]
        while peek() == '^':
            take()
            terms.append(product())
        return ' ^ '.join('(%s)' % term for term in terms)

    def alternatives():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return ' | '.join('(%s)' % term for term in terms)

    return alternatives()


def evaluator(text):
    variables = []
    body = compile_function(text, variables)
    function = eval('lambda v, M: ' + body)
    return function, variables


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

VERILOG_TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def plain(name):
    if name.startswith('\\'):
        return name[1:]
    return name


class Instance:
    __slots__ = ('name', 'cell', 'pins')

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = []
        self.port_direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def read_verilog(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = VERILOG_TOKEN_RE.findall(text)
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def bits_of(name):
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
        return [name]

    def expression(start):
        # returns (bits most significant first, next position)
        token = tokens[start]
        if token == '{':
            bits = []
            position = start + 1
            while tokens[position] != '}':
                part, position = expression(position)
                bits.extend(part)
                if tokens[position] == ',':
                    position += 1
            return bits, position + 1
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace('_', '')
            number = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
            width = int(width)
            return ['1\'b%d' % ((number >> index) & 1) for index in range(width - 1, -1, -1)], start + 1
        name = plain(token)
        position = start + 1
        if position < count and tokens[position] == '[':
            high = int(tokens[position + 1])
            if tokens[position + 2] == ':':
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, index) for index in range(high, low + step, step)], position + 5
            return ['%s[%d]' % (name, high)], position + 3
        return bits_of(name), position

    while position < count:
        token = tokens[position]
        if token == 'module':
            netlist.name = plain(tokens[position + 1])
            position += 2
            while tokens[position] != ';':
                position += 1
            position += 1
        elif token in ('input', 'output', 'inout', 'wire'):
            position += 1
            bus = None
            if tokens[position] == '[':
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ';':
                if tokens[position] != ',':
                    name = plain(tokens[position])
                    if bus:
                        netlist.ranges[name] = bus
                    if token != 'wire':
                        netlist.ports.append(name)
                        netlist.port_direction[name] = token
                position += 1
            position += 1
        elif token == 'assign':
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            netlist.assigns.extend(zip(left, right))
            position += 1
        elif token == 'endmodule':
            position += 1
        else:
            cell = token
            name = plain(tokens[position + 1])
            instance = Instance(name, cell)
            position += 3
            while tokens[position] != ')':
                if tokens[position] == '.':
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ')':
                        instance.pins[pin] = []
                        position += 4
                    else:
                        bits, position = expression(position + 3)
                        instance.pins[pin] = bits
                        position += 1
                elif tokens[position] == ',':
                    position += 1
                else:
                    raise ValueError('%s: unexpected %r in %s' % (path, tokens[position], name))
            position += 2
            netlist.instances[name] = instance
    return netlist


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

CONSTANTS = {"1'b0": 0, "1'b1": 1}


class CombinationalLoop(Exception):
    def __init__(self, label, cycle):
        super().__init__('%s: combinational loop through %s' % (label, ' '.join(cycle[:5])))
        self.cycle = cycle


class Design:
    def __init__(self, netlist, cells, label):
        self.label = label
        self.netlist = netlist
        self.cells = cells
        self.kind = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None and not instance.pins:
                continue
            if cell is None:
                raise SystemExit('%s: no Liberty cell %s for %s' % (label, instance.cell, instance.name))
            kind = cell.kind
            if kind == 'physical':
                continue
            self.kind[instance.name] = kind
            pins = {}
            for pin, bits in instance.pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    pin_bit = pin if width == 1 and pin in cell.directions else '%s[%d]' % (pin, width - 1 - position)
                    pins[pin_bit] = net
            self.pins[instance.name] = pins
            for pin_bit, net in pins.items():
                base_pin = pin_bit.split('[')[0]
                if cell.directions.get(base_pin) == 'output':
                    self.driver[net] = (instance.name, pin_bit)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin_bit))
        for index, (left, right) in enumerate(netlist.assigns):
            name = '__assign_%d' % index
            self.kind[name] = 'assign'
            self.pins[name] = {'A': right, 'Y': left}
            self.driver[left] = (name, 'Y')
            self.loads.setdefault(right, []).append((name, 'A'))
        self.inputs = []
        self.outputs = []
        for port in netlist.ports:
            bits = ['%s[%d]' % (port, index) for index in self._range(port)] if port in netlist.ranges else [port]
            if netlist.port_direction[port] == 'input':
                self.inputs.extend(bits)
                for bit in bits:
                    self.driver[bit] = ('', bit)
            else:
                self.outputs.extend(bits)
        self.order = self._topological_order()

    def _cycle(self, stuck):
        # Walk back along drivers inside the stuck cells until one repeats
        node = min(stuck)
        seen = {}
        path = []
        while node not in seen:
            seen[node] = len(path)
            path.append(node)
            node = next(source[0] for source in (self.driver.get(net) for net in self.input_nets(node))
                        if source and source[0] in stuck)
        return path[seen[node]:]

    def _range(self, port):
        high, low = self.netlist.ranges[port]
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def cell(self, name):
        return self.cells[self.netlist.instances[name].cell]

    def input_nets(self, name):
        if self.kind[name] == 'assign':
            return [self.pins[name]['A']]
        cell = self.cell(name)
        return [net for pin, net in self.pins[name].items()
                if cell.directions.get(pin.split('[')[0]) != 'output']

    def _topological_order(self):
        # Combinational cells ordered from the boundary points
        combinational = [name for name, kind in self.kind.items() if kind in ('logic', 'assign')]
        pending = {}
        users = {}
        for name in combinational:
            count = 0
            for net in self.input_nets(name):
                source = self.driver.get(net)
                if source and source[0] and self.kind.get(source[0]) in ('logic', 'assign'):
                    count += 1
                    users.setdefault(source[0], []).append(name)
            pending[name] = count
        ready = [name for name in combinational if pending[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, ()):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational):
            raise CombinationalLoop(self.label, self._cycle({name for name in combinational if pending[name] > 0}))
        return order

    def outputs_of(self, name):
        if self.kind[name] == 'assign':
            return [self.pins[name]['Y']]
        cell = self.cell(name)
        return [net for pin, net in self.pins[name].items() if cell.directions.get(pin.split('[')[0]) == 'output']

    # Nets of each compared point, whose OR is its value with scan held off
    def endpoint_nets(self):
        result = {}
        for name, kind in self.kind.items():
            pins = self.pins[name]
            if kind == 'flop':
                result['reg:' + name] = [pins.get('D', "1'b0")]
            elif kind == 'gate':
                result['gate:' + name] = [pins.get(pin, "1'b0") for pin in self.cell(name).gate_enables]
            elif kind in ('box', 'latch'):
                cell = self.cell(name)
                for pin_bit, net in pins.items():
                    if cell.directions.get(pin_bit.split('[')[0]) == 'input' and pin_bit != 'clk':
                        result['boxin:%s/%s' % (name, pin_bit)] = [net]
        for bit in self.outputs:
            if not bit.startswith('scan_out'):
                result['out:' + bit] = [bit]
        return result


def prepare_cells(cells):
    for cell in cells.values():
        if cell.kind == 'logic':
            cell.compiled = {pin: evaluator(cell.functions[pin]) for pin in cell.outputs}
        elif cell.kind == 'flop':
            cell.compiled = {pin: evaluator(cell.functions[pin]) for pin in cell.outputs if pin in cell.functions}
            cell.next_compiled = evaluator(cell.next_state)


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def truth_table(cell, pin):
    function, variables = cell.compiled[pin]
    count = len(variables)
    width = 1 << count
    columns = []
    for index in range(count):
        column = 0
        for row in range(width):
            if (row >> index) & 1:
                column |= 1 << row
        columns.append(column)
    return function(columns, (1 << width) - 1), variables


def symmetric_groups(table, variables):
    # Inputs that can be exchanged without changing the function
    count = len(variables)
    width = 1 << count

    def swapped(first, second):
        result = 0
        for row in range(width):
            bit_first = (row >> first) & 1
            bit_second = (row >> second) & 1
            other = row & ~((1 << first) | (1 << second)) | (bit_first << second) | (bit_second << first)
            if (table >> other) & 1:
                result |= 1 << row
        return result

    groups = []
    for index in range(count):
        for group in groups:
            if swapped(group[0], index) == table:
                group.append(index)
                break
        else:
            groups.append([index])
    return groups


class Shapes:
    # Function of each cell output: buffer, inverter or gate, with its
    # truth table and groups of exchangeable inputs
    def __init__(self):
        self.shapes = {}

    def shape(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.shapes:
            table, variables = truth_table(cell, pin)
            count = len(variables)
            identity = sum(1 << row for row in range(1 << count) if row & 1) if count == 1 else None
            if count == 1 and table == identity:
                kind = 'buffer'
            elif count == 1 and table == ((1 << 2) - 1) ^ identity:
                kind = 'inverter'
            else:
                kind = 'gate'
            self.shapes[key] = (kind, table, variables, symmetric_groups(table, variables))
        return self.shapes[key]


# ----------------------------------------------------------------------------
# Networks for SAT sweeping
# ----------------------------------------------------------------------------

def isop(on_set, upper, count):
    # Irredundant cover of a function with don't cares (Minato-Morreale)
    full = (1 << (1 << count)) - 1
    if on_set == 0:
        return [], 0
    if upper == full:
        return [[None] * count], full
    variable = count - 1
    while variable >= 0:
        mask0, mask1 = cofactor_masks(variable, count)
        shift = 1 << variable
        if ((on_set & mask0) << shift) != (on_set & mask1) or ((upper & mask0) << shift) != (upper & mask1):
            break
        variable -= 1
    mask0, mask1 = cofactor_masks(variable, count)
    shift = 1 << variable
    low_on, high_on = on_set & mask0, (on_set & mask1) >> shift
    low_up, high_up = upper & mask0, (upper & mask1) >> shift
    low_on, high_on = spread(low_on, variable, count), spread(high_on, variable, count)
    low_up, high_up = spread(low_up, variable, count), spread(high_up, variable, count)
    cubes0, cover0 = isop(low_on & ~high_up & full, low_up, count)
    cubes1, cover1 = isop(high_on & ~low_up & full, high_up, count)
    rest_on = (low_on & ~cover0 | high_on & ~cover1) & full
    cubes2, cover2 = isop(rest_on, low_up & high_up, count)
    cubes = []
    for cube in cubes0:
        cube = list(cube)
        cube[variable] = 0
        cubes.append(cube)
    for cube in cubes1:
        cube = list(cube)
        cube[variable] = 1
        cubes.append(cube)
    cubes.extend(cubes2)
    cover = (cover0 & ~literal_mask(variable, count)) | (cover1 & literal_mask(variable, count)) | cover2
    return cubes, cover & full


def literal_mask(variable, count):
    return sum(1 << row for row in range(1 << count) if (row >> variable) & 1)


def cofactor_masks(variable, count):
    high = literal_mask(variable, count)
    return ((1 << (1 << count)) - 1) ^ high, high


def spread(half, variable, count):
    # A cofactor taken from the rows where the variable is 0, copied to both halves
    low = half & (((1 << (1 << count)) - 1) ^ literal_mask(variable, count))
    return low | (low << (1 << variable))


CUBE_CACHE = {}


def cell_cubes(cell, pin):
    key = (cell.name, pin)
    if key not in CUBE_CACHE:
        table, variables = truth_table(cell, pin)
        count = len(variables)
        cubes, cover = isop(table, table, count)
        if cover != table:
            raise SystemExit('cover of %s/%s is wrong' % key)
        rows = [''.join('-' if bit is None else str(bit) for bit in cube) for cube in cubes]
        CUBE_CACHE[key] = (variables, rows)
    return CUBE_CACHE[key]


class Blif:
    # Both designs as combinational networks between boundary points named
    # alike, with the compared points as outputs in the same order
    def __init__(self, constants):
        self.constants = constants
        self.boundary = {}
        self.points = []
        self.texts = []

    def boundary_name(self, key):
        if key not in self.boundary:
            self.boundary[key] = 'k%d' % len(self.boundary)
        return self.boundary[key]

    def add(self, design, prefix):
        names = {}

        def name(net):
            if net not in names:
                names[net] = '%s%d' % (prefix, len(names))
            return names[net]

        lines = []
        driven = set()

        def boundary(net, key, invert=False):
            lines.append('.names %s %s\n%s 1' % (self.boundary_name(key), name(net), '0' if invert else '1'))
            driven.add(net)

        for bit in design.inputs:
            if bit in self.constants:
                lines.append('.names %s%s' % (name(bit), '\n1' if self.constants[bit] else ''))
                driven.add(bit)
            else:
                boundary(bit, 'in:' + bit)
        for instance, kind in design.kind.items():
            if kind in ('logic', 'assign'):
                continue
            cell = design.cell(instance)
            for pin_bit, net in design.pins[instance].items():
                if cell.directions.get(pin_bit.split('[')[0]) != 'output' or net in CONSTANTS:
                    continue
                if kind == 'flop':
                    function, variables = cell.compiled[pin_bit]
                    boundary(net, 'reg:' + instance, invert=variables != [cell.state[0]])
                elif kind == 'gate':
                    boundary(net, 'clk:%s/%s' % (instance, pin_bit))
                else:
                    boundary(net, 'box:%s/%s' % (instance, pin_bit))
        for instance in design.order:
            pins = design.pins[instance]
            if design.kind[instance] == 'assign':
                lines.append('.names %s %s\n1 1' % (name(pins['A']), name(pins['Y'])))
                driven.add(pins['Y'])
                continue
            cell = design.cell(instance)
            for pin in cell.compiled:
                net = pins.get(pin)
                if net is None or net in CONSTANTS:
                    continue
                variables, rows = cell_cubes(cell, pin)
                inputs = [name(pins.get(var, "1'b0")) for var in variables]
                body = '\n'.join('%s 1' % row for row in rows) if variables else ('1' if rows else '')
                lines.append('.names %s %s%s' % (' '.join(inputs), name(net), '\n' + body if body else ''))
                driven.add(net)
        lines.append(".names %s" % name("1'b0"))
        lines.append(".names %s\n1" % name("1'b1"))
        driven.update(CONSTANTS)
        points = {}
        for key, nets in design.endpoint_nets().items():
            point = '%se%d' % (prefix, len(points))
            points[key] = point
            lines.append('.names %s %s\n%s' % (' '.join(name(net) for net in nets), point,
                                              '\n'.join('-' * index + '1' + '-' * (len(nets) - index - 1) + ' 1'
                                                         for index in range(len(nets)))))
        # Nets that nothing drives read 0
        for net in list(names):
            if net not in driven:
                lines.append('.names %s' % names[net])
        self.texts.append((prefix, lines, points))
        return names, points

    def save(self, work, shared):
        # With shared names, the points of both designs become outputs
        # o0000000, o0000001 and so on, which sort in their order
        common = sorted(set(self.texts[0][2]) & set(self.texts[1][2]))
        for prefix, lines, points in self.texts:
            if shared:
                names = ['o%07d' % index for index in range(len(common))]
                outputs = ['.names %s %s\n1 1' % (points[key], name) for key, name in zip(common, names)]
            else:
                names = [points[key] for key in sorted(points)]
                outputs = []
            with open('%s/%s.blif' % (work, prefix), 'w') as stream:
                stream.write('.model %s\n.inputs %s\n.outputs %s\n' % (
                    prefix, ' '.join(sorted(self.boundary.values())), ' '.join(names)))
                stream.write('\n'.join(lines + outputs))
                stream.write('\n.end\n')
        return common


def read_classes(path):
    classes = {}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split(':')
            negated = len(fields) == 4
            classes.setdefault(int(fields[0]), []).append((fields[1], fields[-1], negated))
    return list(classes.values())


# ----------------------------------------------------------------------------
# Rectification
# ----------------------------------------------------------------------------

# A realization is what a base pin is connected to after the edit:
#   ('same', base_net)          an existing base net, unchanged
#   ('net', base_net)           an existing base net, redriven
#   ('copy', new_net, invert)   the new netlist's cone of new_net, copied
#   ('clone', key)              a copy of a base gate on rectified inputs

# Search limits
CONFLICTS    = 100000
CONE_LEAVES  = 14
CONE_STEPS   = 12
WHOLE_LEAVES = 48
WHOLE_STEPS  = 8
EXACT_LEAVES = 14
RANDOM_WIDTH = 8192


class Rectifier:
    def __init__(self, base, new, classes_base, classes_new, shapes):
        self.base = base
        self.new = new
        self.classes_base = classes_base
        self.classes_new = classes_new
        self.shapes = shapes
        self.frozen = set()
        self.unhoisted = set()
        self.hints = {}
        self.forced = set()
        self.group_cache = {}
        self.base_classes = {entry[0] for entry in classes_base.values()}
        self.new_classes = {entry[0] for entry in classes_new.values()}

    # Helpers on both designs
    def logic_driver(self, design, net):
        source = design.driver.get(net)
        if not source or not source[0] or design.kind[source[0]] not in ('logic', 'assign'):
            return None
        return source

    def shape(self, design, instance, pin):
        if design.kind[instance] == 'assign':
            return ('buffer', 2, ['A'], [[0]])
        return self.shapes.shape(design.cell(instance), pin)

    def single_input(self, design, instance, shape):
        return design.pins[instance]['A'] if design.kind[instance] == 'assign' else design.pins[instance][shape[2][0]]

    def canonical(self, net):
        # New nets are taken through buffers and inverters to their logic source
        inverted = False
        while True:
            source = self.logic_driver(self.new, net)
            if not source:
                return net, inverted
            shape = self.shape(self.new, *source)
            if shape[0] == 'logic' or shape[0] == 'gate':
                return net, inverted
            if shape[0] == 'inverter':
                inverted = not inverted
            net = self.single_input(self.new, source[0], shape)

    def equivalent(self, base_net, new_net, inverted):
        first = self.classes_base.get(base_net)
        second = self.classes_new.get(new_net)
        return first is not None and second is not None and first[0] == second[0] \
            and (first[1] ^ second[1]) == inverted

    def group_permutations(self, design, instance, pin):
        kind, table, variables, groups = self.shape(design, instance, pin)
        key = (design.netlist.instances[instance].cell, pin)
        if key not in self.group_cache:
            count = len(variables)
            sizes = [len(group) for group in groups]
            result = []
            for order in itertools.permutations(range(len(groups))):
                if any(sizes[index] != sizes[order[index]] for index in range(len(groups))):
                    continue
                mapping = {}
                for index, group in enumerate(groups):
                    for first, second in zip(group, groups[order[index]]):
                        mapping[first] = second
                same = True
                for row in range(1 << count):
                    moved = 0
                    for index in range(count):
                        if (row >> index) & 1:
                            moved |= 1 << mapping[index]
                    if ((table >> row) & 1) != ((table >> moved) & 1):
                        same = False
                        break
                if same:
                    result.append(order)
            self.group_cache[key] = result
        return groups, self.group_cache[key]

    # One pass of backward matching from the changed endpoints
    def run(self, changed):
        self.pairs = {}
        self.edits = {}
        self.visits = {}
        self.keeps = {}
        self.clones = {}
        base_points = self.base.endpoint_nets()
        new_points = self.new.endpoint_nets()
        for key in changed:
            new_net = new_points[key][0]
            if key not in base_points:
                continue
            kind, name = key.split(':', 1)
            if kind == 'reg':
                load = (name, 'D')
            elif kind == 'gate':
                load = (name, self.base.cell(name).gate_enables[0])
            elif kind == 'boxin':
                load = tuple(name.split('/', 1))
            elif kind == 'out':
                load = ('', name)
            else:
                continue
            base_net = base_points[key][0]
            if key in self.forced:
                realization = ('copy', new_net, False)
            else:
                realization = self.match(base_net, new_net, False)
            self.connect(load, base_net, realization)

    def connect(self, load, base_net, realization):
        if realization == ('net', base_net):
            self.visits.setdefault(base_net, set()).add(load)
        elif realization == ('same', base_net):
            self.keeps.setdefault(base_net, set()).add(load)
        else:
            self.edits[load] = realization

    def match(self, base_net, new_net, inverted):
        if self.equivalent(base_net, new_net, inverted) and base_net not in self.pairs:
            return ('same', base_net)
        new_net, flip = self.canonical(new_net)
        inverted ^= flip
        if self.equivalent(base_net, new_net, inverted) and base_net not in self.pairs:
            return ('same', base_net)
        partner = (new_net, inverted)
        frozen = base_net in self.frozen
        if not frozen and base_net in self.pairs:
            return ('net', base_net) if self.pairs[base_net] == partner else ('copy',) + partner
        if frozen and (base_net,) + partner in self.clones:
            return ('clone', (base_net,) + partner)
        base_source = self.logic_driver(self.base, base_net)
        if not base_source:
            return ('copy',) + partner
        base_shape = self.shape(self.base, *base_source)
        instance = base_source[0]

        # Buffers and inverters of the base are matched one at a time
        if base_shape[0] in ('buffer', 'inverter'):
            input_net = self.single_input(self.base, instance, base_shape)
            input_pin = 'A' if self.base.kind[instance] == 'assign' else base_shape[2][0]
            if not frozen:
                self.pairs[base_net] = partner
            inner = self.match(input_net, new_net, inverted ^ (base_shape[0] == 'inverter'))
            if inner[0] == 'copy' and not frozen:
                del self.pairs[base_net]
                return ('copy',) + partner
            if frozen:
                key = (base_net,) + partner
                self.clones[key] = (instance, {input_pin: inner}, False)
                self.note_clone(key, [inner])
                return ('clone', key)
            self.connect((instance, input_pin), input_net, inner)
            return ('net', base_net)

        new_source = self.logic_driver(self.new, new_net)
        if not new_source:
            return ('copy',) + partner
        new_shape = self.shape(self.new, *new_source)
        count = len(base_shape[2])
        full = (1 << (1 << count)) - 1
        if new_shape[0] != 'gate' or len(new_shape[2]) != count:
            complemented = None
        elif base_shape[1] == new_shape[1]:
            complemented = False
        elif base_shape[1] == full ^ new_shape[1]:
            complemented = True
        else:
            complemented = None
        if complemented is not None and complemented == inverted:
            groups, orders = self.group_permutations(self.base, *base_source)
            new_groups = new_shape[3]
            if [len(group) for group in groups] != [len(group) for group in new_groups]:
                complemented = None
        if complemented is None or complemented != inverted:
            return self.match_cone(base_net, new_net, inverted, partner)

        # Inputs paired group by group, equivalent nets first
        base_pins = self.base.pins[instance]
        new_pins = self.new.pins[new_source[0]]
        best = None
        for order in orders:
            assignment = {}
            score = 0
            for index, group in enumerate(groups):
                candidates = list(new_groups[order[index]])
                for variable in group:
                    for other in candidates:
                        if self.equivalent(base_pins.get(base_shape[2][variable]),
                                           new_pins.get(new_shape[2][other]), False):
                            assignment[variable] = other
                            candidates.remove(other)
                            score += 1
                            break
                for variable in group:
                    if variable not in assignment:
                        assignment[variable] = candidates.pop(0)
            if best is None or score > best[0]:
                best = (score, assignment)
        if best is None:
            return ('copy',) + partner
        assignment = best[1]
        if not frozen:
            self.pairs[base_net] = partner
        inputs = {}
        for variable in range(count):
            pin = base_shape[2][variable]
            input_net = base_pins.get(pin, "1'b0")
            new_input = new_pins.get(new_shape[2][assignment[variable]], "1'b0")
            inputs[pin] = (input_net, self.match(input_net, new_input, False))
        if frozen:
            key = (base_net,) + partner
            self.clones[key] = (instance, {pin: value[1] for pin, value in inputs.items()}, False)
            self.note_clone(key, [value[1] for value in inputs.values()])
            return ('clone', key)
        for pin, (input_net, realization) in inputs.items():
            self.connect((instance, pin), input_net, realization)
        return ('net', base_net)

    # Cones whose gates differ but whose function is the same over leaves
    # of known function and a few paired open leaves, as after reassociation
    def match_cone(self, base_net, new_net, inverted, partner):
        result = self.match_whole_cone(base_net, new_net, inverted, partner)
        if result is not None:
            return result
        base_leaves = self.gate_inputs(self.base, base_net)
        new_leaves = self.gate_inputs(self.new, new_net)
        for step in range(CONE_STEPS):
            if base_leaves is None or new_leaves is None:
                break
            base_keys = {leaf: self.base_key(leaf) for leaf in base_leaves}
            new_keys = {leaf: self.new_key(leaf) for leaf in new_leaves}
            present = {key[0] for key in base_keys.values() if key}
            open_base = [leaf for leaf in base_leaves if base_keys[leaf] is None]
            open_new = [leaf for leaf in new_leaves if new_keys[leaf][0] not in present
                        and (new_keys[leaf][0][0] == 'new' or not self.known(self.classes_new, leaf, self.base_classes))]
            variables = present | {key[0] for key in new_keys.values()}
            if len(variables) + len(open_base) > CONE_LEAVES:
                break
            if len(open_base) == len(open_new) <= 3:
                for order in itertools.permutations(open_new):
                    for flips in itertools.product((False, True), repeat=len(order)):
                        pairing = {leaf: (other, flip) for leaf, other, flip in zip(open_base, order, flips)}
                        if self.same_function(base_net, new_net, inverted, base_keys, new_keys, pairing):
                            return self.accept_cone(base_net, partner, base_leaves, pairing)
            if len(open_base) > len(open_new):
                base_leaves = self.expand(self.base, base_leaves, open_base)
            elif len(open_new) > len(open_base):
                new_leaves = self.expand(self.new, new_leaves, open_new)
            else:
                # Equal counts that do not pair: the side with the smaller
                # open leaf opens it
                grown = self.expand(self.base, base_leaves, open_base)
                if grown is not None and (len(grown) <= len(new_leaves) or not open_new):
                    base_leaves = grown
                else:
                    new_leaves = self.expand(self.new, new_leaves, open_new)
        return ('copy',) + partner

    # Both cones opened down to leaves of known function
    def match_whole_cone(self, base_net, new_net, inverted, partner):
        base_leaves = self.gate_inputs(self.base, base_net)
        new_leaves = self.gate_inputs(self.new, new_net)
        for step in range(WHOLE_STEPS):
            if base_leaves is None or new_leaves is None:
                return None
            base_keys = {leaf: self.base_key(leaf) for leaf in base_leaves}
            new_keys = {leaf: self.new_key(leaf) for leaf in new_leaves}
            present = {key[0] for key in base_keys.values() if key}
            open_base = [leaf for leaf in base_leaves if base_keys[leaf] is None]
            open_new = [leaf for leaf in new_leaves if new_keys[leaf][0] not in present
                        and (new_keys[leaf][0][0] == 'new' or not self.known(self.classes_new, leaf, self.base_classes))]
            if len(present | {key[0] for key in new_keys.values()}) + len(open_base) > WHOLE_LEAVES:
                return None
            if not open_base and not open_new:
                if self.same_function(base_net, new_net, inverted, base_keys, new_keys, {}):
                    return self.accept_cone(base_net, partner, base_leaves, {})
                return None
            for leaf in open_base:
                base_leaves = self.expand(self.base, base_leaves, [leaf])
                if base_leaves is None:
                    return None
            for leaf in open_new:
                new_leaves = self.expand(self.new, new_leaves, [leaf])
                if new_leaves is None:
                    return None
        return None

    # Leaf variables: a class of known function, or a new net that a
    # redriven base net or a new leaf carries
    def new_identity(self, net, flip):
        canonical, inverted = self.canonical(net)
        entry = self.classes_new.get(canonical)
        if entry is not None and entry[0] in self.base_classes:
            return (('class', entry[0]), flip ^ inverted ^ entry[1])
        return (('new', canonical), flip ^ inverted)

    def base_key(self, net):
        partner = self.pairs.get(net)
        if partner is None and net not in self.frozen:
            partner = self.hints.get(net)
        if partner is not None and partner[0] != 'inside':
            return self.new_identity(partner[0], partner[1])
        if partner is None and self.known(self.classes_base, net, self.new_classes):
            entry = self.classes_base[net]
            return (('class', entry[0]), entry[1])
        return None

    def new_key(self, net):
        entry = self.classes_new.get(net)
        if entry is not None and entry[0] in self.base_classes:
            return (('class', entry[0]), entry[1])
        return self.new_identity(net, False)

    def known(self, classes, net, other):
        entry = classes.get(net)
        return entry is not None and entry[0] in other

    def gate_inputs(self, design, net):
        source = self.logic_driver(design, net)
        if not source:
            return None
        return list(dict.fromkeys(design.input_nets(source[0])))

    def expand(self, design, leaves, candidates):
        # The open leaf with a logic driver and the fewest inputs is opened
        best = None
        for leaf in candidates:
            inputs = self.gate_inputs(design, leaf)
            if inputs is not None and (best is None or len(inputs) < len(best[1])):
                best = (leaf, inputs)
        if best is None:
            return None
        result = [leaf for leaf in leaves if leaf != best[0]]
        for net in best[1]:
            if net not in result:
                result.append(net)
        return result

    def cone_table(self, design, root, columns, width):
        mask = (1 << width) - 1
        values = dict(columns)
        values["1'b0"] = 0
        values["1'b1"] = mask

        def evaluate(net, depth):
            if net in values:
                return values[net]
            source = self.logic_driver(design, net)
            if not source or depth > 24:
                raise KeyError(net)
            instance, pin = source
            if design.kind[instance] == 'assign':
                result = evaluate(design.pins[instance]['A'], depth + 1)
            else:
                function, variables = design.cell(instance).compiled[pin]
                result = function([evaluate(design.pins[instance].get(var, "1'b0"), depth + 1)
                                   for var in variables], mask)
            values[net] = result
            return result

        return evaluate(root, 0), values

    def leaf_columns(self, base_keys, new_keys, pairing):
        index = {}
        for leaf, key in base_keys.items():
            name = ('open', leaf) if key is None else key[0]
            index.setdefault(name, len(index))
        paired_new = {other for other, flip in pairing.values()}
        for leaf, key in new_keys.items():
            if leaf not in paired_new:
                index.setdefault(key[0], len(index))
        count = len(index)
        if count <= EXACT_LEAVES:
            width = 1 << count
            column = [sum(1 << row for row in range(width) if (row >> variable) & 1) for variable in range(count)]
        else:
            # Wider cones are compared on random patterns here; the whole
            # edit is proved afterwards.
            width = RANDOM_WIDTH
            generator = random.Random(count)
            column = [generator.getrandbits(width) for variable in range(count)]
        mask = (1 << width) - 1
        base_columns = {}
        for leaf, key in base_keys.items():
            if key is None:
                base_columns[leaf] = column[index[('open', leaf)]]
            else:
                base_columns[leaf] = column[index[key[0]]] ^ (mask if key[1] else 0)
        new_columns = {}
        for leaf, (other, flip) in pairing.items():
            new_columns[other] = column[index[('open', leaf)]] ^ (mask if flip else 0)
        for leaf, key in new_keys.items():
            if leaf not in new_columns:
                new_columns[leaf] = column[index[key[0]]] ^ (mask if key[1] else 0)
        return base_columns, new_columns, width

    def same_function(self, base_net, new_net, inverted, base_keys, new_keys, pairing):
        base_columns, new_columns, width = self.leaf_columns(base_keys, new_keys, pairing)
        try:
            base_table, _ = self.cone_table(self.base, base_net, base_columns, width)
            new_table, _ = self.cone_table(self.new, new_net, new_columns, width)
        except KeyError:
            return False
        mask = (1 << width) - 1
        return base_table == (new_table ^ mask if inverted else new_table)

    def accept_cone(self, base_net, partner, base_leaves, pairing):
        # Nets inside the base cone change with their open leaves, so every
        # load of theirs has to lie inside the cone.
        columns = {leaf: 0 for leaf in base_leaves}
        _, values = self.cone_table(self.base, base_net, columns, 1)
        inside = [net for net in values if net not in columns and net not in CONSTANTS]
        if any(net in self.frozen or (net in self.pairs and net != base_net) for net in inside):
            return self.clone_cone(base_net, partner, pairing, inside)
        for net in inside:
            self.pairs[net] = partner if net == base_net else ('inside', base_net)
        realized = {leaf: self.match(leaf, other, flip) for leaf, (other, flip) in pairing.items()}
        for leaf in base_leaves:
            partner = self.pairs.get(leaf) or self.hints.get(leaf)
            if leaf not in realized and partner is not None and partner[0] != 'inside':
                realized[leaf] = self.match(leaf, partner[0], partner[1])
        for net in inside:
            instance = self.logic_driver(self.base, net)[0]
            outputs = [] if self.base.kind[instance] == 'assign' else self.base.cell(instance).outputs
            for pin, input_net in self.base.pins[instance].items():
                if pin in outputs or input_net in CONSTANTS:
                    continue
                if input_net in realized:
                    self.connect((instance, pin), input_net, realized[input_net])
                elif input_net in inside:
                    self.visits.setdefault(input_net, set()).add((instance, pin))
                else:
                    self.keeps.setdefault(input_net, set()).add((instance, pin))
        return ('net', base_net)

    # A cone whose nets keep other loads is copied from the base instead
    def clone_cone(self, base_net, partner, pairing, inside):
        root_key = (base_net,) + partner
        if root_key in self.clones:
            return ('clone', root_key)
        leaves = {net: self.match(net, other, flip) for net, (other, flip) in pairing.items()}
        for net in reversed(inside):
            key = root_key if net == base_net else (net, 'cone') + root_key
            instance, pin = self.logic_driver(self.base, net)
            inputs = {}
            cell_pins = self.base.pins[instance]
            outputs = [] if self.base.kind[instance] == 'assign' else self.base.cell(instance).outputs
            for input_pin, input_net in cell_pins.items():
                if input_pin in outputs:
                    continue
                if input_net in leaves:
                    inputs[input_pin] = leaves[input_net]
                elif input_net in inside:
                    inputs[input_pin] = ('clone', root_key if input_net == base_net else (input_net, 'cone') + root_key)
                else:
                    inputs[input_pin] = ('same', input_net)
            self.clones[key] = (instance, inputs, False)
            self.note_clone(key, list(inputs.values()))
        return ('clone', root_key)

    def note_clone(self, key, realizations):
        # A copied base gate reads unchanged nets as they were
        for realization in realizations:
            if realization[0] == 'same':
                self.keeps.setdefault(realization[1], set()).add(('clone', key))

    # Loads of a buffer tree that all take the same new function are
    # reconnected at the tree's input instead, so that the tree keeps
    # driving them.
    def hoist(self):
        hoisted = 0
        while True:
            by_net = {}
            for load, realization in self.edits.items():
                if load[0]:
                    by_net.setdefault(self.base.pins[load[0]][load[1]], []).append(load)
            moved = False
            for net, loads in by_net.items():
                targets = {self.edits[load] for load in loads}
                source = self.logic_driver(self.base, net)
                if len(targets) != 1 or not source or net in self.base.outputs or net in self.unhoisted:
                    continue
                if len(loads) != len(self.base.loads.get(net, [])):
                    continue
                shape = self.shape(self.base, *source)
                target = targets.pop()
                if shape[0] == 'inverter' and target[0] == 'copy':
                    target = ('copy', target[1], not target[2])
                elif shape[0] != 'buffer':
                    continue
                for load in loads:
                    del self.edits[load]
                instance = source[0]
                pin = 'A' if self.base.kind[instance] == 'assign' else shape[2][0]
                self.edits[(instance, pin)] = target
                hoisted += 1
                moved = True
            if not moved:
                return hoisted

    # Nets to be redriven whose loads are not all inside the change
    def tainted(self):
        # Nets behind a redriven net that are not redriven themselves: they
        # belong to gates that the edit leaves without loads, and their old
        # function is gone.
        result = set()
        stack = list(self.pairs)
        while stack:
            net = stack.pop()
            for instance, pin in self.base.loads.get(net, []):
                if self.base.kind.get(instance) not in ('logic', 'assign'):
                    continue
                for output in self.base.outputs_of(instance):
                    if output not in self.pairs and output not in result:
                        result.add(output)
                        stack.append(output)
        return result

    def dead_instances(self):
        # Base gates whose loads are all reconnected or dead themselves
        dead = set()
        outputs = set(self.base.outputs)
        for instance in reversed(self.base.order):
            alive = False
            for net in self.base.outputs_of(instance):
                if net in outputs:
                    alive = True
                    break
                for load in self.base.loads.get(net, []):
                    if load not in self.edits and load[0] not in dead:
                        alive = True
                        break
                if alive:
                    break
            if not alive:
                dead.add(instance)
        return dead

    def inconsistent(self):
        bad = set()
        dead = self.dead_instances()
        for base_net in self.pairs:
            kept = [load for load in self.keeps.get(base_net, ()) if load not in self.edits and load[0] not in dead]
            if kept:
                bad.add(base_net)
                continue
            expected = self.visits.get(base_net, set())
            for load in self.base.loads.get(base_net, []):
                if load in expected or load in self.edits or load[0] in dead:
                    continue
                bad.add(base_net)
                break
            else:
                if base_net in self.base.outputs:
                    bad.add(base_net)
        return bad

    def solve(self, changed, log):
        self.hints = {}
        for iteration in range(200):
            # The second run knows every redriven net of the first
            self.run(changed)
            self.hints = {net: partner for net, partner in self.pairs.items() if partner[0] != 'inside'}
            self.run(changed)
            bad = self.inconsistent()
            log('rectify: pass %d, %d nets redriven, %d pins reconnected, %d nets with other loads'
                % (iteration + 1, len(self.pairs), len(self.edits), len(bad)))
            if not bad:
                log('rectify: %d buffer trees take their new function at their input' % self.hoist())
                return
            self.frozen |= bad
        raise SystemExit('rectify: no consistent set of points')


# ----------------------------------------------------------------------------
# New cells of the edit
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, rectifier, new_flops, places):
        self.rectifier = rectifier
        self.base = rectifier.base
        self.new = rectifier.new
        self.new_flops = new_flops
        self.places = places
        self.added_loads = {}
        self.cells = []
        self.nets = []
        self.made = {}
        self.counter = 0
        members = {}
        tainted = rectifier.tainted()
        for net, (cls, inverted) in rectifier.classes_base.items():
            if net in rectifier.pairs or net in tainted or net in CONSTANTS:
                continue
            members.setdefault(cls, []).append((inverted, len(self.base.loads.get(net, [])), net))
        self.members = {cls: sorted(entries) for cls, entries in members.items()}
        self.partners = {}
        for net, partner in rectifier.pairs.items():
            self.partners.setdefault(partner, net)

    def fresh(self, kind):
        self.counter += 1
        return 'eco_%s_%d' % (kind, self.counter)

    def add_cell(self, master, pins, output_pin):
        name = self.fresh('cell')
        net = self.fresh('net')
        self.nets.append(net)
        pins = dict(pins)
        pins[output_pin] = net
        self.cells.append((name, master, pins))
        return net

    def tie(self, value):
        key = ('tie', value)
        if key not in self.made:
            self.made[key] = self.add_cell(TIE_HIGH if value else TIE_LOW, {}, 'H' if value else 'L')
        return self.made[key]

    def inverter(self, net):
        key = ('inv', net)
        if key not in self.made:
            self.made[key] = self.add_cell(INVERTER, {'A': net}, 'Y')
        return self.made[key]

    # Of several base nets with the function, the one whose driver is
    # near the load and has taken few new loads
    def pick(self, entries, near):
        best = None
        for polarity, loads, base_net in entries:
            source = self.base.driver.get(base_net)
            place = self.places.get(source[0]) if source and source[0] else None
            far = abs(place[0] - near[0]) + abs(place[1] - near[1]) if place and near else FAR
            cost = far + LOAD_COST * (loads + self.added_loads.get(base_net, 0))
            if best is None or cost < best[0]:
                best = (cost, base_net)
        self.added_loads[best[1]] = self.added_loads.get(best[1], 0) + 1
        return best[1]

    # A base net that carries the function of a new net
    def new_net(self, net, inverted=False, near=None):
        if net in CONSTANTS:
            return self.tie(CONSTANTS[net] ^ inverted)
        canonical, flip = self.rectifier.canonical(net)
        inverted ^= flip
        for candidate in ((net, inverted ^ flip), (canonical, inverted)):
            cls = self.rectifier.classes_new.get(candidate[0])
            if cls is not None and cls[0] in self.members:
                entries = self.members[cls[0]]
                same = [entry for entry in entries if entry[0] ^ cls[1] == candidate[1]]
                if same:
                    return self.pick(same, near)
                return self.inverter(self.pick(entries, near))
        for polarity in (False, True):
            base_net = self.partners.get((canonical, inverted ^ polarity))
            if base_net is not None:
                return self.inverter(base_net) if polarity else base_net
        key = ('copy', canonical)
        if inverted and key not in self.made:
            # The complement cell of the copied gate spares an inverter
            complement_key = ('complement', canonical)
            if complement_key not in self.made:
                source = self.new.driver.get(canonical)
                master = None
                if source and source[0] and self.new.kind[source[0]] == 'logic':
                    master = complement(self.base.cells, self.new.cell(source[0]))
                if master is None:
                    self.made[complement_key] = None
                else:
                    self.made[complement_key] = self.copy_gate(canonical, near, master)
            if self.made[complement_key] is not None:
                return self.made[complement_key]
        if key not in self.made:
            self.made[key] = self.copy_gate(canonical, near)
        result = self.made[key]
        return self.inverter(result) if inverted else result

    def copy_gate(self, net, near, master=None):
        source = self.new.driver.get(net)
        if source is None:
            raise SystemExit('patch: new net %s has no driver' % net)
        instance, pin = source
        if not instance:
            raise SystemExit('patch: input %s has no base equivalent' % net)
        kind = self.new.kind[instance]
        if kind == 'flop' and instance in self.new_flops:
            return self.new_flops[instance].output(pin)
        if kind not in ('logic',):
            raise SystemExit('patch: %s of %s has no base equivalent' % (pin, instance))
        cell = self.new.cell(instance)
        inputs = {}
        for input_pin in cell.compiled[pin][1]:
            inputs[input_pin] = self.new_net(self.new.pins[instance].get(input_pin, "1'b0"), near=near)
        master = master or cell.name
        if len(cell.outputs) > 1:
            # Multi-output cells are copied once with all outputs
            key = ('multi', instance)
            if key not in self.made:
                name = self.fresh('cell')
                pins = {}
                for input_pin in cell.inputs:
                    pins[input_pin] = self.new_net(self.new.pins[instance].get(input_pin, "1'b0"), near=near)
                outputs = {}
                for output_pin in cell.outputs:
                    output_net = self.fresh('net')
                    self.nets.append(output_net)
                    pins[output_pin] = output_net
                    outputs[output_pin] = output_net
                self.cells.append((name, master, pins))
                self.made[key] = outputs
            return self.made[key][pin]
        return self.add_cell(master, inputs, pin)

    def realize(self, realization, near=None):
        kind = realization[0]
        if kind in ('net', 'same'):
            return realization[1]
        if kind == 'copy':
            return self.new_net(realization[1], realization[2], near)
        if kind == 'clone':
            key = ('clone',) + realization[1]
            if key not in self.made:
                instance, inputs, inverted = self.rectifier.clones[realization[1]]
                cell = self.base.cell(instance)
                pins = {pin: self.realize(value, near) for pin, value in inputs.items()}
                output_pin = [pin for pin in cell.outputs][0]
                self.made[key] = self.add_cell(cell.name, pins, output_pin)
            return self.made[key]
        raise SystemExit('patch: unknown realization %r' % (realization,))


COMPLEMENTS = {}
DONT_USE = []


def complement(cells, cell):
    # A cell of the same flavour and pins whose output is the complement
    if not COMPLEMENTS:
        by_function = {}
        for other in cells.values():
            if other.kind != 'logic' or len(other.outputs) != 1 or not other.inputs:
                continue
            by_function.setdefault(sorted_table(other), []).append(other.name)
        for other in cells.values():
            if other.kind != 'logic' or len(other.outputs) != 1 or not other.inputs:
                continue
            names, table, width = sorted_table(other)
            candidates = [name for name in by_function.get((names, ((1 << width) - 1) ^ table, width), [])
                          if not any(fnmatch_name(name, pattern) for pattern in DONT_USE)]
            flavour = other.name.rsplit('_', 1)[-1]
            candidates = sorted(candidates, key=lambda name: (name.rsplit('_', 1)[-1] != flavour, drive(name), name))
            COMPLEMENTS[other.name] = candidates[0] if candidates else None
    if len(cell.outputs) != 1:
        return None
    return COMPLEMENTS.get(cell.name)


def drive(name):
    match = re.search(r'x(\d+)', name)
    return int(match.group(1)) if match else 0


def sorted_table(cell):
    # Truth table with the inputs taken in the order of their names
    function, variables = cell.compiled[cell.outputs[0]]
    names = tuple(sorted(cell.inputs))
    width = 1 << len(names)
    columns = {name: sum(1 << row for row in range(width) if (row >> index) & 1) for index, name in enumerate(names)}
    table = function([columns.get(variable, 0) for variable in variables], (1 << width) - 1)
    return names, table, width


# Cells of the patch
INVERTER  = 'INVx1_ASAP7_75t_R'
FAR       = 1000.0
LOAD_COST = 5.0
TIE_HIGH  = 'TIEHIx1_ASAP7_75t_R'
TIE_LOW   = 'TIELOx1_ASAP7_75t_R'


# ----------------------------------------------------------------------------
# Registers that only the new netlist has
# ----------------------------------------------------------------------------

class NewFlop:
    # Placed as the scan twin of the new netlist's flop, clocked from the
    # same clock gate or port
    def __init__(self, new, name, root):
        self.name = name
        cell = new.cell(name)
        self.master = scan_master(cell.name)
        self.root = root
        self.nets = {}
        self.data = new.pins[name].get('D', "1'b0")
        self.outputs = {pin: net for pin, net in new.pins[name].items() if pin in cell.outputs}

    def output(self, pin):
        if pin != 'QN':
            raise SystemExit('patch: new register %s is read from %s; only QN exists on the scan flop' % (self.name, pin))
        if pin not in self.nets:
            self.nets[pin] = 'eco_%s_q' % re.sub(r'\W', '_', self.name)
        return self.nets[pin]


def scan_master(master):
    match = re.match(r'^DFFHQNx(\d)_ASAP7_75t_(\w+)$', master)
    if not match:
        raise SystemExit('patch: no scan twin for %s' % master)
    return 'SDFHx%s_ASAP7_75t_%s' % match.groups()


def clock_root(design, net):
    # The clock gate or input port behind a clock pin, through buffers
    for depth in range(64):
        source = design.driver.get(net)
        if source is None:
            return None
        instance, pin = source
        if not instance:
            return pin
        if design.kind[instance] == 'gate':
            return instance
        cell = design.cell(instance)
        if design.kind[instance] == 'logic' and len(cell.inputs) == 1:
            net = design.pins[instance][cell.inputs[0]]
            continue
        return None
    return None


# ----------------------------------------------------------------------------
# Edited base netlist
# ----------------------------------------------------------------------------

def edited_netlist(base, connections, cells, removed, flops):
    netlist = Netlist()
    netlist.name = base.name
    netlist.ports = list(base.ports)
    netlist.port_direction = dict(base.port_direction)
    netlist.ranges = dict(base.ranges)
    netlist.assigns = list(base.assigns)
    for name, instance in base.instances.items():
        if name in removed:
            continue
        netlist.instances[name] = instance
    for (name, pin), net in connections.items():
        if not name:
            # A redriven output port keeps its name on the new driver
            netlist.assigns.append((pin, net))
            for other in netlist.instances.values():
                for other_pin, bits in other.pins.items():
                    if pin in bits:
                        copy = Instance(other.name, other.cell)
                        copy.pins = {key: ['eco_port_%s' % re.sub(r'\W', '_', pin) if bit == pin else bit
                                           for bit in value] for key, value in other.pins.items()}
                        netlist.instances[other.name] = copy
            continue
        instance = netlist.instances[name]
        copy = Instance(name, instance.cell)
        copy.pins = dict(instance.pins)
        copy.pins[pin] = [net]
        netlist.instances[name] = copy
    for name, master, pins in cells:
        instance = Instance(name, master)
        instance.pins = {pin: [net] for pin, net in pins.items()}
        netlist.instances[name] = instance
    for flop, data in flops:
        instance = Instance(flop.name, flop.master)
        instance.pins = {'D': [data], 'SE': ['scan_en'], 'SI': ["1'b0"], 'CLK': ['clk'],
                         'QN': [flop.nets.get('QN', 'eco_unread_%s' % re.sub(r'\W', '_', flop.name))]}
        netlist.instances[flop.name] = instance
    return netlist


def unloaded(design, keep):
    # Logic left without loads, repeatedly, apart from kept cells
    dead = set()
    loads = {net: len(entries) for net, entries in design.loads.items()}
    outputs = set(design.outputs)
    for name in reversed(design.order):
        if name.startswith('__') or any(fnmatch_name(name, pattern) for pattern in keep):
            continue
        nets = design.outputs_of(name)
        if any(net in outputs or loads.get(net, 0) for net in nets):
            continue
        dead.add(name)
        for net in design.input_nets(name):
            loads[net] = loads.get(net, 0) - 1
    return dead


def fnmatch_name(name, pattern):
    return re.fullmatch(pattern.replace('.', r'\.').replace('*', '.*'), name) is not None


# ----------------------------------------------------------------------------
# Equivalence classes of two designs
# ----------------------------------------------------------------------------

def run_abc(abc, work, command, name):
    result = subprocess.run([abc, '-c', command], cwd=work, capture_output=True, text=True)
    with open('%s/%s.log' % (work, name), 'w') as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0 or 'rror' in result.stdout:
        raise SystemExit('eco_cones: %s failed, see %s/%s.log' % (abc, work, name))


def proven_outputs(path):
    # Outputs of a swept miter that are the constant 0
    with open(path, 'rb') as stream:
        header = stream.readline().split()
        outputs = int(header[4])
        latches = int(header[3])
        for index in range(latches):
            stream.readline()
        return [int(stream.readline()) == 0 for index in range(outputs)]


# Clock gates that the clock repair copied: a gate whose inputs are the nets
# of another gate is that gate's copy
def gate_copies(design):
    inputs = {}
    for name, kind in design.kind.items():
        if kind != 'gate':
            continue
        cell = design.cell(name)
        pins = tuple(sorted((pin, net) for pin, net in design.pins[name].items()
                            if cell.directions.get(pin.split('[')[0]) == 'input'))
        inputs.setdefault(pins, []).append(name)
    copies = {}
    for names in inputs.values():
        names.sort(key=lambda name: (name.startswith('clock_repair_'), name))
        for copy in names[1:]:
            copies[copy] = names[0]
    return copies


def equivalence(base, new, work, abc, log, classes=True):
    started = time.time()
    blif = Blif({'scan_en': 0})
    base_names, base_points = blif.add(base, 'b')
    new_names, new_points = blif.add(new, 'n')
    common = blif.save(work, shared=True)

    # Compared points proved by sweeping a miter of the two designs
    run_abc(abc, work, 'miter -m b.blif n.blif; fraig -C %d; write_aiger -s miter.aig' % CONFLICTS, 'miter')
    proven = proven_outputs('%s/miter.aig' % work)
    changed = [key for key, equal in zip(common, proven) if not equal]
    changed += [key for key in new_points if key not in base_points]
    gone = [key for key in base_points if key not in new_points]
    log('equivalence: %d of %d compared points differ or stay unproved (%.0f s)'
        % (len(changed), len(new_points), time.time() - started))
    if not classes:
        return None, None, changed, gone

    # Classes of proved equal nets inside the designs
    blif.save(work, shared=False)
    run_abc(abc, work, 'dump_equiv -C %d b.blif n.blif classes.txt' % CONFLICTS, 'classes')
    base_nets = {value: key for key, value in base_names.items()}
    new_nets = {value: key for key, value in new_names.items()}
    classes_base = {}
    classes_new = {}
    for index, members in enumerate(read_classes('%s/classes.txt' % work)):
        for model, node, negated in members:
            if model == 'b' and node in base_nets:
                classes_base[base_nets[node]] = (index, negated)
            elif model == 'n' and node in new_nets:
                classes_new[new_nets[node]] = (index, negated)
    log('equivalence: %d nets of the base and %d of the new netlist in classes (%.0f s)'
        % (len(classes_base), len(classes_new), time.time() - started))
    return classes_base, classes_new, changed, gone


# ----------------------------------------------------------------------------
# Places and spare cells
# ----------------------------------------------------------------------------

COMPONENT_RE = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)')


def read_places(path):
    places = {}
    masters = {}
    units = 1000.0
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = COMPONENT_RE.match(line)
                if match:
                    name = match.group(1).replace('\\', '')
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
                    masters[name] = match.group(2)
    return places, masters


def cell_places(patch, connections, flops, base, places):
    # Each new cell goes to the mean of its drivers and loads, several rounds
    drivers = {}
    loads = {}
    for name, master, pins in patch.cells:
        cell = base.cells[master]
        for pin, net in pins.items():
            if pin in cell.outputs:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    for flop, data in flops:
        loads.setdefault(data, []).append(flop.name)
        for net in flop.nets.values():
            drivers[net] = flop.name
    for (name, pin), net in connections.items():
        if name:
            loads.setdefault(net, []).append(name)

    def base_driver(net):
        source = base.driver.get(net)
        return source[0] if source and source[0] else None

    estimate = {}
    members = [(name, pins, base.cells[master]) for name, master, pins in patch.cells]
    members += [(flop.name, dict([('D', data)] + list(flop.nets.items())), base.cells[flop.master])
                for flop, data in flops]
    for round_index in range(8):
        for name, pins, cell in members:
            points = []
            for pin, net in pins.items():
                if pin in cell.outputs:
                    others = loads.get(net, []) + [load for load, _ in base.loads.get(net, [])]
                else:
                    others = [drivers.get(net) or base_driver(net)]
                for other in others[:12]:
                    if other in places:
                        points.append(places[other])
                    elif other in estimate:
                        points.append(estimate[other])
            if points:
                estimate[name] = (sum(point[0] for point in points) / len(points),
                                  sum(point[1] for point in points) / len(points))
    return estimate


def flavourless(master):
    return re.sub(r'_ASAP7_75t_\w+$', '', master)


def take_spares(patch, estimate, places, masters, pattern, reach):
    # A spare of the same master, or of another flavour of it, within reach
    free = {}
    for name, master in masters.items():
        if fnmatch_name(name, pattern):
            free.setdefault(flavourless(master), []).append((name, master))
    reused = {}
    order = sorted(range(len(patch.cells)), key=lambda index: patch.cells[index][0])
    for index in order:
        name, master, pins = patch.cells[index]
        if name not in estimate:
            continue
        x, y = estimate[name]
        best = None
        for spare, spare_master in free.get(flavourless(master), []):
            if spare in reused.values():
                continue
            distance = abs(places[spare][0] - x) + abs(places[spare][1] - y)
            rank = (spare_master != master, distance)
            if distance <= reach and (best is None or rank < best[0]):
                best = (rank, spare, spare_master)
        if best:
            reused[name] = best[1]
            patch.cells[index] = (best[1], best[2], pins)
    return reused


# ----------------------------------------------------------------------------
# Edit script
# ----------------------------------------------------------------------------

def braced(name):
    return '{%s}' % name


def write_edit(path, title, patch, connections, flops, removed, reused, estimate, counts):
    lines = ['# %s : generated by flow/eco_cones.py, not edited by hand' % title,
             '# added %(added)d, removed %(removed)d, reused spares %(reused)d, resized %(resized)d, '
             'pins reconnected %(reconnected)d' % counts, '']
    lines.append('# Nets')
    for net in patch.nets:
        lines.append('eco_net %s' % braced(net))
    for flop, data in flops:
        for net in flop.nets.values():
            lines.append('eco_net %s' % braced(net))
    lines.append('')
    lines.append('# Cells')
    spare_names = set(reused.values())
    for name, master, pins in patch.cells:
        if name in spare_names:
            lines.append('eco_spare %s %s' % (braced(name), master))
        else:
            x, y = estimate.get(name, (0.0, 0.0))
            lines.append('eco_cell %s %s %.3f %.3f' % (braced(name), master, x, y))
    for flop, data in flops:
        x, y = estimate.get(flop.name, (0.0, 0.0))
        lines.append('eco_flop %s %s %.3f %.3f %s' % (braced(flop.name), flop.master, x, y, braced(flop.root)))
    lines.append('')
    lines.append('# Connections')
    for name, master, pins in patch.cells:
        for pin, net in sorted(pins.items()):
            lines.append('eco_pin %s %s %s' % (braced(name), pin, braced(net)))
    for flop, data in flops:
        lines.append('eco_pin %s D %s' % (braced(flop.name), braced(data)))
        for pin, net in flop.nets.items():
            lines.append('eco_pin %s %s %s' % (braced(flop.name), pin, braced(net)))
    for (name, pin), net in sorted(connections.items()):
        if name:
            lines.append('eco_pin %s %s %s' % (braced(name), pin, braced(net)))
        else:
            lines.append('eco_port %s %s' % (braced(pin), braced(net)))
    lines.append('')
    lines.append('# Cells left without loads')
    for name in sorted(removed):
        lines.append('eco_remove %s' % braced(name))
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


# ----------------------------------------------------------------------------
# Registers of both netlists
# ----------------------------------------------------------------------------

REGISTER_FORM_RE = re.compile(r'\$_[A-Z0-9_]+$')


def pair_register_names(base_netlist, new_netlist, cells):
    # A register's name ends in the form that synthesis gave it (such as
    # $_SDFFE_PP0P_), which a change elsewhere can alter. A new register
    # whose name differs from one base register only there takes its name.
    def registers(netlist):
        return [name for name, instance in netlist.instances.items()
                if cells.get(instance.cell) is not None and cells[instance.cell].kind == 'flop']

    stems = {}
    for name in registers(base_netlist):
        stems.setdefault(REGISTER_FORM_RE.sub('', name), []).append(name)
    renamed = []
    for name in registers(new_netlist):
        if name in base_netlist.instances:
            continue
        others = stems.get(REGISTER_FORM_RE.sub('', name), [])
        if len(others) != 1 or others[0] in new_netlist.instances:
            continue
        instance = new_netlist.instances.pop(name)
        instance.name = others[0]
        new_netlist.instances[others[0]] = instance
        renamed.append((name, others[0]))
    return sorted(renamed)


# ----------------------------------------------------------------------------
# Splices: base nets whose loads take a kept net of the revision
# ----------------------------------------------------------------------------

def read_splice(path, new):
    # Each line names two kept nets of the revised RTL, whole or bit by bit:
    # one whose function the base has, and the one that takes its place at
    # the loads of the base nets that carry it
    def bits(name):
        if name in new.driver:
            return [name]
        found = []
        pattern = re.compile(re.escape(name) + r'\[(\d+)\]$')
        for net in new.driver:
            match = pattern.match(net)
            if match:
                found.append((int(match.group(1)), net))
        return [net for index, net in sorted(found)]

    pairs = []
    points = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            if words[0] == 'points' and len(words) == 2:
                points.append(words[1])
                continue
            if words[0] != 'splice' or len(words) != 3:
                raise SystemExit('splice: %s:%d: "splice OLD NEW" or "points PATTERN" expected' % (path, number))
            words = words[1:]
            old, target = bits(words[0]), bits(words[1])
            if not old or len(old) != len(target):
                raise SystemExit('splice: %s:%d: %s (%d bits) and %s (%d bits) do not pair in the new netlist'
                                 % (path, number, words[0], len(old), words[1], len(target)))
            pairs.append((words[0], words[1], list(zip(old, target))))
    return pairs, points


def splice_edits(base, new, classes_base, classes_new, pairs, log):
    # The loads of every base net in the class of the old net take the new
    # net, with the polarity of the class. A net driven by a buffer or an
    # inverter of another such net keeps its loads: the tree follows its root.
    by_class = {}
    for net, (cls, negated) in classes_base.items():
        by_class.setdefault(cls, []).append((net, negated))
    edits = {}
    for old_name, new_name, bits in pairs:
        nets = 0
        for old, target in bits:
            entry = classes_new.get(old)
            members = by_class.get(entry[0], []) if entry else []
            members = [(net, negated) for net, negated in members if net not in CONSTANTS]
            if not members:
                raise SystemExit('splice: no base net carries %s' % old)
            member_nets = {net for net, negated in members}
            for net, negated in members:
                source = base.driver.get(net)
                if source and source[0] and base.kind.get(source[0]) in ('logic', 'assign') \
                        and len(base.input_nets(source[0])) == 1 and base.input_nets(source[0])[0] in member_nets:
                    continue
                nets += 1
                for load in base.loads.get(net, []):
                    if load in edits:
                        raise SystemExit('splice: pin %s/%s reached twice' % load)
                    edits[load] = ('copy', target, negated ^ entry[1])
        log('splice: %s takes %s at the loads of %d base nets' % (old_name, new_name, nets))
    return edits


def fanout_nets(base, loads):
    # Base nets whose function follows the reconnected pins, up to registers
    tainted = set()
    stack = [name for name, pin in loads if name]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        if base.kind.get(name) not in ('logic', 'assign'):
            continue
        for net in base.outputs_of(name):
            tainted.add(net)
            stack.extend(load for load, pin in base.loads.get(net, []) if load)
    return tainted


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Functional difference of a base and a new netlist as an odb edit')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--base', required=True, help='netlist written from the routed base database')
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the routed base database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the revised RTL')
    parser.add_argument('--work', required=True)
    parser.add_argument('--edit', required=True, help='Tcl edit script to write')
    parser.add_argument('--report', required=True, help='JSON summary to write')
    parser.add_argument('--netlist', help='edited base netlist to write')
    parser.add_argument('--abc', default='yosys-abc')
    parser.add_argument('--dont-use', nargs='*', default=[], help='masters that new cells may not take')
    parser.add_argument('--spares', default='spare_*')
    parser.add_argument('--spare-reach', type=float, default=20.0)
    parser.add_argument('--title', default='eco_edit.tcl')
    parser.add_argument('--splice', help='kept nets of the revision that take the loads of base nets')
    parser.add_argument('--register-names', help='file of the new netlist\'s registers that took a base name')
    args = parser.parse_args()
    started = time.time()

    def log(text):
        print(text, flush=True)

    cells = read_liberty(args.liberty)
    prepare_cells(cells)
    DONT_USE.extend(args.dont_use)
    base_netlist = read_verilog(args.base)
    new_netlist = read_verilog(args.new)
    renamed = pair_register_names(base_netlist, new_netlist, cells)
    if args.register_names:
        with open(args.register_names, 'w') as stream:
            stream.write(''.join('%s %s\n' % pair for pair in renamed))
    base = Design(base_netlist, cells, 'base')

    # A clock gate that the clock repair copied gets a twin of its original
    # in the new netlist, so that its enable is compared and edited too
    for copy, original in sorted(gate_copies(base).items()):
        if copy in new_netlist.instances or original not in new_netlist.instances:
            continue
        source = new_netlist.instances[original]
        directions = cells[source.cell].directions
        twin = Instance(copy, source.cell)
        for pin, net in source.pins.items():
            if directions.get(pin.split('[')[0]) == 'input':
                twin.pins[pin] = net
            else:
                twin.pins[pin] = ['%s_%s_unloaded_%d' % (copy, pin, index) for index in range(len(net))]
        new_netlist.instances[copy] = twin
        log('read: clock gate %s of the base is a copy of %s' % (copy, original))

    new = Design(new_netlist, cells, 'new')
    log('read: %d registers of the new netlist take the name of the base register they stand for' % len(renamed))
    places, masters = read_places(args.def_path)
    log('read: base %d cells, new %d cells, %d placed instances (%.0f s)'
        % (len(base.kind), len(new.kind), len(places), time.time() - started))

    classes_base, classes_new, changed, gone = equivalence(base, new, args.work, args.abc, log)
    for key in gone:
        if not key.startswith('reg:'):
            raise SystemExit('eco_cones: %s of the base is missing from the new netlist' % key)
    base_points = base.endpoint_nets()
    for key in changed:
        if key not in base_points and not key.startswith('reg:'):
            raise SystemExit('eco_cones: %s is new; only new registers can be added' % key)

    # Registers of the new netlist alone
    new_flops = {}
    for key in changed:
        if key.startswith('reg:') and key not in base_points:
            name = key[4:]
            root = clock_root(new, new.pins[name].get('CLK'))
            if root is None:
                raise SystemExit('eco_cones: no clock gate or port found for new register %s' % name)
            new_flops[name] = NewFlop(new, name, root)

    shapes = Shapes()

    # Splices first; the cones then rectify the points that they leave
    changed_before = len(changed)
    splices = {}
    points = None
    if args.splice:
        pairs, points = read_splice(args.splice, new)
        splices = splice_edits(base, new, classes_base, classes_new, pairs, log)
        tainted = fanout_nets(base, splices)
        log('splice: %d pins reconnected, %d base nets follow them' % (len(splices), len(tainted)))

        # The splices' cones stop only at base nets that keep their function
        splice_classes = {net: entry for net, entry in classes_base.items() if net not in tainted}
        splice_rectifier = Rectifier(base, new, splice_classes, classes_new, shapes)
        splice_rectifier.solve([], lambda text: None)

        def splice_patch():
            patch = Patch(splice_rectifier, new_flops, places)
            connections = {load: patch.realize(realization, places.get(load[0]))
                           for load, realization in sorted(splices.items())}
            return patch, connections

        # The rest is matched against the spliced netlist, whose base nets
        # past the splices carry their new function
        patch, connections = splice_patch()
        edited = edited_netlist(base.netlist, connections, patch.cells, set(),
                                [(flop, "1'b0") for flop in new_flops.values()])
        edited_design = Design(edited, cells, 'spliced')
        classes_base, classes_new, changed, _ = equivalence(edited_design, new, args.work, args.abc, log)
        classes_base = {net: entry for net, entry in classes_base.items()
                        if net in base.driver or net in base.loads}
        others = [key for key in changed if not any(fnmatch_name(key, pattern) for pattern in points)]
        changed = [key for key in changed if key in base_points and key not in others]
        log('splice: %d cells; %d compared points still differ, %d of them named for the cones'
            % (len(patch.cells), len(changed) + len(others), len(changed)))

    forced = set()
    held = set()
    unhoisted = set()
    attempt = 0
    loops = 0
    while True:
        rectifier = Rectifier(base, new, classes_base, classes_new, shapes)
        rectifier.forced = forced
        rectifier.frozen = set(held)
        rectifier.unhoisted = set(unhoisted)
        rectifier.solve(changed, log)
        patch = Patch(rectifier, new_flops, places)
        connections = {}
        if splices:
            first, connections = splice_patch()
            patch.cells = first.cells
            patch.nets = first.nets
            patch.counter = first.counter
        for load, realization in sorted(rectifier.edits.items()):
            if load in connections:
                raise SystemExit('eco_cones: pin %s/%s is both spliced and rectified' % load)
            connections[load] = patch.realize(realization, places.get(load[0]))
        flops = [(flop, patch.new_net(flop.data)) for flop in new_flops.values()]
        estimate = cell_places(patch, connections, flops, base, places)
        reused = take_spares(patch, estimate, places, masters, args.spares, args.spare_reach)
        edited = edited_netlist(base.netlist, connections, patch.cells, set(), flops)
        try:
            removed = unloaded(Design(edited, cells, 'edited'), [args.spares])
        except CombinationalLoop as loop:
            # A base net whose new function is copied from a cone that reads
            # the same net closes a loop. A redriven net on the loop keeps
            # its gate and its new function is cloned, and a buffer tree on
            # it takes the new function at its loads, not at its input.
            nets = set()
            for name in loop.cycle:
                if name in base.kind and name in base.pins:
                    nets |= set(base.outputs_of(name))
            loops += 1
            if not (nets - held - unhoisted) or loops > 100:
                raise SystemExit('eco_cones: %s, and no base net on it left to hold' % loop)
            log('loop: %d cells, holding %s' % (len(loop.cycle), ' '.join(sorted(nets - held - unhoisted))))
            held |= {net for net in nets if net in rectifier.pairs}
            unhoisted |= nets
            continue
        edited = edited_netlist(base.netlist, connections, patch.cells, removed, flops)
        edited_design = Design(edited, cells, 'edited')
        _, _, left, _ = equivalence(edited_design, new, args.work, args.abc, log, classes=False)
        if points is not None:
            # Apart from the named points, a spliced netlist keeps the
            # base's own choices for values that the RTL leaves open, so it
            # is proved against the RTL and not against the new netlist here
            others = sorted(key for key in left if not any(fnmatch_name(key, pattern) for pattern in points))
            left = [key for key in left if key not in others]
            with open('%s/points_left_to_rtl_proof.txt' % args.work, 'w') as stream:
                stream.write(''.join(key + '\n' for key in others))
            log('splice: %d compared points differ from the new netlist and are left to the proof '
                'against the RTL (%s/points_left_to_rtl_proof.txt)' % (len(others), args.work))
        if not left:
            break
        attempt += 1
        if attempt == 4:
            raise SystemExit('eco_cones: the edit does not prove equal to the new netlist')
        log('proof: %d points still differ, copied whole next: %s' % (len(left), ' '.join(left[:8])))
        forced |= set(left)

    counts = {
        'added': len(patch.cells) - len(reused) + len(flops),
        'removed': len(removed),
        'reused': len(reused),
        'resized': 0,
        'reconnected': len(connections),
        'spliced': len(splices),
        'new_registers': len(flops),
        'changed_points': changed_before,
        'points_for_cones': len(changed),
        'redriven_nets': len([net for net, partner in rectifier.pairs.items() if partner[0] != 'inside']),
    }
    write_edit(args.edit, args.title, patch, connections, flops, removed, reused, estimate, counts)
    if args.netlist:
        write_netlist(edited, args.netlist)
    summary = dict(counts)
    summary['added_by_master'] = {}
    for name, master, pins in patch.cells:
        if name not in reused.values():
            summary['added_by_master'][master] = summary['added_by_master'].get(master, 0) + 1
    summary['new_registers_list'] = sorted(new_flops)
    summary['reused_spares'] = sorted(reused.values())
    summary['seconds'] = round(time.time() - started, 1)
    with open(args.report, 'w') as stream:
        json.dump(summary, stream, indent=2, sort_keys=True)
    log('eco_cones: %(added)d cells added, %(removed)d removed, %(reused)d spares reused, '
        '%(resized)d resized, %(reconnected)d pins reconnected, %(new_registers)d new registers' % counts)


def write_netlist(netlist, path):
    def name(text):
        return text if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', text) or text in CONSTANTS \
            or re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*\[\d+\]', text) and text.split('[')[0] in netlist.ranges \
            else '\\%s ' % text
    lines = ['// generated by flow/eco_cones.py', 'module %s(%s);' % (netlist.name, ', '.join(netlist.ports))]
    for port in netlist.ports:
        bus = netlist.ranges.get(port)
        lines.append('  %s %s%s;' % (netlist.port_direction[port], '[%d:%d] ' % bus if bus else '', port))
    for left, right in netlist.assigns:
        lines.append('  assign %s = %s;' % (name(left), name(right)))
    for instance in netlist.instances.values():
        pins = []
        for pin, bits in instance.pins.items():
            if len(bits) == 1:
                pins.append('.%s(%s)' % (pin, name(bits[0])))
            else:
                pins.append('.%s({%s})' % (pin, ', '.join(name(bit) for bit in bits)))
        lines.append('  %s %s (%s);' % (instance.cell, name(instance.name), ', '.join(pins)))
    lines.append('endmodule')
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
