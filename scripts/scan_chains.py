#!/usr/bin/env python3
"""usage: scan_chains.py NETLIST [--include FILE] [--expect DOMAIN=FIRST-LAST ...]

The include for the testbench is written whenever every chain can be shifted,
even if an ordering rule of the chains fails, so that the simulation can still
run. Any error exits 1.
"""

import argparse
import re
import sys
from pathlib import Path

CELL_PREFIX = "sky130_fd_sc_hd__"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
BUFFER = re.compile(r"(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|dlybuf\w*)_\d+$")
INVERTER = re.compile(r"(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"(sdlclkp|dlclkp)_\d+$")
SCAN_FLOP = re.compile(r"(s|se)df\w*_\d+$")
FIRST_STAGE = re.compile(r"\.first(\$|\[)")
MIDDLE_STAGE = re.compile(r"\.middle(\$|\[)")
MAX_DEPTH = 64

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|(\S)",
    re.S,
)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins

    def kind(self):
        return self.cell[len(CELL_PREFIX):] if self.cell.startswith(CELL_PREFIX) else ""


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, number, word, integer, symbol = match.groups()
        if escaped:
            yield escaped[1:]
        elif number:
            yield number
        elif word:
            yield word
        elif integer:
            yield integer
        elif symbol:
            yield symbol


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.assigns = []

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def bit_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # one net or constant, or a concatenation as a list, MSB first
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take() == "}":
                    return parts
        if token == ")":
            return []
        name = self.take()
        if "'" in name:
            return [name]
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise NetlistError(f"part-select of {name} is not supported")
            self.take("]")
            name = f"{name}[{index}]"
        return [name]

    def parse(self):
        while self.peek() not in (None, "module"):
            self.take()
        self.take("module")
        self.top = self.take()
        self.skip_statement()
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout"):
                bits = self.bit_range()
                while True:
                    name = self.take()
                    self.ports[name] = (token, bits)
                    if self.take() == ";":
                        break
            elif token in ("wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif token == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of {target} has unequal widths")
                self.assigns.extend(zip(target, source))
            else:
                self.instance(token)

    def instance(self, cell):
        if self.peek() == "#":
            raise NetlistError(f"parameters on a {cell} instance are not supported")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = self.expression()
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                width = len(nets)
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - offset}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = Instance(name, cell, pins)


class Design:
    def __init__(self, parser):
        self.instances = parser.instances
        self.ports = parser.ports
        self.driver = {}
        for name, (direction, bits) in parser.ports.items():
            if direction == "input":
                for net in port_bits(name, bits):
                    self.drive(net, ("port", net))
        for target, source in parser.assigns:
            self.drive(target, ("assign", source))
        for instance in parser.instances.values():
            for pin, net in instance.pins.items():
                if "'" in net:
                    continue
                if pin in OUTPUT_PINS or pin.startswith("dout"):
                    self.drive(net, ("pin", instance, pin))

    def drive(self, net, source):
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers")
        self.driver[net] = source

    # source of a net through buffers, inverters and assigns, with the number of inversions
    def source(self, net, through_gates=False):
        inversions = 0
        for _ in range(MAX_DEPTH):
            if "'" in net:
                return ("constant", net), inversions
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net), inversions
            if source[0] == "port":
                return source, inversions
            if source[0] == "assign":
                net = source[1]
                continue
            instance, pin = source[1], source[2]
            kind = instance.kind()
            if BUFFER.match(kind):
                net = instance.pins.get("A", "")
            elif INVERTER.match(kind):
                net = instance.pins.get("A", "")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(kind) and pin == "GCLK":
                net = instance.pins.get("CLK", "")
            else:
                return source, inversions
        return ("loop", net), inversions


def port_bits(name, bits):
    if bits is None:
        return [name]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def bit_index(net):
    match = re.search(r"\[(\d+)\]$", net)
    return int(match.group(1)) if match else 0


def describe(source):
    if source[0] == "pin":
        return f"{source[2]} of {source[1].name} ({source[1].cell})"
    if source[0] == "loop":
        return f"a loop of buffers at {source[1]}"
    return f"{source[0]} {source[1]}"


def parse_expect(items):
    expected = {}
    for item in items:
        match = re.fullmatch(r"(\w+)=(\d+)-(\d+)", item)
        if not match:
            raise NetlistError(f"--expect {item} is not DOMAIN=FIRST-LAST")
        for chain in range(int(match.group(2)), int(match.group(3)) + 1):
            expected[chain] = match.group(1)
    return expected


