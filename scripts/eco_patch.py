#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Usage: eco_patch.py NEW.v ROUTED.v ROUTED.def LIBERTY [LIBERTY...] --out PATCH.tcl
       [--report REPORT.txt] [--inserted 'scan_out*']

Both netlists are simulated on the same random values of their registers,
ports and macro outputs. A register, macro input or output port whose next
value differs, or that only the new netlist has, is an endpoint of the patch.
Where the simulation agrees but the two cones differ in structure (buffers
and drive strengths aside), a solver decides. Each net of the routed netlist
that the patch reuses is proved equal to the new one in the same way.
Its fan-in cone is copied from the new netlist back to the first nets that the
routed netlist already carries with the same function. New registers take the
scan twin of their cell, and their clock, reset and scan enable from the
nearest routed register that shares the net in the new netlist. The written
file holds Tcl lists that flow/eco.tcl applies to the routed database.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
CELL_PREFIX = "sky130_fd_sc_hd__"


def fail(message):
    print(f"ECO PATCH ERROR {message}", file=sys.stderr)
    sys.exit(1)


# liberty: pin directions, output functions and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            cell = {"inputs": set(), "outputs": {}, "sequential": False, "clocks": set()}
            if re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body):
                cell["sequential"] = True
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pin_name = pin.group(1)
                rest = body[pin.end():pin.end() + 4000]
                next_pin = re.search(r'\bpin\s*\(', rest)
                if next_pin:
                    rest = rest[:next_pin.start()]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].add(pin_name)
                    if re.search(r'\bclock\s*:\s*"?true"?', rest):
                        cell["clocks"].add(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r'function\s*:\s*"([^"]*)"', rest)
                    cell["outputs"][pin_name] = function.group(1) if function else None
            cells[name] = cell
    for cell in cells.values():
        cell["eval"] = {}
        for pin, function in cell["outputs"].items():
            if function is None or cell["sequential"]:
                continue
            expression = function.replace("!", " ~").replace("+", "|").replace("*", "&")
            expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
            cell["eval"][pin] = compile(expression, pin, "eval")
    return cells


# netlist: instances with pin-to-net maps, ports with directions
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(3)
    ports = {}
    instances = {}
    statements = re.split(r";", body)
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            if kind == "wire":
                continue
            names = [name.strip() for name in declaration.group(5).split(",")]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"{path}: statement not read: {statement[:80]}")
        master, name, pins = instance.groups()
        name = database_name(name)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = database_name(pin.group(2).strip())
            if net:
                connections[pin.group(1)] = net
        instances[name] = (master, connections)
    return ports, instances


