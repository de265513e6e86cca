#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import Counter, defaultdict


class InputError(Exception):
    pass


# gate-level cells of a flattened Yosys netlist after techmap
COMBINATIONAL = {'$_BUF_', '$_NOT_', '$_AND_', '$_NAND_', '$_OR_', '$_NOR_', '$_XOR_', '$_XNOR_', '$_ANDNOT_',
                 '$_ORNOT_', '$_MUX_', '$_NMUX_', '$_AOI3_', '$_OAI3_', '$_AOI4_', '$_OAI4_'}
OUTPUTS = {'Y', 'Q'}


def state_pins(kind):
    """Clock, asynchronous and synchronous input pins of a state cell, or None for other cells."""
    if kind.startswith('$_ALDFFE_'):
        return 'C', ['L', 'AD'], ['D', 'E']
    if kind.startswith('$_ALDFF_'):
        return 'C', ['L', 'AD'], ['D']
    if kind.startswith('$_DFFSRE_'):
        return 'C', ['S', 'R'], ['D', 'E']
    if kind.startswith('$_DFFSR_'):
        return 'C', ['S', 'R'], ['D']
    if re.match(r'\$_DFFE_[PN][PN][01][PN]_$', kind):
        return 'C', ['R'], ['D', 'E']
    if re.match(r'\$_DFF_[PN][PN][01]_$', kind):
        return 'C', ['R'], ['D']
    if re.match(r'\$_DFFE_[PN][PN]_$', kind):
        return 'C', [], ['D', 'E']
    if re.match(r'\$_DFF_[PN]_$', kind):
        return 'C', [], ['D']
    if kind.startswith(('$_SDFFE_', '$_SDFFCE_')):
        return 'C', [], ['D', 'R', 'E']
    if kind.startswith('$_SDFF_'):
        return 'C', [], ['D', 'R']
    if kind.startswith('$_DLATCH'):
        return 'E', [p for p in ('R', 'S') if kind.startswith('$_DLATCHSR') or re.search(r'[01]_$', kind)], ['D']
    if kind.startswith('$_') and kind not in COMBINATIONAL:
        raise InputError(f'cell type {kind} is not known to this check')
    return None


def source_file(item):
    return item.get('attributes', {}).get('src', '').split(':')[0] or None


class Design:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                modules = json.load(handle)['modules']
        except (OSError, ValueError, KeyError) as error:
            raise InputError(f'cannot read {path}: {error}')
        if top not in modules:
            raise InputError(f'{path} has no module {top}')
        module = modules[top]
        self.ports = {}
        self.inputs = {}
        for name, port in module['ports'].items():
            for bit in port['bits']:
                if isinstance(bit, int):
                    self.ports[bit] = name
                    if port['direction'] == 'input':
                        self.inputs[bit] = name

        self.names = defaultdict(list)
        for name, net in module['netnames'].items():
            hidden = bool(net.get('hide_name', 0) or name.startswith('$'))
            source = source_file(net)
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append((hidden, name, source))

        self.driver = {}
        self.cells = {}
        self.states = {}
        for name, cell in module['cells'].items():
            kind = cell['type']
            pins = state_pins(kind) if kind.startswith('$') else None
            outputs = [pin for pin, direction in cell.get('port_directions', {}).items() if direction == 'output']
            if not kind.startswith('$'):
                outputs = outputs or [pin for pin in cell['connections'] if pin in OUTPUTS]
            self.cells[name] = cell
            for pin in outputs:
                for bit in cell['connections'][pin]:
                    if isinstance(bit, int):
                        self.driver[bit] = (name, pin)
            if pins:
                clock, asynchronous, synchronous = pins
                self.states[name] = {
                    'clock': cell['connections'][clock],
                    'async': [bit for pin in asynchronous for bit in cell['connections'].get(pin, [])],
                    'sync': [bit for pin in synchronous for bit in cell['connections'].get(pin, [])],
                    'q': cell['connections']['Q'][0],
                    'source': source_file(cell),
                }
        if not self.states:
            raise InputError(f'{path}: no flops in {top}')

        self.root_memo = {}
        self.words = {}

    def visible(self, bit):
        return [name for hidden, name, source in self.names.get(bit, []) if not hidden]

    def declared(self, path):
        if path not in self.words:
            try:
                with open(path) as handle:
                    self.words[path] = set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', handle.read()))
            except OSError:
                self.words[path] = set()
        return self.words[path]

    def register(self, state):
        """Name of a flop's output, one that the flop's own source file uses where there is one."""
        words = self.declared(self.states[state]['source']) if self.states[state]['source'] else set()

        def own(name):
            return re.sub(r'\[[^]]*\]', '', name.rsplit('.', 1)[-1]) in words

        names = sorted(self.names.get(self.states[state]['q'], []),
                       key=lambda item: (item[0], not own(item[1]), -item[1].count('.'), item[1]))
        return names[0][1] if names else state

    def cone(self, bits):
        """State cells, input ports and blackbox outputs in the combinational fan-in of the given bits."""
        found = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.driver:
                name, pin = self.driver[bit]
                if name in self.states:
                    found.add(('state', name))
                    continue
                cell = self.cells[name]
                if not cell['type'].startswith('$'):
                    found.add(('box', name))
                    continue
                for pin, bits in cell['connections'].items():
                    if pin not in OUTPUTS:
                        stack.extend(b for b in bits if isinstance(b, int))
            elif bit in self.inputs:
                found.add(('port', self.inputs[bit]))
        return found

    def roots(self, state):
        """Input ports that set or clear a state cell asynchronously, also through a reset synchronizer."""
        if state in self.root_memo:
            return self.root_memo[state]
        self.root_memo[state] = frozenset()
        found = set()
        for kind, name in self.cone(self.states[state]['async']):
            if kind == 'port':
                found.add(name)
            elif kind == 'state':
                found |= self.roots(name)
        self.root_memo[state] = frozenset(found)
        return self.root_memo[state]

    def domain(self, state):
        ports = {name for kind, name in self.cone(self.states[state]['clock']) if kind == 'port'}
        return next(iter(ports)) if len(ports) == 1 else None