def trace(design, expected):
    errors = []
    flops = {name: inst for name, inst in design.instances.items()
             if SCAN_FLOP.match(inst.kind()) and "SCD" in inst.pins}
    if not flops:
        raise NetlistError("the netlist has no scan flops")

    if SCAN_IN not in design.ports or SCAN_OUT not in design.ports:
        raise NetlistError(f"the netlist has no {SCAN_IN} or {SCAN_OUT} port")
    scan_inputs = sorted(port_bits(SCAN_IN, design.ports[SCAN_IN][1]), key=bit_index)
    scan_outputs = sorted(port_bits(SCAN_OUT, design.ports[SCAN_OUT][1]), key=bit_index)
    if [bit_index(net) for net in scan_inputs] != [bit_index(net) for net in scan_outputs]:
        raise NetlistError(f"{SCAN_IN} and {SCAN_OUT} have different bits")

    # predecessor of every scan flop
    head = {}
    successor = {}
    inversion = {}
    for name, flop in flops.items():
        source, inversions = design.source(flop.pins["SCD"])
        inversion[name] = inversions
        if source[0] == "port" and source[1] in scan_inputs:
            port = source[1]
            if port in head:
                errors.append(f"{port} drives the scan input of both {head[port]} and {name}")
            head[port] = name
        elif source[0] == "pin" and source[1].name in flops and source[2] in ("Q", "Q_N"):
            previous = source[1].name
            inversion[name] += source[2] == "Q_N"
            if previous in successor:
                errors.append(f"{previous} drives the scan input of both {successor[previous]} and {name}")
            else:
                successor[previous] = name
        else:
            errors.append(f"scan input of {name} comes from {describe(source)}")

    # scan enable and clock domain of every scan flop
    domain = {}
    for name, flop in flops.items():
        source, inversions = design.source(flop.pins.get("SCE", "undriven"))
        if source != ("port", SCAN_ENABLE) or inversions % 2:
            errors.append(f"SCE of {name} comes from {describe(source)}"
                          + (" through an odd number of inverters" if inversions % 2 else ""))
        source, inversions = design.source(flop.pins.get("CLK", "undriven"), through_gates=True)
        if source[0] == "port":
            domain[name] = source[1]
            if inversions % 2:
                errors.append(f"clock of {name} is {source[1]} inverted")
        else:
            domain[name] = None
            errors.append(f"clock of {name} comes from {describe(source)}, not a port")

    # walk each chain
    tails = {}
    for port_out in scan_outputs:
        source, _ = design.source(port_out)
        if source[0] == "pin" and source[1].name in flops:
            tails[source[1].name] = bit_index(port_out)
    chains = []
    owner = {}
    for port_in, port_out in zip(scan_inputs, scan_outputs):
        index = bit_index(port_in)
        source, out_inversions = design.source(port_out)
        tail = source[1].name if source[0] == "pin" and source[1].name in flops and source[2] in ("Q", "Q_N") else None
        if tail is None:
            errors.append(f"chain {index}: {port_out} comes from {describe(source)}, not a scan flop")
        elif source[2] == "Q_N":
            out_inversions += 1
        members = []
        flop = head.get(port_in)
        if flop is None:
            errors.append(f"chain {index}: {port_in} drives no scan input")
        while flop is not None:
            if flop in owner:
                if owner[flop] == index:
                    errors.append(f"chain {index}: loops back to {flop}")
                else:
                    errors.append(f"chain {index}: joins chain {owner[flop]} at {flop}")
                break
            members.append(flop)
            owner[flop] = index
            if flop == tail:
                break
            if flop not in successor:
                if flop in tails:
                    errors.append(f"chain {index}: ends at {flop} (flop {len(members)}), which drives scan_out[{tails[flop]}]")
                else:
                    errors.append(f"chain {index}: broken after {flop} (flop {len(members)}), whose Q drives no scan input")
                break
            flop = successor[flop]
        complete = bool(members) and members[-1] == tail
        if complete and tail in successor:
            errors.append(f"chain {index}: {tail} ends the chain but also drives the scan input of {successor[tail]}")

        domains = sorted({str(domain[name]) for name in members})
        if len(domains) > 1:
            counts = {name: sum(1 for flop in members if str(domain[flop]) == name) for name in domains}
            errors.append(f"chain {index}: mixes clock domains "
                          + ", ".join(f"{name} ({number} flops)" for name, number in counts.items()))
        chain_domain = domains[0] if len(domains) == 1 else "mixed"
        if index in expected and chain_domain != expected[index]:
            errors.append(f"chain {index}: clocked by {chain_domain}, expected {expected[index]}")

        if complete and FIRST_STAGE.search(tail):
            errors.append(f"chain {index}: ends on the synchronizer first stage {tail}")
        if complete and MIDDLE_STAGE.search(tail):
            errors.append(f"chain {index}: ends on the synchronizer middle stage {tail}")
        for position, name in enumerate(members[:-1]):
            stage = "first" if FIRST_STAGE.search(name) else "middle" if MIDDLE_STAGE.search(name) else None
            if stage is None:
                continue
            following = flops[members[position + 1]]
            source, _ = design.source(following.pins.get("D", "undriven"))
            if not (source[0] == "pin" and source[1].name == name):
                errors.append(f"chain {index}: synchronizer {stage} stage {name} is followed by "
                              f"{following.name}, which is not its next stage")

        parity = (sum(inversion[name] for name in members) + out_inversions) % 2
        chains.append({"index": index, "length": len(members), "domain": chain_domain,
                       "invert": parity,
                       "shifts": complete and len(domains) == 1 and domains[0] != "None"})

    # every scan flop on exactly one chain
    total = sum(chain["length"] for chain in chains)
    if total != len(flops):
        left = sorted(set(flops) - set(owner))
        errors.append(f"{total} flops on chains but {len(flops)} scan flops in the netlist; "
                      f"{len(left)} on no chain, for example " + ", ".join(left[:3]))
        for loop in loops(left, successor)[:3]:
            errors.append(f"loop of {len(loop)} flops off every chain, through {loop[0]}")
    return chains, len(flops), errors