def database_name(name):
    """An escaped Verilog name as the database keeps it, with its brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def leaf_value(name):
    seed = hashlib.blake2b(name.encode(), digest_size=16).digest()
    return random.Random(seed).getrandbits(WIDTH)


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.sinks = {}
        for name, (master, connections) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                fail(f"{path}: no liberty cell {master} for {name}")
            for pin, net in connections.items():
                if pin in cell["outputs"]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        self.values = {}

    def sequential(self, name):
        return self.library[self.instances[name][0]]["sequential"]

    def is_macro(self, name):
        return not self.instances[name][0].startswith(CELL_PREFIX)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                # ports and undriven nets
                self.values[current] = leaf_value("net:" + current)
                stack.pop()
                continue
            name, pin = source
            master, connections = self.instances[name]
            cell = self.library[master]
            if cell["sequential"] or self.is_macro(name) or pin not in cell["eval"]:
                base = pin[:-2] if pin.endswith("_N") else pin
                value = leaf_value(f"reg:{name}/{base}")
                self.values[current] = (~value & MASK) if pin.endswith("_N") else value
                stack.pop()
                continue
            missing = [connections[p] for p in cell["inputs"] if p in connections and connections[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[connections[p]] if p in connections else 0 for p in cell["inputs"]}
            self.values[current] = eval(cell["eval"][pin], {}, {"v": inputs}) & MASK
            stack.pop()
        return self.values[net]

    def leaf(self, net):
        """Name of the leaf that drives a net, or None for a gate."""
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        source = self.driver.get(net)
        if source is None:
            return "net:" + net
        name, pin = source
        cell = self.library[self.instances[name][0]]
        if cell["sequential"] or self.is_macro(name) or pin not in cell["eval"]:
            return f"reg:{name}/{pin}"
        return None

    # structure of a net: gate functions down to the leaves, through buffers and
    # inverter pairs, so that resized and buffered copies of a cone hash alike
    def shape(self, net):
        if not hasattr(self, "shapes"):
            self.shapes = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.shapes[current] = hashlib.blake2b(leaf.encode(), digest_size=16).digest()
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.instances[name]
            cell = self.library[master]
            inputs = sorted(p for p in cell["inputs"] if p in connections)
            missing = [connections[p] for p in inputs if connections[p] not in self.shapes]
            if missing:
                stack.extend(missing)
                continue
            function = cell["outputs"][pin].replace(" ", "")
            if function in ("A", "(A)") and inputs == ["A"]:
                self.shapes[current] = self.shapes[connections["A"]]
            else:
                key = function.encode() + b"".join(p.encode() + self.shapes[connections[p]] for p in inputs)
                self.shapes[current] = hashlib.blake2b(key, digest_size=16).digest()
            stack.pop()
        return self.shapes[net]

    # endpoints: data, enable and reset pins of registers and macros, and output ports
    def endpoints(self):
        found = {}
        for name, (master, connections) in self.instances.items():
            cell = self.library[master]
            if not (cell["sequential"] or self.is_macro(name)):
                continue
            for pin, net in connections.items():
                if pin in cell["inputs"] and pin not in ("SCD", "SCE"):
                    found[f"{name}/{pin}"] = net
        for port, kind in self.ports.items():
            if kind == "output":
                found[f"port:{port}"] = port
        return found


class Miter:
    """Two cones over shared leaves, in CNF, for a solver."""

    def __init__(self):
        from pysat.solvers import Solver
        self.solver = Solver(name="cadical153")
        self.count = 1
        self.leaves = {}
        self.true = self.fresh()
        self.solver.add_clause([self.true])
        self.cache = {}

    def fresh(self):
        self.count += 1
        return self.count

    def gate_and(self, a, b):
        out = self.fresh()
        self.solver.add_clause([-out, a])
        self.solver.add_clause([-out, b])
        self.solver.add_clause([out, -a, -b])
        return out

    def gate_or(self, a, b):
        return -self.gate_and(-a, -b)

    def gate_xor(self, a, b):
        out = self.fresh()
        self.solver.add_clause([-out, a, b])
        self.solver.add_clause([-out, -a, -b])
        self.solver.add_clause([out, -a, b])
        self.solver.add_clause([out, a, -b])
        return out

    def literal(self, design, net):
        key = (id(design), net)
        if key in self.cache:
            return self.cache[key]
        stack = [net]
        while stack:
            current = stack[-1]
            ckey = (id(design), current)
            if ckey in self.cache:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                if leaf == "const:0":
                    self.cache[ckey] = -self.true
                elif leaf == "const:1":
                    self.cache[ckey] = self.true
                else:
                    base = leaf[:-2] if leaf.endswith("_N") else leaf
                    if base not in self.leaves:
                        self.leaves[base] = self.fresh()
                    self.cache[ckey] = -self.leaves[base] if leaf.endswith("_N") else self.leaves[base]
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, connections = design.instances[name]
            cell = design.library[master]
            missing = [connections[p] for p in cell["inputs"] if p in connections and (id(design), connections[p]) not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            values = {p: Literal(self, self.cache[(id(design), connections[p])] if p in connections else -self.true)
                      for p in cell["inputs"]}
            result = eval(cell["eval"][pin], {}, {"v": values})
            if not isinstance(result, Literal):
                result = Literal(self, self.true if result & 1 else -self.true)
            self.cache[ckey] = result.lit
            stack.pop()
        return self.cache[key]

    def differ(self, old, old_net, new, new_net):
        """True where some leaf values give the two nets different values."""
        difference = self.gate_xor(self.literal(old, old_net), self.literal(new, new_net))
        return self.solver.solve(assumptions=[difference])


class Literal:
    def __init__(self, miter, lit):
        self.miter = miter
        self.lit = lit

    def __and__(self, other):
        return Literal(self.miter, self.miter.gate_and(self.lit, other.lit))

    def __or__(self, other):
        return Literal(self.miter, self.miter.gate_or(self.lit, other.lit))

    def __xor__(self, other):
        return Literal(self.miter, self.miter.gate_xor(self.lit, other.lit))

    def __invert__(self):
        return Literal(self.miter, -self.lit)


def read_locations(path):
    locations = {}
    units = 1000
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1)
                locations[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new")
    parser.add_argument("routed")
    parser.add_argument("deffile")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--changed", help="file of registers that the equivalence check found unequal, one a line")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that layout adds or rewires (glob), left out of the comparison")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    new = Design(args.new, library)
    old = Design(args.routed, library)
    locations = read_locations(args.deffile)
    if len(locations) < len(old.instances) * 0.9:
        fail(f"{args.deffile}: {len(locations)} placed components for {len(old.instances)} instances")

    # endpoints that differ or are new
    unequal = set()
    if args.changed:
        unequal = {line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")}
        unknown = [name for name in unequal if name not in new.instances]
        if unknown:
            fail("unequal registers that the new netlist lacks: " + " ".join(unknown[:10]))
    new_endpoints = new.endpoints()
    old_endpoints = old.endpoints()
    changed = []
    added = []
    miter = Miter()
    proved = 0
    for key, net in sorted(new_endpoints.items()):
        if key.startswith("port:") and any(fnmatch.fnmatch(key[5:], pattern) for pattern in args.inserted):
            continue
        if key in old_endpoints:
            old_net = old_endpoints[key]
            if key.split("/")[0] in unequal or new.value(net) != old.value(old_net):
                changed.append(key)
            elif new.shape(net) != old.shape(old_net):
                proved += 1
                if miter.differ(old, old_net, new, net):
                    changed.append(key)
        else:
            added.append(key)
    removed = sorted(set(old_endpoints) - set(new_endpoints)
                     - {k for k in old_endpoints if k.split("/")[0] in new.instances})
    removed = [k for k in removed if not k.startswith("port:")]
    new_registers = sorted({key.split("/")[0] for key in added if not key.startswith("port:")})
    for name in new_registers:
        if not new.sequential(name):
            fail(f"new instance {name} is not a register")
    if removed:
        fail("registers of the routed netlist are gone: " + " ".join(removed[:10]))

    # routed nets by function, data nets only
    clock_only = set()
    for net, sinks in old.sinks.items():
        if sinks and all(pin in library[old.instances[name][0]]["clocks"] for name, pin in sinks):
            clock_only.add(net)
    # A nearly constant function matches many nets by chance, so only the
    # nearest few of those go to the solver.
    def balanced(value):
        ones = bin(value).count("1")
        return WIDTH // 50 < ones < WIDTH - WIDTH // 50

    by_value = {}
    by_shape = {}
    for net in set(old.driver) | set(old.sinks):
        if net in clock_only or net.startswith("1'"):
            continue
        by_value.setdefault(old.value(net), []).append(net)
        by_shape.setdefault(old.shape(net), []).append(net)

    def old_location(net):
        source = old.driver.get(net)
        if source and source[0] in locations:
            return locations[source[0]]
        if net in old.ports:
            return None
        sinks = [locations[name] for name, _ in old.sinks.get(net, []) if name in locations]
        if sinks:
            return (sum(x for x, _ in sinks) / len(sinks), sum(y for _, y in sinks) / len(sinks))
        return None

    def distance_to(spot, where):
        if spot is None or where is None:
            return float("inf")
        return abs(spot[0] - where[0]) + abs(spot[1] - where[1])

    def nearest(candidates, where, location_of):
        if where is None or len(candidates) == 1:
            return candidates[0]

        def distance(item):
            spot = location_of(item)
            if spot is None:
                return float("inf")
            return abs(spot[0] - where[0]) + abs(spot[1] - where[1])
        return min(candidates, key=distance)

    cells = {}        # new cell name -> [master, {pin: ("old"|"new", net)}]
    new_nets = {}     # new-netlist net -> eco net name
    matched = {}      # new-netlist net -> routed net
    count = {"cell": 0, "net": 0}

    def endpoint_where(name):
        # registers of the routed netlist in the cone, or the instance itself
        if name in locations:
            return locations[name]
        spots = []
        seen = set()
        stack = [net for pin, net in new.instances[name][1].items()
                 if pin in library[new.instances[name][0]]["inputs"] and pin not in library[new.instances[name][0]]["clocks"]]
        while stack and len(seen) < 2000:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = new.driver.get(net)
            if source is None:
                continue
            driver = source[0]
            if new.sequential(driver) or new.is_macro(driver):
                if driver in locations:
                    spots.append(locations[driver])
                elif driver in new_registers and driver != name:
                    stack.extend(net for pin, net in new.instances[driver][1].items()
                                  if pin in library[new.instances[driver][0]]["inputs"]
                                  and pin not in library[new.instances[driver][0]]["clocks"])
                continue
            stack.extend(net for pin, net in new.instances[driver][1].items() if pin in library[new.instances[driver][0]]["inputs"])
        if not spots:
            return None
        return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    def load_where(name):
        # registers and ports of the routed netlist that the flop's output reaches
        spots = []
        seen = set()
        stack = [net for pin, net in new.instances[name][1].items() if pin in library[new.instances[name][0]]["outputs"]]
        while stack and len(seen) < 2000:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in new.sinks.get(net, []):
                if new.sequential(sink) or new.is_macro(sink):
                    if sink in locations:
                        spots.append(locations[sink])
                    elif sink in new_registers:
                        stack.extend(n for p, n in new.instances[sink][1].items() if p in library[new.instances[sink][0]]["outputs"])
                    continue
                stack.extend(n for p, n in new.instances[sink][1].items() if p in library[new.instances[sink][0]]["outputs"])
        if not spots:
            return None
        return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    def resolve(net, where):
        if net in matched:
            return ("old", matched[net])
        if net in new_nets:
            return ("new", new_nets[net])
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            fail(f"constant {net} in a cone")
        source = new.driver.get(net)
        if source is None and net not in new.ports:
            fail(f"undriven net {net} in a cone")
        if source is not None and source[0] in new_registers:
            name, pin = source
            eco_net = f"eco_net_{count['net']}"
            count["net"] += 1
            new_nets[net] = eco_net
            return ("new", eco_net)
        # candidates of the same structure first, then of the same simulated
        # values; the solver proves each before it is used
        candidates = by_shape.get(new.shape(net), [])
        if not candidates:
            candidates = by_value.get(new.value(net), [])
            if not balanced(new.value(net)):
                candidates = sorted(candidates, key=lambda item: distance_to(old_location(item), where))[:20]
        while candidates:
            choice = nearest(candidates, where, old_location)
            if not miter.differ(old, choice, new, net):
                matched[net] = choice
                return ("old", choice)
            candidates = [c for c in candidates if c != choice]
        if source is None or new.sequential(source[0]) or new.is_macro(source[0]):
            fail(f"net {net} of the new netlist has no routed net of the same function")
        name, pin = source
        master, connections = new.instances[name]
        eco_net = f"eco_net_{count['net']}"
        count["net"] += 1
        new_nets[net] = eco_net
        cell_name = f"eco_cell_{count['cell']}"
        count["cell"] += 1
        pins = {pin: ("new", eco_net)}
        cells[cell_name] = [master, pins]
        for input_pin in sorted(library[master]["inputs"]):
            if input_pin in connections:
                pins[input_pin] = resolve(connections[input_pin], where)
        return ("new", eco_net)

    # new registers: data from their cones, clock, reset and scan enable from a sibling
    registers = {}
    clock_leaves_taken = set()
    report_leaves = []
    for name in new_registers:
        master, connections = new.instances[name]
        cell = library[master]
        scan_master = re.sub(r"^(" + CELL_PREFIX + r")(e?df)", r"\1s\2", master)
        if scan_master == master or scan_master not in library:
            fail(f"no scan twin for {master} of {name}")
        # synchronizer stages sit at their loads, in the clock that reads them,
        # and other new registers at their sources
        if re.search(r"_sync\.(first|middle|q)\$", name):
            where = load_where(name) or endpoint_where(name)
        else:
            where = endpoint_where(name)
        pins = {}
        for pin, net in connections.items():
            if pin in cell["outputs"]:
                if net not in new_nets:
                    new_nets[net] = f"eco_net_{count['net']}"
                    count["net"] += 1
                pins[pin] = ("new", new_nets[net])
        for pin, net in connections.items():
            if pin not in cell["inputs"]:
                continue
            if pin in cell["clocks"] or pin in ("RESET_B", "SET_B"):
                siblings = [sink for sink, sink_pin in new.sinks.get(net, [])
                            if sink_pin == pin and sink in old.instances and sink not in new_registers
                            and sink in locations]
                if not siblings:
                    fail(f"{name}/{pin}: no routed register shares net {net}")
                # A clock leaf takes one new flop at most, the lightest of the
                # nearest few, so that its slew stays as built.
                siblings.sort(key=lambda item: distance_to(locations[item], where))
                if pin in cell["clocks"]:
                    leaves = []
                    for sibling in siblings:
                        leaf = old.instances[sibling][1][pin]
                        if leaf not in leaves and leaf not in clock_leaves_taken:
                            leaves.append(leaf)
                        if len(leaves) == 8:
                            break
                    if not leaves:
                        fail(f"{name}/{pin}: every clock leaf near it has a new flop")
                    leaf = min(leaves, key=lambda item: distance_to(old_location(item), where)
                               + 2.0 * len(old.sinks.get(item, [])))
                    report_leaves.append(f"  clock {name}: {leaf}, {len(old.sinks.get(leaf, []))} sinks, "
                                         f"{distance_to(old_location(leaf), where):.0f} um from its buffer")
                    clock_leaves_taken.add(leaf)
                    pins[pin] = ("old", leaf)
                    # the flop joins the cluster of its leaf, so its clock wire stays short
                    cluster = [locations[sink] for sink, _ in old.sinks.get(leaf, []) if sink in locations]
                    if cluster:
                        where = (sum(x for x, _ in cluster) / len(cluster), sum(y for _, y in cluster) / len(cluster))
                else:
                    pins[pin] = ("old", old.instances[siblings[0]][1][pin])
            else:
                pins[pin] = resolve(net, where)
        scan_siblings = [sibling for sibling in (nearest_flops(old, library, locations, where))]
        pins["SCE"] = ("old", old.instances[scan_siblings[0]][1]["SCE"])
        registers[name] = [scan_master, pins, where]

    # changed endpoints of the routed netlist get their new cones
    reconnect = []
    for key in changed:
        if key.startswith("port:"):
            fail(f"output port {key[5:]} changed; ports are not patched")
        name, pin = key.split("/")
        where = locations.get(name)
        reconnect.append((name, pin, resolve(new_endpoints[key], where)))

    # cell places: mean of the placed cells on their nets
    places = {}
    for name, (master, pins, where) in registers.items():
        if where is None:
            fail(f"{name}: no place")
        places[name] = where
    pending = dict(cells)
    for _ in range(50):
        for cell_name, (master, pins) in list(pending.items()):
            spots = []
            for pin, (kind, net) in pins.items():
                if kind == "old":
                    spot = old_location(net)
                    if spot:
                        spots.append(spot)
                else:
                    for other, (other_master, other_pins) in cells.items():
                        if other != cell_name and other in places and net in [n for k, n in other_pins.values() if k == "new"]:
                            spots.append(places[other])
                    for other, (other_master, other_pins, where) in registers.items():
                        if net in [n for k, n in other_pins.values() if k == "new"]:
                            spots.append(places[other])
            for endpoint, pin, (kind, net) in reconnect:
                if kind == "new" and net == pins[[p for p in pins if p in library[master]["outputs"]][0]][1]:
                    spots.append(locations[endpoint])
            if spots:
                places[cell_name] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
                del pending[cell_name]
        if not pending:
            break
    if pending:
        fail("no place for " + " ".join(pending))

    # scan: each new register, or synchronizer pair, goes into the chain of its domain after the
    # nearest routed scan flop whose output is a plain chain link
    units = []
    taken = set()
    for name in new_registers:
        if name in taken:
            continue
        unit = [name]
        while re.search(r"\.(first|middle)(\\\[|\$)", unit[-1]):
            q = registers[unit[-1]][1]["Q"][1]
            loads = [n for n, (m, pins, w) in registers.items() if pins.get("D") == ("new", q)]
            if len(loads) != 1:
                fail(f"synchronizer stage {unit[-1]} has no lone successor")
            unit.append(loads[0])
        taken.update(unit)
        units.append(unit)
    for unit in units:
        if unit[0] in [u[-1] for u in units if u is not unit]:
            continue
    # units that start inside another unit are merged above; keep only whole ones
    heads = []
    members = set()
    for unit in sorted(units, key=len, reverse=True):
        if not set(unit) & members:
            heads.append(unit)
            members.update(unit)
    scan = []
    used = set()
    for unit in heads:
        clock_net = registers[unit[0]][1]["CLK"][1]
        where = places[unit[0]]
        link = chain_link(old, library, locations, clock_net, where, used)
        if link is None:
            fail(f"no chain link near {unit[0]}")
        used.add(link[0])
        scan.append((unit, link))

    with open(args.out, "w") as out:
        out.write("# generated by scripts/eco_patch.py; applied by flow/eco.tcl\n")
        out.write(f"set eco_registers {{\n")
        for name in new_registers:
            master, pins, where = registers[name]
            x, y = places[name]
            out.write(f"    {{{{{name}}} {master} {x:.3f} {y:.3f} {{{tcl_pins(pins)}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell_name, (master, pins) in cells.items():
            x, y = places[cell_name]
            out.write(f"    {{{cell_name} {master} {x:.3f} {y:.3f} {{{tcl_pins(pins)}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for name, pin, (kind, net) in reconnect:
            out.write(f"    {{{{{name}}} {pin} {kind} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set eco_scan {\n")
        for unit, (previous, following) in scan:
            out.write(f"    {{{{{' '.join('{' + u + '}' for u in unit)}}} {{{previous}}} {{{following}}}}}\n")
        out.write("}\n")

    lines = [
        f"endpoints compared: {len(new_endpoints)} new, {len(old_endpoints)} routed",
        f"endpoints of different structure, compared by the solver: {proved}",
        f"changed endpoints: {len(changed)}",
        *[f"  changed {key}" for key in changed],
        f"new registers: {len(new_registers)}",
        *[f"  new {name} {registers[name][0]}" for name in new_registers],
        f"new cells: {len(cells)}",
        *[f"  cell {name} {master}" for name, (master, pins) in cells.items()],
        *report_leaves,
        f"nets matched in the routed netlist: {len(matched)}",
        f"chain insertions: {len(scan)}",
        *[f"  after {link[0]}: {' '.join(unit)}" for unit, link in scan],
    ]
    text = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    print(text, end="")


def tcl_pins(pins):
    return " ".join(f"{pin} {kind} {{{net}}}" for pin, (kind, net) in sorted(pins.items()))


def nearest_flops(old, library, locations, where):
    flops = [name for name, (master, connections) in old.instances.items()
             if "SCE" in connections and name in locations]
    if where is None:
        return flops[:1]
    return sorted(flops, key=lambda n: abs(locations[n][0] - where[0]) + abs(locations[n][1] - where[1]))[:1]


ROOTS = {}


def clock_root(old, net):
    """Clock port behind a net, through buffers, inverters and clock gates."""
    start = net
    for _ in range(64):
        if net in ROOTS:
            break
        if net is None or net in old.ports:
            ROOTS[start] = net
            return net
        source = old.driver.get(net)
        if source is None:
            ROOTS[start] = None
            return None
        connections = old.instances[source[0]][1]
        net = connections.get("CLK", connections.get("A"))
    ROOTS[start] = ROOTS.get(net)
    return ROOTS[start]


def chain_link(old, library, locations, clock_net, where, used):
    """Nearest routed scan flop on the same clock net whose output reaches the
    next flop's scan input and no synchronizer stage."""
    candidates = []
    domain = clock_root(old, clock_net)
    for name, (master, connections) in old.instances.items():
        if "SCE" not in connections or name in used or name not in locations:
            continue
        if connections.get("CLK") != clock_net and clock_root(old, connections.get("CLK")) != domain:
            continue
        if re.search(r"\.(first|middle)(\\\[|\$)", name):
            continue
        q = connections.get("Q")
        if q is None:
            continue
        following = [sink for sink, pin in old.sinks.get(q, []) if pin == "SCD"]
        if len(following) != 1:
            continue
        if old.instances[following[0]][1].get("D") == q:
            continue
        candidates.append((name, following[0]))
    if not candidates:
        return None
    return min(candidates, key=lambda item: abs(locations[item[0]][0] - where[0]) + abs(locations[item[0]][1] - where[1]))


if __name__ == "__main__":
    main()