def main():
    parser = argparse.ArgumentParser(description='inputs of the configuration copies against their domain reset')
    parser.add_argument('netlist', help='flattened gate-level Yosys JSON')
    parser.add_argument('--top', default='dwo')
    parser.add_argument('--copy', action='append', default=[], metavar='PATTERN', required=True,
                        help='register name of a copy, with * and ? (each must match)')
    args = parser.parse_args()
    try:
        return run(args)
    except InputError as error:
        print(f'ERROR {error}')
        print('COPY CONES FAIL (no result)')
        return 1


def run(args):
    design = Design(args.netlist, args.top)

    # own reset of each domain: the port that alone clears most of its flops
    counts = defaultdict(Counter)
    for state in design.states:
        roots = design.roots(state)
        if len(roots) == 1:
            counts[design.domain(state)][next(iter(roots))] += 1
    own = {domain: counter.most_common(1)[0][0] for domain, counter in counts.items() if domain}

    # copies, by register name
    copies = defaultdict(list)
    unmatched = set(args.copy)
    for state in design.states:
        for pattern in args.copy:
            names = [name for name in design.visible(design.states[state]['q']) if fnmatch.fnmatchcase(name, pattern)]
            if names:
                copies[min(names)].append(state)
                unmatched.discard(pattern)
                break
    errors = []
    for pattern in sorted(unmatched):
        errors.append(f'no flop matches the copy {pattern}')
    if not copies:
        raise InputError('no configuration copy found')
    copy_states = {state for states in copies.values() for state in states}

    def group(states):
        names = Counter(design.register(state) for state in states)
        return ', '.join(f'{name} ({count})' for name, count in sorted(names.items()))

    print('copy                                       domain   reset       bits  sampled flops')
    stages = defaultdict(set)
    for name in sorted(copies):
        states = copies[name]
        domains = {design.domain(state) for state in states}
        domain = domains.pop() if len(domains) == 1 else None
        reset = own.get(domain)
        if reset is None:
            errors.append(f'{name} has no single clock domain with a reset')
            continue
        moved = set()
        sampled = set()
        for state in states:
            if reset in design.roots(state):
                errors.append(f'{name} is cleared by {reset}, its own domain reset')
            for kind, source in design.cone(design.states[state]['sync']):
                if kind != 'state' or source in copy_states:
                    continue
                sampled.add(source)
                if reset in design.roots(source):
                    moved.add(source)
                else:
                    stages[(source, reset)].add(name)
        print(f'{name:42s} {domain:8s} {reset:11s} {len(states):4d}  {len(sampled)}')
        if moved:
            errors.append(f'{name} samples flops that {reset} clears: {group(moved)}')

    # A flop without that reset which the copies sample may itself take flops
    # that the reset clears only as a single bit, the write enable that it
    # settles. A wider register would hold a mixed index or record.
    widths = defaultdict(set)
    for state in design.states:
        widths[design.register(state)].add(state)
    by_register = defaultdict(lambda: (set(), set()))
    for (state, reset), users in stages.items():
        name = design.register(state)
        if len(widths[name]) < 2:
            continue
        moved = {source for kind, source in design.cone(design.states[state]['sync'])
                 if kind == 'state' and reset in design.roots(source)}
        if moved:
            by_register[(name, reset)][0].update(moved)
            by_register[(name, reset)][1].update(users)
    for (name, reset), (moved, users) in sorted(by_register.items()):
        errors.append(f'{name} ({len(widths[name])} bits), sampled by {", ".join(sorted(users))}, '
                      f'samples flops that {reset} clears: {group(moved)}')

    for error in sorted(set(errors)):
        print(f'ERROR {error}')
    if errors:
        print(f'COPY CONES FAIL ({len(set(errors))} errors, {len(copies)} copies)')
        return 1
    print(f'COPY CONES PASS ({len(copies)} copies, {len(copy_states)} flops)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
