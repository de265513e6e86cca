#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict


class InputError(Exception):
    pass


EMPTY = frozenset()
IDENTIFIER = re.compile(r'[A-Za-z_][A-Za-z0-9_]*')


# liberty

KEPT_GROUPS = {'library', 'cell', 'pin', 'bus', 'ff', 'latch', 'statetable', 'timing', 'test_cell'}
SCAN_SIGNALS = {'test_scan_in', 'test_scan_enable', 'test_scan_enable_inverted'}


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.direction = {}
        self.depends = {}
        self.clock_pins = []
        self.data_pins = []
        self.scan_pins = set()
        self.async_pins = []
        self.related = {}
        self.gate_out = None


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')

    root = Group('root', [])
    stack = [root]
    skipped = 0
    for match in re.finditer(r'([^{};]*)([{};])', text):
        body, mark = match.group(1).strip(), match.group(2)
        if mark == '}':
            if skipped:
                skipped -= 1
            elif len(stack) > 1:
                stack.pop()
            else:
                raise InputError(f'{path}: unbalanced braces')
            continue
        if skipped:
            if mark == '{':
                skipped += 1
            continue
        if mark == '{':
            head = re.match(r'([A-Za-z_]\w*)\s*\((.*)\)$', body, re.S)
            if not head:
                raise InputError(f'{path}: cannot read group header "{body[:60]}"')
            if head.group(1) not in KEPT_GROUPS:
                skipped = 1
                continue
            names = [name.strip().strip('"').strip() for name in head.group(2).split(',')]
            group = Group(head.group(1), [name for name in names if name])
            stack[-1].groups.append(group)
            stack.append(group)
        elif ':' in body:
            key, value = body.split(':', 1)
            stack[-1].attrs[key.strip()] = value.strip().strip('"').strip()
    if len(stack) != 1 or skipped:
        raise InputError(f'{path}: unbalanced braces')

    libraries = root.find('library')
    if not libraries:
        raise InputError(f'{path}: no library group')
    models = {}
    for library in libraries:
        for cell in library.find('cell'):
            model = build_model(cell)
            models[model.name] = model
    if not models:
        raise InputError(f'{path}: no cells')
    return models


def related_clock(group, clocks):
    for timing in group.find('timing'):
        related = timing.attrs.get('related_pin', '').strip('"')
        if related in clocks:
            return related
    for pin in group.find('pin'):
        found = related_clock(pin, clocks)
        if found:
            return found
    return None


def names_in(expression, pins):
    return [name for name in IDENTIFIER.findall(expression or '') if name in pins]


def build_model(cell):
    model = CellModel(cell.names[0])
    pins = {}
    for pin in cell.find('pin'):
        for name in pin.names:
            pins[name] = pin
    for bus in cell.find('bus'):
        pins[bus.names[0]] = bus
    for name, pin in pins.items():
        direction = pin.attrs.get('direction')
        if direction in ('input', 'output', 'inout'):
            model.direction[name] = direction
    inputs = {name for name, direction in model.direction.items() if direction != 'output'}
    outputs = [name for name, direction in model.direction.items() if direction != 'input']

    for test_cell in cell.find('test_cell'):
        for pin in test_cell.find('pin'):
            if pin.attrs.get('signal_type') in SCAN_SIGNALS:
                model.scan_pins.update(pin.names)

    flops = cell.find('ff')
    latches = cell.find('latch')
    if flops or latches:
        model.kind = 'flop' if flops else 'latch'
        for group in flops + latches:
            clock = group.attrs.get('clocked_on') or group.attrs.get('enable')
            data = group.attrs.get('next_state') or group.attrs.get('data_in')
            model.clock_pins += [name for name in names_in(clock, inputs) if name not in model.clock_pins]
            model.data_pins += [name for name in names_in(data, inputs) if name not in model.data_pins]
            for key in ('clear', 'preset'):
                model.async_pins += [name for name in names_in(group.attrs.get(key), inputs)
                                     if name not in model.async_pins]
        return model

    if 'clock_gating_integrated_cell' in cell.attrs:
        model.kind = 'gate'
        for name, pin in pins.items():
            if pin.attrs.get('clock_gate_clock_pin') == 'true':
                model.clock_pins.append(name)
            elif pin.attrs.get('clock_gate_enable_pin') == 'true' or pin.attrs.get('clock_gate_test_pin') == 'true':
                model.data_pins.append(name)
            elif pin.attrs.get('clock_gate_out_pin') == 'true':
                model.gate_out = name
        if len(model.clock_pins) != 1 or not model.gate_out:
            model.kind = 'unsupported'
        return model

    if cell.find('statetable'):
        model.kind = 'unsupported'
        return model

    if not outputs:
        model.kind = 'passive'
        return model

    if all('function' in pins[name].attrs for name in outputs):
        model.kind = 'comb'
        for name in outputs:
            expression = pins[name].attrs['function'] + ' ' + pins[name].attrs.get('three_state', '')
            model.depends[name] = sorted(set(names_in(expression, inputs)))
        return model

    clocks = [name for name, pin in pins.items() if pin.attrs.get('clock') == 'true' and name in inputs]
    if clocks:
        model.kind = 'macro'
        model.clock_pins = clocks
        for name in model.direction:
            if name in clocks:
                continue
            found = related_clock(pins[name], clocks)
            if found:
                model.related[name] = found
        return model

    model.kind = 'unsupported'
    return model


# netlist

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'}
TIE = {'0': '<0>', '1': '<1>'}