def loops(left, successor):
    found = []
    seen = set()
    for start in left:
        path = []
        flop = start
        while flop is not None and flop not in seen:
            seen.add(flop)
            path.append(flop)
            flop = successor.get(flop)
        if flop in path:
            found.append(path[path.index(flop):])
    return found


def write_include(path, netlist, chains):
    def array(values):
        return "'{" + ", ".join(values) + "}"

    lines = [
        f"// generated by scripts/scan_chains.py from {netlist}; do not edit",
        f"localparam int SCAN_CHAINS = {len(chains)};",
        "localparam int SCAN_LENGTH [SCAN_CHAINS] = " + array(str(c["length"]) for c in chains) + ";",
        "localparam string SCAN_CLOCK [SCAN_CHAINS] = " + array(f'"{c["domain"]}"' for c in chains) + ";",
        "localparam bit SCAN_INVERT [SCAN_CHAINS] = " + array(f"1'b{c['invert']}" for c in chains) + ";",
    ]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    arguments = argparse.ArgumentParser(description="trace the scan chains of a routed netlist")
    arguments.add_argument("netlist", type=Path)
    arguments.add_argument("--include", type=Path, help="SystemVerilog include written for the testbench")
    arguments.add_argument("--expect", nargs="*", default=[], metavar="DOMAIN=FIRST-LAST",
                           help="clock domain of a range of chains")
    options = arguments.parse_args()

    try:
        expected = parse_expect(options.expect)
        parser = Parser(options.netlist.read_text())
        parser.parse()
        if options.include and options.include.exists():
            options.include.unlink()
        chains, flops, errors = trace(Design(parser), expected)
    except (OSError, NetlistError, ValueError) as error:
        print(f"scan_chains: {options.netlist}: {error}", file=sys.stderr)
        return 1

    for chain in chains:
        print(f"chain {chain['index']:2d} {chain['domain']:8s} {chain['length']:5d} flops"
              + (" inverted" if chain["invert"] else "") + ("" if chain["shifts"] else " broken"))
    total = sum(chain["length"] for chain in chains)
    print(f"{total} of {flops} scan flops on {len(chains)} chains")

    if options.include and total == flops and all(chain["shifts"] for chain in chains):
        write_include(options.include, options.netlist, chains)
        print(f"wrote {options.include}")
    if errors:
        shown = errors[:40]
        for error in shown:
            print(f"error: {error}", file=sys.stderr)
        if len(errors) > len(shown):
            print(f"error: {len(errors) - len(shown)} more", file=sys.stderr)
        print(f"scan_chains: {options.netlist}: {len(errors)} errors", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