class Instance:
    __slots__ = ('type', 'name', 'pins', 'model')

    def __init__(self, type_name, name, pins):
        self.type = type_name
        self.name = name
        self.pins = pins
        self.model = None


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_bits = {}
        self.buses = {}
        self.instances = []
        self.net_ids = {}
        self.net_names = []

    def net(self, name):
        index = self.net_ids.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_ids[name] = index
            self.net_names.append(name)
        return index


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(('//', '/*'))]
    netlist = Netlist()
    position = 0

    def fail(message):
        context = ' '.join(tokens[max(0, position - 3):position + 3])
        raise InputError(f'{path}: {message} near "{context}"')

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail('unexpected end of file')
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f'expected "{expected}"')
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def identifier():
        token = take()
        if token.startswith('\\'):
            return token[1:]
        if not IDENTIFIER.match(token):
            fail(f'expected a name, got "{token}"')
        return token

    def number():
        token = take()
        if not token.isdigit():
            fail(f'expected a number, got "{token}"')
        return int(token)

    def bit_range():
        take('[')
        high = number()
        take(':')
        low = number()
        take(']')
        return high, low

    def span(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def constant_bits(token):
        match = CONSTANT.match(token)
        if not match:
            fail(f'cannot read constant "{token}"')
        width = int(match.group(1) or 32)
        base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[match.group(2).lower()]
        digits = match.group(3).replace('_', '')
        if re.search(r'[xXzZ?]', digits):
            return ['<x>'] * width
        value = int(digits, base)
        return [TIE[str((value >> bit) & 1)] for bit in range(width - 1, -1, -1)]

    def reference():
        if peek() == '{':
            take('{')
            bits = []
            while True:
                bits += reference()
                if peek() == ',':
                    take(',')
                    continue
                take('}')
                return bits
        token = peek()
        if CONSTANT.match(token or ''):
            take()
            return constant_bits(token)
        if token and token.isdigit():
            take()
            return constant_bits(f"32'd{token}")
        name = identifier()
        if peek() == '[':
            take('[')
            high = number()
            if peek() == ':':
                take(':')
                low = number()
                take(']')
                return [f'{name}[{bit}]' for bit in span(high, low)]
            take(']')
            return [f'{name}[{high}]']
        if name in netlist.buses:
            return [f'{name}[{bit}]' for bit in span(*netlist.buses[name])]
        return [name]

    modules = 0
    while peek() is not None:
        take('module')
        modules += 1
        if modules > 1:
            fail('only a flat netlist with one module can be read')
        netlist.module = identifier()
        if peek() == '(':
            take('(')
            while peek() != ')':
                identifier()
                if peek() == ',':
                    take(',')
            take(')')
        take(';')

        while peek() != 'endmodule':
            keyword = peek()
            if keyword is None:
                fail('missing endmodule')
            if keyword in DECLARATIONS:
                take()
                if peek() == 'signed':
                    take()
                rows = bit_range() if peek() == '[' else None
                while True:
                    name = identifier()
                    if rows:
                        netlist.buses[name] = rows
                    if keyword in ('input', 'output', 'inout'):
                        netlist.ports[name] = keyword
                        bits = [f'{name}[{bit}]' for bit in span(*rows)] if rows else [name]
                        for bit in bits:
                            netlist.port_bits[bit] = (name, keyword)
                    if peek() == ',':
                        take(',')
                        continue
                    take(';')
                    break
            elif keyword == 'assign':
                take()
                while True:
                    target = reference()
                    take('=')
                    source = reference()
                    if len(target) != len(source):
                        fail('assign widths differ')
                    for left, right in zip(target, source):
                        netlist.instances.append(Instance('<assign>', f'assign {left}', {
                            'A': [netlist.net(right)], 'Y': [netlist.net(left)]}))
                    if peek() == ',':
                        take(',')
                        continue
                    take(';')
                    break
            else:
                type_name = identifier()
                if peek() == '#':
                    take('#')
                    take('(')
                    depth = 1
                    while depth:
                        token = take()
                        depth += {'(': 1, ')': -1}.get(token, 0)
                name = identifier()
                take('(')
                pins = {}
                while peek() != ')':
                    if take() != '.':
                        fail('only named pin connections can be read')
                    pin = identifier()
                    take('(')
                    bits = [] if peek() == ')' else reference()
                    take(')')
                    pins[pin] = [netlist.net(bit) for bit in bits]
                    if peek() == ',':
                        take(',')
                take(')')
                take(';')
                netlist.instances.append(Instance(type_name, name, pins))
        take('endmodule')
    if netlist.module is None:
        raise InputError(f'{path}: no module')
    return netlist


# design model

class Register:
    __slots__ = ('index', 'instance', 'name', 'clock_pin', 'data_pins', 'scan_pins', 'async_pins',
                 'outputs', 'domain', 'path', 'kind')

    def __init__(self, index, instance, name):
        self.index = index
        self.instance = instance
        self.name = name
        self.clock_pin = None
        self.data_pins = []
        self.scan_pins = []
        self.async_pins = []
        self.outputs = []
        self.domain = None
        self.path = None
        self.kind = None


# the synthesized instance name is the RTL register name with a '$' suffix
def register_name(instance_name):
    return instance_name.split('$', 1)[0]


def instance_path(name):
    parts = name.split('.')
    for count, part in enumerate(parts[:-1]):
        if part.startswith('u_'):
            return '.'.join(parts[:count + 1])
    return parts[0] if len(parts) > 1 else '(top)'


def base_name(name):
    return re.sub(r'(\[\d+\])+$', '', name)


def group_names(names, limit=6):
    counts = Counter(base_name(name) for name in names)
    items = [f'{name} ({count})' if count > 1 else name for name, count in sorted(counts.items())]
    if len(items) > limit:
        items = items[:limit] + [f'and {len(items) - limit} more']
    return ', '.join(items)


class Design:
    def __init__(self, netlist, models, clocks, resets, port_domains):
        self.netlist = netlist
        self.models = models
        self.clocks = clocks
        self.resets = resets
        self.port_domains = port_domains
        self.static_ports = {port for port, domain in port_domains.items()
                             if domain is None and port not in clocks and port not in resets}
        self.label_memo = {}
        self.source_memo = {}
        self.errors = []
        self.drivers = {}
        self.loads = defaultdict(list)
        self.registers = []
        self.register_of = {}
        self.output_register = {}
        self.interned = {}
        self.bind()

    def intern(self, values):
        value = frozenset(values)
        return self.interned.setdefault(value, value)

    def bind(self):
        netlist = self.netlist
        for bit, (name, direction) in netlist.port_bits.items():
            if direction != 'output':
                self.drivers[netlist.net(bit)] = ('port', bit)
        self.output_port_nets = {netlist.net(bit) for bit, (name, direction) in netlist.port_bits.items()
                                 if direction == 'output'}
        unknown = Counter()
        for index, instance in enumerate(netlist.instances):
            if instance.type == '<assign>':
                model = CellModel('<assign>')
                model.kind = 'comb'
                model.direction = {'A': 'input', 'Y': 'output'}
                model.depends = {'Y': ['A']}
            else:
                model = self.models.get(instance.type)
            if model is None or model.kind == 'unsupported':
                unknown[instance.type] += 1
                continue
            instance.model = model
            for pin, nets in instance.pins.items():
                direction = model.direction.get(pin)
                if direction is None:
                    raise InputError(f'{instance.name}: cell {instance.type} has no pin {pin}')
                for net in nets:
                    if direction == 'output':
                        if net in self.drivers:
                            raise InputError(f'net {netlist.net_names[net]} has more than one driver')
                        self.drivers[net] = ('cell', index, pin)
                    else:
                        self.loads[net].append((index, pin))
            if model.kind in ('flop', 'latch', 'gate'):
                self.add_register(index, instance, model, model.clock_pins[0] if model.clock_pins else None,
                                  register_name(instance.name))
            elif model.kind == 'macro':
                loose = [pin for pin in instance.pins if model.direction[pin] == 'output'
                         and pin not in model.related and instance.pins[pin]]
                if loose:
                    raise InputError(f'{instance.name}: output {loose[0]} of {instance.type} has no related clock')
                for clock in model.clock_pins:
                    self.add_register(index, instance, model, clock, f'{instance.name}:{clock}')
        for net in range(len(netlist.net_names)):
            if netlist.net_names[net] in TIE.values() or netlist.net_names[net] == '<x>':
                self.drivers[net] = ('tie', netlist.net_names[net])
        if unknown:
            raise InputError('cells unknown to the Liberty files: ' +
                             ', '.join(f'{name} ({count})' for name, count in sorted(unknown.items())))

    def add_register(self, index, instance, model, clock, name):
        register = Register(len(self.registers), instance, name)
        register.kind = model.kind
        register.clock_pin = clock
        if model.kind == 'macro':
            pins = [pin for pin, related in model.related.items() if related == clock]
            register.data_pins = [pin for pin in pins if model.direction[pin] != 'output']
            register.outputs = [pin for pin in pins if model.direction[pin] == 'output']
        else:
            register.data_pins = [pin for pin in model.data_pins if pin not in model.scan_pins]
            register.scan_pins = [pin for pin in model.data_pins if pin in model.scan_pins]
            register.async_pins = list(model.async_pins)
            register.outputs = [pin for pin, direction in model.direction.items() if direction == 'output']
        register.path = instance_path(name)
        self.registers.append(register)
        self.register_of.setdefault(index, []).append(register)
        for pin in register.outputs:
            for net in instance.pins.get(pin, []):
                self.output_register[net] = register

    def pin_nets(self, register, pins):
        nets = []
        for pin in pins:
            nets += register.instance.pins.get(pin, [])
        return nets

    # memoized backward cones

    def cone(self, net, memo, leaf, through=None):
        if net in memo:
            return memo[net]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            inputs = self.fanin(current, through)
            if inputs is None:
                memo[current] = leaf(current)
                stack.pop()
                continue
            pending = [item for item in inputs if item not in memo]
            if pending and current not in visiting:
                visiting.add(current)
                stack.extend(pending)
                continue
            values = [memo.get(item, EMPTY) for item in inputs]
            memo[current] = self.intern(EMPTY.union(*values))
            visiting.discard(current)
            stack.pop()
        return memo[net]

    def fanin(self, net, through=None):
        driver = self.drivers.get(net)
        if driver is None or driver[0] != 'cell':
            return None
        instance = self.netlist.instances[driver[1]]
        model = instance.model
        if model.kind == 'comb':
            pins = model.depends[driver[2]]
        elif through is not None:
            pins = through(instance, model, driver[2])
            if pins is None:
                return None
        else:
            return None
        nets = []
        for pin in pins:
            nets += instance.pins.get(pin, [])
        return nets

    # clock domains

    def assign_domains(self):
        memo = {}

        def through(instance, model, pin):
            if model.kind == 'gate' and pin == model.gate_out:
                return model.clock_pins
            return None

        def leaf(net):
            driver = self.drivers.get(net)
            if driver is None:
                return self.intern(['<undriven>'])
            if driver[0] == 'tie':
                return EMPTY
            if driver[0] == 'port':
                port = self.netlist.port_bits[driver[1]][0]
                return self.intern([port if port in self.clocks else f'port {port}'])
            return self.intern(['<register>'])

        for register in self.registers:
            nets = register.instance.pins.get(register.clock_pin, []) if register.clock_pin else []
            roots = set()
            for net in nets:
                roots |= self.cone(net, memo, leaf, through)
            clocks = sorted(root for root in roots if root in self.clocks)
            if '<register>' in roots:
                self.errors.append(f'register {register.name} has a clock generated by a register')
            if len(clocks) == 1:
                register.domain = clocks[0]
            elif register.kind == 'macro' and nets and not roots:
                # a macro port with its clock tied off is unused, and its outputs must be unread
                register.domain = 'inactive'
            elif clocks:
                self.errors.append(f'register {register.name} is clocked by {", ".join(clocks)}')
            else:
                found = ', '.join(sorted(roots)) or 'a constant'
                self.errors.append(f'register {register.name} has no clock domain (clock pin from {found})')

    # data cones

    def label_leaf(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return self.intern([f'undriven net {self.netlist.net_names[net]}'])
        if driver[0] == 'tie':
            return EMPTY
        if driver[0] == 'port':
            port = self.netlist.port_bits[driver[1]][0]
            if port in self.clocks:
                return self.intern([f'clock port {port}'])
            if port in self.resets:
                return self.intern([f'reset port {port}'])
            return self.intern([self.port_domains.get(port) or f'static {port}'])
        register = self.output_register.get(net)
        if register is None:
            return self.intern([f'clock from {self.netlist.instances[driver[1]].name}'])
        if register.domain == 'inactive':
            return self.intern([f'unclocked output of {register.name}'])
        return self.intern([register.domain])

    def labels(self, net):
        return self.cone(net, self.label_memo, self.label_leaf)

    def source_leaf(self, net):
        driver = self.drivers.get(net)
        if driver is None or driver[0] == 'tie':
            return EMPTY
        if driver[0] == 'port':
            return self.intern([('port', self.netlist.port_bits[driver[1]][0])])
        register = self.output_register.get(net)
        if register is None:
            return self.intern([('clock', driver[1])])
        return self.intern([('register', register.index)])

    def sources(self, net):
        return self.cone(net, self.source_memo, self.source_leaf)

    def source_domain(self, source):
        kind, key = source
        if kind == 'register':
            return self.registers[key].domain
        if kind == 'port':
            return self.port_domains.get(key)
        return None

    def source_name(self, source):
        kind, key = source
        if kind == 'register':
            return self.registers[key].name
        if kind == 'port':
            return f'port {key}'
        return f'clock from {self.netlist.instances[key].name}'

    def buffer_chain(self, net):
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None or driver[0] != 'cell':
                return None
            instance = self.netlist.instances[driver[1]]
            model = instance.model
            if model.kind != 'comb':
                return self.output_register.get(net)
            inputs = model.depends[driver[2]]
            if len(inputs) != 1 or len(instance.pins.get(inputs[0], [])) != 1:
                return None
            net = instance.pins[inputs[0]][0]
        return None

    def forward_loads(self, nets):
        loads = []
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, []):
                instance = self.netlist.instances[index]
                model = instance.model
                if model.kind == 'passive':
                    continue
                if model.kind != 'comb':
                    loads.append(('register', index, pin))
                elif len(model.depends) == 1 and len(model.direction) == 2:
                    for name in model.depends:
                        stack += instance.pins.get(name, [])
                else:
                    loads.append(('logic', index, pin))
            if net in self.output_port_nets:
                loads.append(('port', net, None))
        return loads

    def functional_loads(self, register):
        loads = self.forward_loads(self.pin_nets(register, register.outputs))
        return [load for load in loads if load[0] != 'register'
                or load[2] not in self.netlist.instances[load[1]].model.scan_pins]


# clock-domain crossings

class Unit:
    def __init__(self, path):
        self.path = path
        self.syncs = defaultdict(list)
        self.handshakes = defaultdict(list)
        self.captures = []
        self.launches = set()
        self.qualifiers = set()
        self.buses = set()
        self.kind = None
        self.direction = None
        self.entries = None
        self.stages = None
        self.chain = []
        self.problem = None
        self.row = None

    def sync_flops(self):
        if self.chain:
            return len(self.chain)
        return sum(2 * len(syncs) for syncs in list(self.syncs.values()) + list(self.handshakes.values()))


def find_crossings(design, roots):
    registers = design.registers
    crossing_pins = []
    scan_crossings = []
    odd_sources = []
    static_pins = Counter()
    for register in registers:
        if register.domain in (None, 'inactive'):
            continue
        for pins, scan in ((register.data_pins, False), (register.scan_pins, True)):
            for pin in pins:
                for net in register.instance.pins.get(pin, []):
                    labels = design.labels(net)
                    foreign = sorted(label for label in labels
                                     if label in design.clocks and label != register.domain)
                    for label in sorted(labels):
                        if label in design.clocks or label.startswith('reset port '):
                            continue
                        if label.startswith('static '):
                            static_pins[label.split()[1]] += 1
                        else:
                            odd_sources.append((register, pin, label))
                    if foreign and scan:
                        scan_crossings.append((register, pin, foreign))
                    elif foreign:
                        crossing_pins.append((register, pin, net))

    # synchronizer first stages
    units = {}
    firsts = {}
    rejected = {}
    for register, pin, net in crossing_pins:
        launch = design.buffer_chain(net)
        others = [other for other in register.data_pins if other != pin]
        if launch is None or launch.domain == register.domain or others or register.kind != 'flop':
            continue
        functional = design.functional_loads(register)
        seconds = [design.register_of[load[1]][0] for load in functional if load[0] == 'register']
        if len(functional) == 1 and len(seconds) == 1 and seconds[0].domain == register.domain \
                and seconds[0].kind == 'flop':
            firsts[register.index] = (launch, seconds[0])
            continue
        names = set()
        for kind, key, load_pin in functional:
            if kind == 'register':
                names.add(design.register_of[key][0].name)
            elif kind == 'logic':
                names.add(f'logic {design.netlist.instances[key].name}')
            else:
                names.add(f'port {design.netlist.net_names[key]}')
        rejected[register.index] = 'single-flop capture that drives ' + (', '.join(sorted(names)) or 'nothing')

    # the restart handshake synchronizers are the ones without a reset
    for index, (launch, second) in firsts.items():
        register = registers[index]
        unit = units.setdefault(register.path, Unit(register.path))
        syncs = unit.handshakes if not roots[index] and not roots[second.index] else unit.syncs
        syncs[(launch.domain, register.domain)].append((launch, register, second))

    # qualified buses
    # a FIFO word is captured outside the FIFO, so the qualifier is looked for in the launching instance
    # a synchronizer of three stages qualifies through its last one
    def later_stages(second):
        stages = [second]
        while True:
            stage = stages[-1]
            functional = design.functional_loads(stage)
            following = [design.register_of[load[1]][0] for load in functional if load[0] == 'register']
            if len(functional) != 1 or len(following) != 1:
                return stages
            after = following[0]
            if after.domain != stage.domain or after.kind != 'flop' or after in stages \
                    or len(after.data_pins) != 1:
                return stages
            stages.append(after)

    def last_stage(second):
        return later_stages(second)[-1]

    seconds_by_end = defaultdict(set)
    for unit in units.values():
        for (source, target), syncs in unit.syncs.items():
            seconds_by_end[(unit.path, target)].update(last_stage(second).index for launch, first, second in syncs)

    qualifier_cache = {}

    def qualifiers(path, domain):
        key = (path, domain)
        if key not in qualifier_cache:
            seconds = seconds_by_end.get(key, set())
            found = set(seconds)
            for register in registers:
                if register.path != path or register.domain != domain:
                    continue
                for net in design.pin_nets(register, register.data_pins):
                    if any(source[0] == 'register' and source[1] in seconds for source in design.sources(net)):
                        found.add(register.index)
                        break
            qualifier_cache[key] = found
        return qualifier_cache[key]

    unlisted = []
    for register, pin, net in crossing_pins:
        if register.index in firsts:
            continue
        sources = design.sources(net)
        foreign = [source for source in sources if source[0] == 'register'
                   and registers[source[1]].domain != register.domain]
        foreign_ports = [source for source in sources if source[0] == 'port'
                         and design.source_domain(source) not in (None, register.domain)]
        paths = {registers[source[1]].path for source in foreign}
        domains = {registers[source[1]].domain for source in foreign}
        reason = rejected.get(register.index)
        if not foreign_ports and len(paths) == 1 and len(domains) == 1:
            path = next(iter(paths))
            source_domain = next(iter(domains))
            unit = units.get(path)
            if unit and (source_domain, register.domain) in unit.syncs:
                own = {source[1] for source in sources if source[0] == 'register'
                       and registers[source[1]].domain == register.domain}
                found = own & qualifiers(path, register.domain)
                if found:
                    unit.captures.append((register, pin))
                    unit.launches.update(source[1] for source in foreign)
                    unit.qualifiers.update(found)
                    unit.buses.add((source_domain, register.domain))
                    continue
                reason = reason or f'no synchronized qualifier of {path} in its fan-in'
            elif not reason:
                reason = f'launched in {path}, which has no synchronizer in this direction'
        names = [design.source_name(source) for source in foreign + foreign_ports]
        unlisted.append((register, pin, names, reason or 'launched from several crossings or domains'))

    # levels
    # Synchronizers that qualify no bus and run no handshake carry a level each.
    # They are split by synchronizer instance, since one block may hold several.
    for path in [path for path, unit in units.items() if unit.syncs and not unit.buses and not unit.handshakes]:
        grouped = units.pop(path)
        for pair, syncs in grouped.syncs.items():
            for launch, first, second in syncs:
                name = base_name(first.name)
                level_path = name.rsplit('.', 1)[0] if '.' in name else name
                unit = units.setdefault(level_path, Unit(level_path))
                unit.syncs[pair].append((launch, first, second))
                unit.chain = [first] + later_stages(second)
                unit.stages = len(unit.chain)
    for unit in units.values():
        if unit.stages is not None:
            classify_level(unit)
        else:
            classify_unit(unit)
    return units, unlisted, scan_crossings, odd_sources, static_pins


def classify_level(unit):
    pairs = list(unit.syncs)
    launches = {launch.index for syncs in unit.syncs.values() for launch, first, second in syncs}
    if len(pairs) != 1 or len(unit.syncs[pairs[0]]) != 1:
        unit.problem = (f'a level synchronizer of {sum(len(syncs) for syncs in unit.syncs.values())} bits '
                        f'from {len(launches)} flops, not one')
        return
    unit.direction = pairs[0]
    launch = unit.syncs[unit.direction][0][0]
    if launch.kind != 'flop':
        unit.problem = f'level launched by {launch.name}, a {launch.kind}, not a flop'
        return
    unit.kind = 'level'


def classify_unit(unit):
    if len(unit.buses) != 1:
        unit.problem = 'no qualified bus' if not unit.buses else 'qualified buses in both directions'
        return
    unit.direction = next(iter(unit.buses))
    reverse = (unit.direction[1], unit.direction[0])
    forward = unit.syncs.get(unit.direction, [])
    backward = unit.syncs.get(reverse, [])
    handshakes = [len(unit.handshakes.get(pair, [])) for pair in (unit.direction, reverse)]
    if set(unit.syncs) - {unit.direction, reverse} or set(unit.handshakes) - {unit.direction, reverse}:
        unit.problem = 'synchronizers toward a third domain'
    elif unit.handshakes and handshakes != [2, 2]:
        unit.problem = (f'unreset handshake synchronizers of {handshakes[0]} and {handshakes[1]} bits, '
                        'not a request and an echo each way')
    elif not backward:
        unit.problem = 'no synchronizer back to the source'
    elif len(forward) == 1 and len(backward) == 1:
        unit.kind = 'mirror'
    elif len(forward) > 1 and len(forward) == len(backward):
        unit.kind = 'fifo'
        unit.entries = 2 ** (len(forward) - 1)
    else:
        unit.problem = f'synchronizers of {len(forward)} and {len(backward)} bits'


def describe_kind(kind, entries, stages=None):
    if kind == 'fifo':
        return f'pointer FIFO, {entries} entries' if entries else 'pointer FIFO'
    if kind == 'level':
        return f'level, {stages} stages' if stages else 'level'
    return kind or '?'


def level_source(unit):
    return unit.syncs[unit.direction][0][0].name


# resets

def find_resets(design):
    registers = design.registers
    memo = {}
    roots = {}
    problems = []

    def leaf(net):
        driver = design.drivers.get(net)
        if driver is None or driver[0] == 'tie':
            return EMPTY
        if driver[0] == 'port':
            port = design.netlist.port_bits[driver[1]][0]
            if port in design.resets:
                return design.intern([port])
            if port in design.static_ports:
                return EMPTY
            return design.intern([f'port {port}'])
        register = design.output_register.get(net)
        if register is None:
            return design.intern(['<clock>'])
        return register_roots(register)

    def register_roots(register):
        if register.index not in roots:
            roots[register.index] = EMPTY
            found = set()
            for net in design.pin_nets(register, register.async_pins):
                found |= design.cone(net, memo, leaf)
            roots[register.index] = design.intern(found)
        return roots[register.index]

    for register in registers:
        register_roots(register)
        odd = sorted(root for root in roots[register.index] if root not in design.resets)
        if odd:
            problems.append(f'asynchronous pin of {register.name} is driven from {", ".join(odd)}')

    # the own reset is the one that alone clears most flops of the domain
    own = {}
    for domain in design.clocks:
        counts = Counter(roots[register.index] for register in registers
                         if register.domain == domain and len(roots[register.index]) == 1)
        if counts:
            own[domain] = next(iter(counts.most_common(1)[0][0]))
    owners = Counter(own.values())
    for reset, count in owners.items():
        if count > 1:
            problems.append(f'{reset} is the own reset of {count} domains')
    return own, roots, problems


class FirstStage:
    def __init__(self, register, reset, pins):
        self.register = register
        self.reset = reset
        self.pins = pins
        self.samplers = set()
        self.ports = set()
        self.row = None


def check_reset_paths(design, own, roots):
    registers = design.registers
    home = {reset: domain for domain, reset in own.items()}
    firsts = []
    paths = []

    def fed_by_stage(register, reset):
        for net in design.pin_nets(register, register.data_pins):
            for kind, key in design.sources(net):
                if kind == 'register' and registers[key].domain == register.domain and reset in roots[key]:
                    return registers[key]
        return None

    for register in registers:
        domain = register.domain
        if domain in (None, 'inactive'):
            continue

        # asynchronous pins
        direct = defaultdict(set)
        through = defaultdict(set)
        for pin in register.async_pins:
            for net in register.instance.pins.get(pin, []):
                for kind, key in design.sources(net):
                    if kind == 'port' and key in home:
                        direct[key].add(pin)
                    elif kind == 'register':
                        for reset in roots[key]:
                            if reset in home:
                                through[reset].add((pin, registers[key].name))
        for reset in sorted(set(direct) | set(through)):
            if home[reset] == domain:
                continue
            stage = fed_by_stage(register, reset)
            if reset in direct and reset not in through and stage is None and register.kind == 'flop':
                firsts.append(FirstStage(register, reset, sorted(direct[reset])))
                continue
            pins = sorted(direct[reset] | {pin for pin, name in through[reset]})
            routes = []
            if reset in direct:
                routes.append('from the port')
            if through[reset]:
                routes.append('through ' + group_names([name for pin, name in through[reset]], 3))
            route = ' and '.join(routes)
            if stage is register and not through[reset]:
                route += ', and is no first stage because it holds its own value'
            elif stage is not None and not through[reset]:
                route += f', and is no first stage because it is fed by {stage.name}, which {reset} also clears'
            paths.append(f'reset port {reset} of {home[reset]} reaches {"/".join(pins)} of {register.name} '
                         f'({domain}) {route}')

        # data pins, through logic
        for pin in register.data_pins:
            for net in register.instance.pins.get(pin, []):
                for label in sorted(design.labels(net)):
                    if not label.startswith('reset port '):
                        continue
                    reset = label.split()[2]
                    if reset not in home or home[reset] == domain:
                        continue
                    if design.sources(net) == {('port', reset)} and register.kind == 'flop' \
                            and len(register.data_pins) == 1:
                        loads = design.functional_loads(register)
                        seconds = [load for load in loads if load[0] == 'register'
                                   and design.register_of[load[1]][0].domain == domain]
                        if len(loads) == 1 and len(seconds) == 1:
                            firsts.append(FirstStage(register, reset, [pin]))
                            continue
                    paths.append(f'reset port {reset} of {home[reset]} reaches {pin} of {register.name} '
                                 f'({domain}) through combinational logic')

    # what samples each first stage
    of_register = defaultdict(list)
    for first in firsts:
        of_register[first.register.index].append(first)
    for register in registers:
        for net in design.pin_nets(register, register.data_pins):
            for kind, key in design.sources(net):
                if kind == 'register' and key != register.index:
                    for first in of_register.get(key, []):
                        first.samplers.add(register.name)
    for net in design.output_port_nets:
        for kind, key in design.sources(net):
            if kind == 'register':
                for first in of_register.get(key, []):
                    first.ports.add(design.netlist.net_names[net])
    return firsts, paths


# specification

def literals(text):
    return re.findall(r'``([^`]+)``', text)


def plain(text):
    return re.sub(r'``([^`]+)``', r'\1', text).strip()


def read_list_tables(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')
    tables = []
    number = 0
    while number < len(lines):
        match = re.match(r'(\s*)\.\. list-table::\s*(.*)$', lines[number])
        if not match:
            number += 1
            continue
        indent = len(match.group(1))
        table = {'title': match.group(2).strip(), 'line': number + 1, 'options': {}, 'rows': []}
        row_indent = None
        number += 1
        while number < len(lines):
            line = lines[number]
            depth = len(line) - len(line.lstrip())
            if line.strip() and depth <= indent:
                break
            number += 1
            text = line.strip()
            if not text:
                continue
            if not table['rows'] and text.startswith(':'):
                key, _, value = text[1:].partition(':')
                table['options'][key.strip()] = value.strip()
                continue
            if text.startswith('* -') or text == '*':
                row_indent = depth
                table['rows'].append([text[3:].strip()])
            elif text.startswith('-') and row_indent is not None and depth == row_indent + 2:
                table['rows'][-1].append(text[1:].strip())
            elif table['rows']:
                table['rows'][-1][-1] = (table['rows'][-1][-1] + ' ' + text).strip()
            else:
                raise InputError(f'{path}:{number}: cannot read list-table line "{text}"')
        try:
            header_rows = int(table['options'].get('header-rows', '0'))
        except ValueError:
            raise InputError(f'{path}:{table["line"]}: bad header-rows')
        rows = table.pop('rows')
        table['header'] = [cell.lower() for cell in rows[0]] if header_rows else []
        table['rows'] = rows[header_rows:]
        widths = {len(row) for row in rows}
        if len(widths) > 1:
            raise InputError(f'{path}:{table["line"]}: rows of the list-table have different lengths')
        tables.append(table)
    return tables


def column(table, name, path):
    for index, header in enumerate(table['header']):
        if header.startswith(name):
            return index
    raise InputError(f'{path}:{table["line"]}: the table has no column "{name}"')


STAGE_WORDS = {'one': 1, 'two': 2, 'three': 3, 'four': 4, '1': 1, '2': 2, '3': 3, '4': 4}


def read_spec(path):
    tables = read_list_tables(path)

    def table_with(test, what):
        found = [table for table in tables if test(table)]
        if len(found) != 1:
            raise InputError(f'{path}: {"no" if not found else "more than one"} table of {what}')
        return found[0]

    clock_table = table_with(lambda table: table['header'][:1] == ['clock'], 'clocks')
    clocks = []
    for row in clock_table['rows']:
        names = literals(row[0]) or [plain(row[0])]
        clocks += names
    reset_table = table_with(lambda table: table['header'][:1] == ['reset'], 'resets')
    length_column = column(reset_table, 'minimum length', path)
    resets = {}
    for row in reset_table['rows']:
        for name in literals(row[0]) or [plain(row[0])]:
            resets[name] = row[length_column]

    crossing_table = table_with(lambda table: table['header'][:1] == ['crossing'], 'crossings')
    name_column = 0
    pair_column = column(crossing_table, 'from', path)
    kind_column = column(crossing_table, 'kind', path)
    width_column = column(crossing_table, 'width', path)
    rows = []
    for number, row in enumerate(crossing_table['rows']):
        pair = [item.strip() for item in plain(row[pair_column]).split(',')]
        if len(pair) != 2 or any(item not in clocks for item in pair):
            raise InputError(f'{path}: crossing "{plain(row[0])}" has domains "{row[pair_column]}"')
        kind_text = plain(row[kind_column])
        entries = re.search(r'(\d+)\s+entries', kind_text)
        stages = None
        source = None
        if 'fifo' in kind_text.lower():
            kind = 'fifo'
        elif 'mirror' in kind_text.lower():
            kind = 'mirror'
        elif 'level' in kind_text.lower():
            kind = 'level'
            count = re.search(r'\b(\w+)-stage\b', kind_text.lower())
            stages = STAGE_WORDS.get(count.group(1)) if count else None
            if stages is None:
                raise InputError(f'{path}: level crossing "{plain(row[0])}" gives no stage count in "{kind_text}"')
            sources = literals(row[width_column])
            if len(sources) != 1:
                raise InputError(f'{path}: level crossing "{plain(row[0])}" must name its source flop once '
                                 f'in "{row[width_column]}"')
            source = sources[0]
        else:
            raise InputError(f'{path}: crossing "{plain(row[0])}" has an unknown kind "{kind_text}"')
        rows.append({'number': number, 'name': plain(row[name_column]), 'pair': tuple(pair), 'kind': kind,
                     'entries': int(entries.group(1)) if entries else None, 'stages': stages, 'source': source,
                     'text': kind_text, 'unit': None})

    partner_table = table_with(lambda table: table['title'].lower().startswith('partner resets at the crossing ends'),
                               'partner resets at the crossing ends')
    end_column = column(partner_table, 'crossing end', path)
    reset_column = column(partner_table, 'partner reset', path)
    flop_column = column(partner_table, 'first stage', path)
    partner_rows = []
    for row in partner_table['rows']:
        text = plain(row[end_column])
        match = re.match(r'(.*),\s*(\S+)\s+end$', text)
        if not match or match.group(2) not in clocks:
            raise InputError(f'{path}: cannot read crossing end "{text}"')
        partners = literals(row[reset_column])
        if len(partners) != 1 or partners[0] not in resets:
            raise InputError(f'{path}: crossing end "{text}" has partner reset "{row[reset_column]}"')
        flops = literals(row[flop_column])
        if len(flops) != 1:
            raise InputError(f'{path}: crossing end "{text}" has first stage "{row[flop_column]}"')
        partner_rows.append({'text': text, 'name': match.group(1).strip(), 'domain': match.group(2),
                             'reset': partners[0], 'flop': flops[0]})
    return clocks, resets, rows, partner_rows


def read_interface(path, clocks):
    port_domains = {}
    for table in read_list_tables(path):
        if table['header'][:1] != ['port']:
            continue
        named = [clock for clock in clocks if re.search(rf'\b{re.escape(clock)}\b', table['title'])]
        domain = named[0] if len(named) == 1 else None
        for row in table['rows']:
            for port in literals(row[0]):
                port_domains[port] = domain
    if not port_domains:
        raise InputError(f'{path}: no port tables')
    return port_domains


# comparison

def abbreviates(short, word):
    short, word = short.lower(), word.lower()
    if len(short) < 3 or not word.startswith(short[0]):
        return False
    position = 0
    for letter in short:
        position = word.find(letter, position)
        if position < 0:
            return False
        position += 1
    return True


def hints(path, name):
    tokens = [token for token in re.split(r'[^a-z0-9]+', path.lower().split('.')[-1]) if token and token != 'u']
    words = re.findall(r'[a-z]+', name.lower())
    return any(abbreviates(token, word) for token in tokens for word in words)


def match_units(units, rows, mismatches):
    candidates = {}
    for unit in units.values():
        if unit.problem:
            mismatches.append(f'crossing {unit.path}: {unit.problem}')
            continue
        candidates[unit.path] = [row for row in rows if row['pair'] == unit.direction and row['kind'] == unit.kind
                                 and (unit.kind != 'level' or row['source'] == level_source(unit))]
    for prefer in (True, False):
        for path in sorted(candidates):
            unit = units[path]
            if unit.row is not None:
                continue
            for row in candidates[path]:
                if row['unit'] is None and (hints(path, row['name']) or not prefer):
                    row['unit'] = unit
                    unit.row = row
                    break
    for path in sorted(candidates):
        unit = units[path]
        if unit.row is None:
            source = f' from {level_source(unit)}' if unit.kind == 'level' else ''
            mismatches.append(f'crossing {path} ({unit.direction[0]} to {unit.direction[1]}, '
                              f'{describe_kind(unit.kind, unit.entries, unit.stages)}){source} is in the netlist '
                              'but has no row in the specification')
        elif unit.kind == 'fifo' and unit.row['entries'] not in (None, unit.entries):
            mismatches.append(f'crossing {path}: {unit.entries} entries from its pointer width, '
                              f'the specification gives {unit.row["entries"]}')
        elif unit.kind == 'level' and unit.row['stages'] != unit.stages:
            mismatches.append(f'crossing {path}: a level through {unit.stages} stages, '
                              f'the specification gives {unit.row["stages"]}')
    for row in rows:
        if row['unit'] is None:
            mismatches.append(f'specification row "{row["name"]}" ({row["pair"][0]} to {row["pair"][1]}, '
                              f'{row["text"]}) is not found in the netlist')


def match_levels(units, own, roots, mismatches):
    for unit in sorted(units.values(), key=lambda unit: unit.path):
        if unit.kind != 'level':
            continue
        source, target = unit.direction
        launch = unit.syncs[unit.direction][0][0]
        for register, domain in [(launch, source)] + [(stage, target) for stage in unit.chain]:
            found = sorted(roots.get(register.index, EMPTY))
            if found != [own.get(domain)]:
                mismatches.append(f'level {unit.path}: {register.name} is reset by {", ".join(found) or "nothing"}, '
                                  f'not by the own reset of {domain} alone')


def match_resets(own, resets, mismatches):
    for domain, reset in own.items():
        named = [clock for clock in own if re.search(rf'\b{re.escape(clock)}\b', resets.get(reset, ''))]
        if named and named != [domain]:
            mismatches.append(f'{reset} resets {domain} in the netlist, the specification relates it to '
                              f'{", ".join(named)}')
    for reset in resets:
        if reset not in own.values():
            mismatches.append(f'reset {reset} is the own reset of no domain in the netlist')


def match_first_stages(design, firsts, units, partner_rows, own, mismatches):
    found = {(first.register.name, first.reset): first for first in firsts}
    names = {register.name for register in design.registers}
    for row in partner_rows:
        label = f'partner reset row "{row["text"]}" ({row["flop"]})'
        first = found.get((row['flop'], row['reset']))
        if first is None:
            others = sorted(stage.reset for stage in firsts if stage.register.name == row['flop'])
            if others:
                mismatches.append(f'{label}: the flop is reached by {", ".join(others)}, '
                                  f'the table gives {row["reset"]}')
            elif row['flop'] in names:
                mismatches.append(f'{label}: the flop is not a first stage that a reset of another domain reaches')
            else:
                mismatches.append(f'{label}: no such flop in the netlist')
            continue
        first.row = row
        register = first.register
        if register.domain != row['domain']:
            mismatches.append(f'{label}: the flop is clocked by {register.domain}')
        unit = units.get(register.path)
        if unit is None or unit.row is None:
            mismatches.append(f'{label}: {register.path} matches no row of the Crossings table')
            continue
        if unit.row['name'].lower() != row['name'].lower() or row['domain'] not in unit.row['pair']:
            mismatches.append(f'{label}: {register.path} is the crossing "{unit.row["name"]}" '
                              f'({unit.row["pair"][0]} to {unit.row["pair"][1]})')
        partner = [domain for domain in unit.direction if domain != register.domain]
        if partner and own.get(partner[0]) != row['reset']:
            mismatches.append(f'{label}: the partner of this end is {partner[0]}, whose own reset is '
                              f'{own.get(partner[0], "unknown")}')

    for first in firsts:
        register = first.register
        if first.row is None:
            mismatches.append(f'first stage {register.name} ({register.domain}, pin {"/".join(first.pins)}, '
                              f'reached by {first.reset}) has no row in the partner reset table')
        for port in sorted(first.ports):
            mismatches.append(f'first stage {register.name} (reached by {first.reset}) reaches port {port} '
                              'unregistered')

    for unit in sorted(units.values(), key=lambda unit: unit.path):
        if unit.direction is None or unit.stages is not None:
            continue
        for domain, partner in (unit.direction, unit.direction[::-1]):
            reset = own.get(partner)
            if not any(first.register.path == unit.path and first.register.domain == domain
                       and first.reset == reset for first in firsts):
                mismatches.append(f'crossing end {unit.path} ({domain}) has no first stage that its partner\'s '
                                  f'reset {reset} reaches')


# report

def table_lines(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if row is header:
            lines.append('  '.join('-' * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description='Clock- and reset-domain crossings of a synthesized netlist, '
                                                 'compared with the tables of the specification.')
    parser.add_argument('netlist')
    parser.add_argument('liberty')
    parser.add_argument('spec')
    parser.add_argument('--liberty', dest='extra', action='append', default=[], metavar='FILE',
                        help='further Liberty file, for the macros')
    parser.add_argument('--interface', help='port tables (default: interface.rst beside the specification)')
    parser.add_argument('--report', help='write the full listing to this file')
    args = parser.parse_args()
    try:
        return run(args)
    except InputError as error:
        print(f'error: {error}')
        print('CROSSINGS NOT CHECKED')
        return 1


def run(args):
    start = time.time()
    clocks, resets, rows, partner_rows = read_spec(args.spec)
    interface = args.interface or os.path.join(os.path.dirname(args.spec), 'interface.rst')
    port_domains = read_interface(interface, clocks)

    models = {}
    for path in [args.liberty] + args.extra:
        models.update(parse_liberty(path))
    netlist = read_netlist(args.netlist)
    for port in netlist.ports:
        if port not in port_domains and port not in clocks and port not in resets:
            raise InputError(f'port {port} is not in the interface description {interface}')

    design = Design(netlist, models, set(clocks), set(resets), port_domains)
    design.assign_domains()
    if design.errors:
        for error in design.errors[:20]:
            print(f'error: {error}')
        if len(design.errors) > 20:
            print(f'error: and {len(design.errors) - 20} more')
        print('CROSSINGS NOT CHECKED')
        return 1

    own, roots, reset_problems = find_resets(design)
    units, unlisted, scan_crossings, odd_sources, static_pins = find_crossings(design, roots)
    firsts, paths = check_reset_paths(design, own, roots)

    mismatches = []
    match_units(units, rows, mismatches)
    grouped = defaultdict(list)
    for register, pin, names, reason in unlisted:
        grouped[(base_name(register.name), register.domain, pin, reason)].append((register, names))
    for (name, domain, pin, reason), items in grouped.items():
        if len(items) == 1:
            name = items[0][0].name
        else:
            name = f'{name} ({len(items)} flops)'
        launches = sorted({launch for register, names in items for launch in names})
        mismatches.append(f'unlisted crossing into {name} ({domain}, pin {pin}) from '
                          f'{group_names(launches, 4)}: {reason}')
    for register, pin, foreign in scan_crossings:
        mismatches.append(f'scan path into {register.name} ({register.domain}, pin {pin}) comes from '
                          f'{", ".join(foreign)}')
    for register, pin, label in odd_sources:
        mismatches.append(f'{label} reaches {register.name} (pin {pin})')
    mismatches += reset_problems
    match_levels(units, own, roots, mismatches)
    match_resets(own, resets, mismatches)
    match_first_stages(design, firsts, units, partner_rows, own, mismatches)
    elapsed = time.time() - start

    # summary
    domains = Counter(register.domain for register in design.registers if register.kind != 'macro')
    macros = sum(1 for register in design.registers if register.kind == 'macro')
    out = []
    out.append(f'netlist {args.netlist}: {len(netlist.instances)} cells, {sum(domains.values())} flops, latches '
               f'and clock gates, {macros} macro ports')
    out.append('domains: ' + ', '.join(f'{domain} {domains[domain]} (reset {own.get(domain, "?")})'
                                       for domain in clocks))
    if static_pins:
        out.append('static inputs in data cones: ' + ', '.join(f'{port} ({count} pins)'
                                                              for port, count in sorted(static_pins.items())))
    out.append('')
    out.append('clock-domain crossings')
    table = []
    for unit in sorted(units.values(), key=lambda unit: (unit.row['number'] if unit.row else 99, unit.path)):
        if unit.direction is None:
            continue
        reverse = (unit.direction[1], unit.direction[0])
        counts = [f'{len(syncs.get(unit.direction, []))} + {len(syncs.get(reverse, []))}'
                  for syncs in (unit.syncs, unit.handshakes)]
        table.append([unit.row['name'] if unit.row else '(none)', unit.path, unit.direction[0], unit.direction[1],
                      describe_kind(unit.kind, unit.entries, unit.stages) if unit.kind else unit.problem,
                      counts[0], counts[1], unit.sync_flops(), len(unit.captures),
                      1 if unit.kind == 'level' else len(unit.launches),
                      level_source(unit) if unit.kind == 'level' else
                      group_names([design.registers[index].name for index in unit.qualifiers], 3)])
    out += table_lines(['crossing', 'instance', 'from', 'to', 'kind', 'sync bits', 'handshake bits', 'sync flops',
                        'qualified bits', 'launch flops', 'qualified by or level source'], table)
    out.append('')
    out.append('first stages reached by the reset of another domain')
    table = []
    for first in sorted(firsts, key=lambda first: first.register.name):
        register = first.register
        table.append([register.path, register.domain, first.reset, register.name, '/'.join(first.pins),
                      group_names(first.samplers, 3) + (', ports ' + ', '.join(sorted(first.ports))
                                                       if first.ports else '')])
    out += table_lines(['crossing end', 'domain', 'partner reset', 'first stage', 'pin', 'sampled by'], table)
    out.append('')
    if paths:
        out.append(f'{len(paths)} reset paths into other domains')
        out += [f'reset path: {line}' for line in paths]
    else:
        out.append('no reset port reaches a flop of another domain beyond a first stage')
    if mismatches:
        out.append(f'{len(mismatches)} differences from the specification')
        out += [f'mismatch: {line}' for line in mismatches]
    else:
        out.append('every crossing of the netlist has its row, and every row is found')
    out.append(f'run time {elapsed:.1f} s')
    out.append('CROSSINGS DIFFER' if mismatches or paths else 'CROSSINGS MATCH')
    print('\n'.join(out))

    if args.report:
        write_report(args.report, design, units, unlisted, firsts, out)
    return 1 if mismatches or paths else 0


def write_report(path, design, units, unlisted, firsts, summary):
    registers = design.registers
    lines = list(summary[:-1])
    lines.append('')
    lines.append('synchronizers (launch -> first -> second)')
    for unit in sorted(units.values(), key=lambda unit: unit.path):
        for label, group in (('', unit.syncs), (' handshake', unit.handshakes)):
            for (source, target), syncs in sorted(group.items()):
                for launch, first, second in sorted(syncs, key=lambda sync: sync[1].name):
                    lines.append(f'  {source} -> {target}{label}  {launch.name} -> {first.name} -> {second.name}')
    lines.append('')
    lines.append('qualified captures (capture <- launches, qualified by)')
    for unit in sorted(units.values(), key=lambda unit: unit.path):
        for register, pin in sorted(unit.captures, key=lambda capture: capture[0].name):
            sources = design.sources(register.instance.pins[pin][0])
            launches = [registers[source[1]].name for source in sources
                        if source[0] == 'register' and source[1] in unit.launches]
            qualifiers = [registers[source[1]].name for source in sources
                          if source[0] == 'register' and source[1] in unit.qualifiers]
            lines.append(f'  {register.name}.{pin} <- {group_names(launches, 3)}; {group_names(qualifiers, 3)}')
    if unlisted:
        lines.append('')
        lines.append('unlisted crossings')
        for register, pin, names, reason in unlisted:
            lines.append(f'  {register.name}.{pin} <- {group_names(names, 6)}: {reason}')
    lines.append('')
    lines.append('first stages reached by the reset of another domain (flop, pin, reset: sampling flops)')
    for first in sorted(firsts, key=lambda first: first.register.name):
        lines.append(f'  {first.register.name} {"/".join(first.pins)} {first.reset}: '
                     f'{", ".join(sorted(first.samplers)) or "nothing"}')
    lines.append(summary[-1])
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    sys.exit(main())
