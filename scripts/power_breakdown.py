#!/usr/bin/env python3
"""usage: power_breakdown.py RUN_DIR SPLIT_DIR COUNTS_TSV [--liberty LIB] [--out FILE]

RUN_DIR is a sign-off run's output folder, SPLIT_DIR the output of
scripts/power/split.tcl on it and COUNTS_TSV that of scripts/power/loads.sh.
"""

import argparse
import functools
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "power"))
from banks import bank_of, unit_of  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCKS = ("clk_smp", "clk_msg", "pclk")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode|fakediode)")
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp"
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_1"
MW = 1e3

# tolerances of the checks
SAME_AS_RUN_W = 1e-12
SPLIT_SHARE = 0.005
STILL_Q_W = 1e-12
CYCLE_SHARE = 0.001
GATE_MIN_FLOPS = 4


class InputError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path} can't be read ({error.strerror})")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: unparsed number {text!r}")


def read_power(path, header=None):
    """instance -> (cell, internal, switching, leakage, total) in W; cell is None without a header"""
    rows = {}
    lines = read_lines(path)
    start = 0
    if header:
        if not lines or lines[0] != header:
            raise InputError(f"{path}:1: header is not {header!r}")
        start = 1
    for line_number, line in enumerate(lines[start:], start + 1):
        fields = line.split("\t")
        width = 6 if header else 5
        if len(fields) != width:
            raise InputError(f"{path}:{line_number}: unparsed line: {line[:120]!r}")
        values = [number(text, path, line_number) for text in fields[-4:]]
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
            raise InputError(f"{path}:{line_number}: parts do not add to the total")
        rows[fields[0]] = (fields[1] if header else None, *values)
    if not rows:
        raise InputError(f"{path} has no instance")
    return rows


def read_domains(path):
    registers = {}
    clocks = {}
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("register", "clock"):
            raise InputError(f"{path}:{line_number}: unparsed line: {line!r}")
        kind, name, clock = fields
        if clock not in CLOCKS:
            raise InputError(f"{path}:{line_number}: {name} passes {clock}, not one clock of {', '.join(CLOCKS)}")
        (registers if kind == "register" else clocks)[name] = clock
    if not registers or not clocks:
        raise InputError(f"{path} lists no register or no clock cell")
    return registers, clocks


def read_counts(path):
    counts = {"cycles": {}, "bank": {}, "unit": {}, "port": {}, "lane": {}}
    ended = False
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            if fields == ["end"]:
                ended = True
            elif fields[0] == "cycles" and len(fields) == 3:
                counts["cycles"][fields[1]] = int(fields[2])
            elif fields[0] == "bank" and len(fields) == 5:
                counts["bank"][fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
            elif fields[0] == "unit" and len(fields) == 4:
                counts["unit"][fields[1], fields[2]] = int(fields[3])
            elif fields[0] == "port" and len(fields) == 6:
                counts["port"][fields[1]] = (fields[2], *map(int, fields[3:]))
            elif fields[0] == "lane" and len(fields) == 6:
                counts["lane"][int(fields[1])] = tuple(map(int, fields[2:]))
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{line_number}: unparsed line: {line!r}")
    if not ended:
        raise InputError(f"{path} has no end line, so the simulation did not finish")
    for clock in CLOCKS:
        if not counts["cycles"].get(clock):
            raise InputError(f"{path} has no cycles of {clock}")
    if sorted(counts["lane"]) != [0, 1, 2, 3]:
        raise InputError(f"{path} lacks a lane")
    return counts


def read_run_clocks(path):
    """clock -> (period in ns, cycles) of the run's gate-level simulation"""
    clocks = {}
    for line in read_lines(path):
        match = re.match(r"SIGNOFF clock (\S+) (\S+) (\d+)$", line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), int(match.group(3)))
    for clock in CLOCKS:
        if clock not in clocks:
            raise InputError(f"{path} gives no cycle count of {clock}")
    return clocks


def read_still_q(path):
    """Flops whose Q pin never toggles in the run's activity."""
    still = set()
    pattern = re.compile(r'^set "::so::activity\((.*)\.Q\)" \{(\S+) (\S+)\}$')
    for line in read_lines(path):
        match = pattern.match(line)
        if match and float(match.group(2)) == 0.0:
            still.add(match.group(1).replace("\\", ""))
    if not still:
        raise InputError(f"{path} has no register output without toggles")
    return still


def read_directions(paths):
    """cell -> set of its output pin and bus names, for every cell of the libraries"""
    outputs = {}
    header = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)')
    direction = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
    for path in paths:
        cell = pin = None
        for line in read_lines(path):
            match = header.match(line)
            if match:
                if match.group(1) == "cell":
                    cell, pin = match.group(2), None
                    outputs[cell] = set()
                elif pin is None or match.group(1) == "bus" or "[" not in match.group(2):
                    pin = match.group(2)
                continue
            match = direction.match(line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    if not outputs:
        raise InputError(f"no output pin found in {', '.join(map(str, paths))}")
    return outputs


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path, outputs):
    """instance -> (cell, input nets, output nets)"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path} can't be read ({error.strerror})")
    instances = {}
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in text.split(";"):
        body = statement.strip()
        if not body or body == "endmodule":
            continue
        word = body.split(None, 1)[0]
        if word in ("module", "input", "output", "wire", "inout"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", body, re.S)
        if not match or match.group(1) not in outputs:
            raise InputError(f"{path}: unparsed statement: {body[:120]!r}")
        cell, name, pins = match.groups()
        inputs, driven = [], []
        for pin, nets in connection.findall(pins):
            for net in nets.strip("{}").split(","):
                net = plain(net)
                if not net or re.match(r"\d+'[bh]", net):
                    continue
                (driven if pin in outputs[cell] else inputs).append(net)
        instances[plain(name)] = (cell, inputs, driven)
    if not instances:
        raise InputError(f"{path} has no instance")
    return instances


def propagate(instances, kind, labels_of_sink):
    """Labels carried backward from sink pins through the cells of kind 'logic'."""
    driver = {}
    for name, (_, _, driven) in instances.items():
        for net in driven:
            driver[net] = name
    labels = defaultdict(set)
    work = []
    for name, (_, inputs, _) in instances.items():
        if kind[name] in ("register", "macro"):
            for net in inputs:
                source = driver.get(net)
                if source and kind[source] == "logic":
                    work.append((source, labels_of_sink[name]))
    while work:
        name, new = work.pop()
        if new <= labels[name]:
            continue
        labels[name] |= new
        for net in instances[name][1]:
            source = driver.get(net)
            if source and kind[source] == "logic":
                work.append((source, labels[name]))
    return labels, driver


def forward(instances, kind, driver, labels_of_source):
    """Labels carried forward from register outputs, for cells that reach no register."""
    loads = defaultdict(list)
    for name, (_, inputs, _) in instances.items():
        for net in inputs:
            loads[net].append(name)
    labels = defaultdict(set)
    work = [(name, labels_of_source[name]) for name in instances if kind[name] in ("register", "macro")]
    while work:
        name, new = work.pop()
        for net in instances[name][2]:
            for load in loads[net]:
                if kind[load] == "logic" and not new <= labels[load]:
                    labels[load] |= new
                    work.append((load, labels[load]))
    return labels


def gated_tree(instances, kind, gate):
    """Clock cells behind one clock gate."""
    loads = defaultdict(list)
    for name, (_, inputs, _) in instances.items():
        for net in inputs:
            loads[net].append(name)
    tree = set()
    work = list(instances[gate][2])
    while work:
        net = work.pop()
        for load in loads[net]:
            if kind[load] == "clock" and load not in tree:
                tree.add(load)
                work.extend(instances[load][2])
    return tree


def table(headers, rows, title=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) if cells else len(headers[column])
              for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [f".. table:: {title}", ""]
    indent = "   " if title else ""
    lines.append(indent + rule)
    lines.append(indent + "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append(indent + rule)
    for row in cells:
        lines.append(indent + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(indent + rule)
    return "\n".join(lines) + "\n"


def mw(watts, digits=2):
    return f"{watts * MW:.{digits}f}"


def percent(part, whole, digits=1):
    return f"{100.0 * part / whole:.{digits}f}" if whole else "-"


@functools.cache
def liberty_text(path):
    return Path(path).read_text()


def gate_cost_w(liberty, frequency):
    """Internal power of a clock gate's clock pin, at the table's smallest slew, per clock."""
    text = liberty_text(liberty)
    start = text.find(f'cell ("{GATE_CELL}")')
    if start < 0:
        raise InputError(f"{liberty} has no {GATE_CELL}")
    pin = text.find('pin ("CLK")', start)
    energy = 0.0
    for edge in ("fall_power", "rise_power"):
        match = re.search(edge + r'\s*\("[^"]*"\)\s*\{\s*index_1\("[^"]*"\);\s*values\("([-\d.]+)', text[pin:])
        if not match:
            raise InputError(f"{liberty}: no {edge} on the CLK pin of {GATE_CELL}")
        energy += float(match.group(1)) * 1e-12
    return energy * frequency


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__.split("\n", 1)[0][7:])
    parser.add_argument("run")
    parser.add_argument("split")
    parser.add_argument("counts")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--out")
    options = parser.parse_args(argv[1:])
    try:
        text = breakdown(Path(options.run), Path(options.split), Path(options.counts), Path(options.liberty))
    except InputError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    if options.out:
        Path(options.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


def breakdown(run, split, counts_path, liberty):
    out = []
    say = functools.partial(print, flush=True)

    # the run's own figures
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    power = read_power(run / "power/instances.tsv", header)
    try:
        report = json.loads((run / "report.json").read_text())
        figures = {key: value["value"] for key, value in report["checks"]["power"]["figures"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{run / 'report.json'} has no power figures ({error})")
    try:
        limits = tomllib.loads((ROOT / "signoff/dwo.limits.toml").read_text())
        allowance_w = limits["power"]["macro_mw"][MACRO] / MW
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"signoff/dwo.limits.toml gives no macro allowance ({error})")
    table_w = sum(row[4] for row in power.values())
    macros = sorted(name for name, row in power.items() if row[0] == MACRO)
    allowances_w = allowance_w * len(macros)
    if abs((table_w + allowances_w) * MW - figures["power_mw"]) > 0.01:
        raise InputError(f"instances.tsv ({table_w * MW:.3f} mW) and {len(macros)} allowances do not give "
                         f"the report's {figures['power_mw']:.3f} mW")
    say(f"run: {figures['power_mw']:.3f} mW = {table_w * MW:.3f} mW of {len(power)} instances "
        f"+ {len(macros)} x {allowance_w * MW:g} mW")

    # the split session against the run
    base = read_power(split / "base.tsv")
    if set(base) != set(power):
        raise InputError(f"{split / 'base.tsv'} and instances.tsv list different instances")
    worst = max(abs(base[name][4] - power[name][4]) for name in power)
    if worst > SAME_AS_RUN_W:
        raise InputError(f"the split session differs from the run by up to {worst:.3g} W an instance")
    say(f"split session: every instance within {worst:.3g} W of the run (tolerance {SAME_AS_RUN_W:g} W)")

    registers, clock_cells = read_domains(split / "domains.tsv")
    clock_pins = read_power(split / "clock_pins.tsv")
    data_pins = read_power(split / "data_pins.tsv")
    port0 = read_power(split / "port0.tsv")
    for name in registers:
        if name not in power or name not in clock_pins or name not in data_pins or name not in port0:
            raise InputError(f"register {name} is missing from a power table")
    for name in clock_cells:
        if name not in power:
            raise InputError(f"clock cell {name} is not in instances.tsv")
    sequential = [name for name, row in power.items()
                  if name in registers and row[0] != MACRO]
    if set(registers) != set(sequential) | set(macros):
        raise InputError("the domains' registers and macros differ from those of instances.tsv")

    # the clock-pin part, checked against the pins-still measurement
    flops = [name for name in registers if power[name][0] != MACRO]
    internal = sum(power[name][1] for name in flops)
    residual = sum(power[name][1] - clock_pins[name][1] - data_pins[name][1] for name in flops)
    still = read_still_q(run / "activity/activity.tcl")
    still_worst = max(abs(power[name][1] - clock_pins[name][1] - data_pins[name][1])
                      for name in flops if name in still)
    say(f"register internal power {internal * MW:.3f} mW: clock pins alone {sum(clock_pins[n][1] for n in flops) * MW:.3f}"
        f" + other pins alone {sum(data_pins[n][1] for n in flops) * MW:.3f}, remainder {residual * MW:.3f} mW"
        f" ({percent(residual, internal, 2)} %, tolerance {100 * SPLIT_SHARE:g} %)")
    say(f"flops whose Q never toggles ({sum(1 for n in flops if n in still)}): remainder at most "
        f"{still_worst:.3g} W (tolerance {STILL_Q_W:g} W)")
    if abs(residual) > SPLIT_SHARE * internal:
        raise InputError(f"clock-pin and other-pin parts leave {residual * MW:.3f} mW of the registers' internal power")
    if still_worst > STILL_Q_W:
        raise InputError(f"a flop whose Q never toggles leaves {still_worst:.3g} W between its parts")

    # netlist: the domain and unit of every other cell
    outputs = read_directions([liberty, run / "power/macro0.lib"])
    netlist = read_netlist(run / "layout/final.v", outputs)
    # the netlist leaves out fill and tap cells
    unknown = set(netlist) - set(power)
    absent = [name for name in set(power) - set(netlist) if not PHYSICAL.match(power[name][0])]
    if unknown or absent:
        example = sorted(unknown)[:2] + sorted(absent)[:2]
        raise InputError(f"final.v and instances.tsv list different cells, for example {example}")
    for name in set(power) - set(netlist):
        netlist[name] = (power[name][0], [], [])
    kind = {}
    for name, row in power.items():
        if row[0] == MACRO:
            kind[name] = "macro"
        elif name in registers:
            kind[name] = "register"
        elif name in clock_cells:
            kind[name] = "clock"
        elif PHYSICAL.match(row[0]):
            kind[name] = "physical"
        else:
            kind[name] = "logic"
    lane_gates = {lane: f"g_lane[{lane}].u_clock_gate.gate" for lane in range(4)}
    for gate in lane_gates.values():
        if gate not in netlist or not netlist[gate][0].startswith(CLOCK_GATE):
            raise InputError(f"{gate} is not a clock gate in final.v")
    trees = {lane: gated_tree(netlist, kind, gate) for lane, gate in lane_gates.items()}
    behind_gates = set(lane_gates.values()).union(*trees.values())
    named_unit = {name: unit_of(name) if "." in name or name in registers else None for name in power}
    sink_labels = {name: {(registers[name], named_unit[name])} for name in registers}
    labels, driver = propagate(netlist, kind, sink_labels)
    late = forward(netlist, kind, driver, sink_labels)
    domain = {}
    unit = {}
    for name in power:
        if kind[name] in ("register", "macro"):
            domain[name] = registers[name]
            unit[name] = named_unit[name]
        elif kind[name] == "clock":
            domain[name] = clock_cells[name]
            unit[name] = "clock tree, lane gates and behind" if name in behind_gates else "clock tree, other"
        elif kind[name] == "physical":
            domain[name] = "none"
            unit[name] = "fill, tap, decap and diodes"
        else:
            reached = labels.get(name) or late.get(name) or set()
            domains = {label[0] for label in reached}
            domain[name] = domains.pop() if len(domains) == 1 else ("several" if domains else "none")
            units = {label[1] for label in reached}
            unit[name] = named_unit[name] or (units.pop() if len(units) == 1 else "top-level logic")
    crossing_logic = sum(power[name][4] for name in power if domain[name] == "several")
    say(f"logic reaching registers of more than one domain: {crossing_logic * MW:.3f} mW")

    # parts of each instance
    def parts(name):
        """clock network, register clock pins, logic, macro"""
        row = power[name]
        if kind[name] == "clock":
            return row[4], 0.0, 0.0, 0.0
        if kind[name] == "register":
            return 0.0, clock_pins[name][1], row[4] - clock_pins[name][1], 0.0
        if kind[name] == "macro":
            return 0.0, 0.0, 0.0, row[4]
        return 0.0, 0.0, row[4], 0.0

    # domains
    rows = []
    totals = [0.0] * 5
    for group in (*CLOCKS, "several", "none"):
        sums = [0.0] * 4
        for name in power:
            if domain[name] == group:
                for index, value in enumerate(parts(name)):
                    sums[index] += value
        total = sum(sums)
        for index, value in enumerate((*sums, total)):
            totals[index] += value
        label = {"several": "logic of more than one domain", "none": "no domain"}.get(group, group)
        rows.append([label, *map(mw, sums), mw(total), percent(total, table_w)])
    rows.append(["all cells", *map(mw, totals), percent(totals[4], table_w)])
    if abs(totals[4] - table_w) > 1e-9:
        raise InputError("the domains do not add to the table's total")
    rows.append([f"macro allowances ({len(macros)} x {allowance_w * MW:g})", "", "", "", mw(allowances_w),
                 mw(allowances_w), ""])
    rows.append(["sign-off figure", "", "", "", "", f"{figures['power_mw']:.2f}", ""])
    out.append(table(["domain", "clock network", "register clock pins", "logic", "macros", "total", "% of cells"],
                     rows, "Power by clock domain, mW"))
    say(f"domains add to {totals[4] * MW:.4f} mW, the table's {table_w * MW:.4f} mW")

    # simulation against the run
    counts = read_counts(counts_path)
    run_clocks = read_run_clocks(run / "activity/run.log")
    run_cycles = {clock: run_clocks[clock][1] for clock in CLOCKS}
    cycles = counts["cycles"]
    for clock in CLOCKS:
        gap = abs(cycles[clock] - run_cycles[clock]) / run_cycles[clock]
        say(f"{clock}: {cycles[clock]} cycles in the RTL simulation, {run_cycles[clock]} in the run's gate-level one")
        if gap > CYCLE_SHARE:
            raise InputError(f"{clock} ran {cycles[clock]} cycles, and the run's simulation {run_cycles[clock]}")
    # units, with the cycles in which any of their flops loads
    by_unit = defaultdict(lambda: [0.0] * 4)
    unit_domains = defaultdict(set)
    for name in power:
        for index, value in enumerate(parts(name)):
            by_unit[unit[name]][index] += value
        if domain[name] in CLOCKS:
            unit_domains[unit[name]].add(domain[name])
    order = sorted(by_unit, key=lambda key: -sum(by_unit[key]))
    rows = []
    for key in order:
        values = by_unit[key]
        label = "dwo (top level)" if key == "dwo" else key
        busy = ", ".join(f"{percent(counts['unit'][key, clock], cycles[clock])} ({clock})"
                         for clock in CLOCKS if (key, clock) in counts["unit"])
        rows.append([label, *map(mw, values), mw(sum(values)), percent(sum(values), table_w), busy or "-"])
    out.append(table(["unit", "clock network", "register clock pins", "logic", "macros", "total",
                      "% of cells", "cycles with a load %"], rows, "Power by unit, mW"))
    top = [f"{('dwo' if key == 'dwo' else key)} {sum(by_unit[key]) * MW:.2f}" for key in order[:10]]
    say("top ten units, mW: " + ", ".join(top))

    bank_flops = defaultdict(list)
    for name in flops:
        bank_flops[bank_of(name)].append(name)
    if set(bank_flops) != set(counts["bank"]):
        missing = sorted(set(bank_flops) ^ set(counts["bank"]))[:3]
        raise InputError(f"the banks of the netlist and of {counts_path} differ, for example {missing}")
    for bank, names in bank_flops.items():
        if counts["bank"][bank][0] != registers[names[0]]:
            raise InputError(f"bank {bank} was counted on {counts['bank'][bank][0]}, not {registers[names[0]]}")

    def share(bank):
        clock, _, loads = counts["bank"][bank]
        return loads / cycles[clock]

    def pins_w(bank):
        return sum(clock_pins[name][1] for name in bank_flops[bank])

    # lane banks, one row a kind, one column a lane
    lane_kinds = sorted({bank.split(".", 2)[2] for bank in bank_flops if bank.startswith("g_lane[")},
                        key=lambda kind_name: -sum(pins_w(f"g_lane[{lane}].u_lane.{kind_name}")
                                                   for lane in range(4)
                                                   if f"g_lane[{lane}].u_lane.{kind_name}" in bank_flops))
    rows = []
    for kind_name in lane_kinds:
        banks = [f"g_lane[{lane}].u_lane.{kind_name}" for lane in range(4)]
        if not all(bank in bank_flops for bank in banks):
            raise InputError(f"lane bank {kind_name} is missing from a lane")
        rows.append([kind_name, len(bank_flops[banks[0]]), counts["bank"][banks[0]][1],
                     mw(sum(pins_w(bank) for bank in banks), 3), *(percent(counts["bank"][bank][2],
                                                                          cycles["clk_smp"], 2) for bank in banks)])
    out.append(table(["bank (u_lane)", "flops", "RTL bits", "clock pins, 4 lanes", "lane 0 %", "lane 1 %",
                      "lane 2 %", "lane 3 %"], rows,
                     "Lane banks: clock-pin power (mW) and share of clk_smp cycles with a new value"))

    # decoder and predictor banks, one column a channel
    rows = []
    for part in ("u_decoder", "u_predictor"):
        kinds = sorted({bank.split(".", 2)[2] for bank in bank_flops if bank.startswith("g_channel[")
                        and bank.split(".")[1] == part},
                       key=lambda kind_name: -sum(pins_w(f"g_channel[{c}].{part}.{kind_name}") for c in range(4)
                                                  if f"g_channel[{c}].{part}.{kind_name}" in bank_flops))
        for kind_name in kinds:
            banks = [f"g_channel[{c}].{part}.{kind_name}" for c in range(4)]
            if not all(bank in bank_flops for bank in banks):
                raise InputError(f"{part} bank {kind_name} is missing from a channel")
            rows.append([f"{part}.{kind_name}", len(bank_flops[banks[0]]),
                         mw(sum(pins_w(bank) for bank in banks), 3),
                         *(percent(counts["bank"][bank][2], cycles["clk_msg"], 2) for bank in banks)])
    out.append(table(["bank", "flops", "clock pins, 4 channels", "ch 0 %", "ch 1 %", "ch 2 %", "ch 3 %"], rows,
                     "Decoder and predictor banks: clock-pin power (mW) and share of clk_msg cycles with a new value"))

    # every other bank
    rows = []
    others = [bank for bank in bank_flops if not bank.startswith(("g_lane[", "g_channel["))]
    for bank in sorted(others, key=lambda bank: (named_unit[bank_flops[bank][0]] or "", -pins_w(bank))):
        rows.append([bank, counts["bank"][bank][0], len(bank_flops[bank]), mw(pins_w(bank), 3),
                     percent(counts["bank"][bank][2], cycles[counts["bank"][bank][0]], 2)])
    out.append(table(["bank", "clock", "flops", "clock pins", "new value %"], rows,
                     "Other banks: clock-pin power (mW) and share of their clock's cycles with a new value"))

    # lanes
    rows = []
    lane_saving = 0.0
    lane_bound = 0.0
    smp = cycles["clk_smp"]
    for lane in range(4):
        enabled, incoming, window, outside = counts["lane"][lane]
        gate_w = power[lane_gates[lane]][4]
        tree_w = sum(power[name][4] for name in trees[lane])
        lane_flops = [name for name in flops if name.startswith(f"g_lane[{lane}].u_lane.")]
        gated_nets = set(netlist[lane_gates[lane]][2])
        for name in trees[lane]:
            gated_nets.update(netlist[name][2])
        behind = [name for name in lane_flops if gated_nets.intersection(netlist[name][1])]
        if len(behind) != len(lane_flops):
            raise InputError(f"{len(lane_flops) - len(behind)} flops of lane {lane} are not behind its gate")
        pins = sum(clock_pins[name][1] for name in lane_flops)
        if not enabled:
            raise InputError(f"the gate of lane {lane} never opened")
        saving = (tree_w + pins) * (1.0 - (window + outside) / enabled)
        bound = (tree_w + pins) * (1.0 - window / enabled)
        lane_saving += saving
        lane_bound += bound
        rows.append([lane, mw(gate_w, 3), len(trees[lane]), mw(tree_w), mw(pins), percent(enabled, smp),
                     percent(incoming, smp), percent(window, smp), percent(outside, smp), mw(saving), mw(bound)])
    out.append(table(["lane", "gate", "tree cells", "tree", "clock pins", "gate open %", "event %",
                      "event + 8 %", "loads outside %", "saving", "without outside"], rows,
                     "Lane clocks (mW, shares of clk_smp cycles)"))

    gate_costs = {clock: gate_cost_w(liberty, 1e9 / run_clocks[clock][0]) for clock in CLOCKS}
    say("clock pin of a " + GATE_CELL + ", uW: " + ", ".join(f"{clock} {gate_costs[clock] * 1e6:.2f}"
                                                          for clock in CLOCKS))

    # SRAM ports
    rows = []
    port_saving = 0.0
    for macro in macros:
        clock, read_write, writes, port1 = counts["port"].get(macro, (None, 0, 0, 0))
        if clock is None:
            raise InputError(f"{macro} has no port counts")
        first = port0[macro][1]
        second = power[macro][1] - first
        for port, pin_w, selected in ((0, first, read_write), (1, second, port1)):
            saving = pin_w * (1.0 - selected / cycles[clock]) - gate_costs[clock]
            if pin_w > 0:
                port_saving += saving
            rows.append([macro.removesuffix(".sram.macro"), port, clock, mw(pin_w, 3),
                         percent(selected, cycles[clock], 2),
                         percent(writes, cycles[clock], 2) if port == 0 else "-",
                         mw(saving if pin_w > 0 else 0.0, 3)])
    out.append(table(["macro", "port", "clock", "clock pin", "selected %", "written %", "saving"], rows,
                     "SRAM ports: Liberty clock-pin power (mW) and share of cycles with the port selected"))

    # bank gates in the other units
    gate_saving = 0.0
    gate_count = 0
    held = defaultdict(float)
    for bank in others:
        names = bank_flops[bank]
        if len(names) < GATE_MIN_FLOPS:
            continue
        clock = counts["bank"][bank][0]
        saving = pins_w(bank) * (1.0 - share(bank)) - gate_costs[clock]
        if saving > 0:
            gate_saving += saving
            gate_count += 1
            held[named_unit[names[0]]] += saving
    channel_saving = 0.0
    channel_gates = 0
    for bank in bank_flops:
        if bank.startswith("g_channel[") and len(bank_flops[bank]) >= GATE_MIN_FLOPS:
            saving = pins_w(bank) * (1.0 - share(bank)) - gate_costs["clk_msg"]
            if saving > 0:
                channel_saving += saving
                channel_gates += 1
    rows = [[key, mw(value)] for key, value in sorted(held.items(), key=lambda item: -item[1])]
    rows.append([f"decoders and predictors ({channel_gates} gates)", mw(channel_saving)])
    out.append(table(["unit", "saving"], rows, f"Bank gates outside the lanes, on banks of {GATE_MIN_FLOPS} flops "
                                                f"or more, {gate_count} gates outside the channels, mW"))

    # isolation is bounded by the lanes' whole logic power, not measured
    lane_logic = sum(by_unit[f"g_lane[{lane}]"][2] for lane in range(4))
    all_logic = sum(value[2] for value in by_unit.values())

    rows = [
        ["lane clocks opened in event cycles, the 8 after them and other loads", mw(lane_saving)],
        ["each SRAM port's clock gated to its selected cycles", mw(port_saving)],
        ["gates on banks that hold, outside the lanes", mw(gate_saving + channel_saving)],
        ["operand isolation, at most the lanes' logic", mw(lane_logic)],
    ]
    total_saving = lane_saving + port_saving + gate_saving + channel_saving + lane_logic
    rows.append(["all four", mw(total_saving)])
    out.append(table(["measure", "saving"], rows, "Savings on the workload, mW"))
    say(f"savings, mW: lanes {lane_saving * MW:.2f} (without outside loads {lane_bound * MW:.2f}), "
        f"SRAM ports {port_saving * MW:.2f}, bank gates {(gate_saving + channel_saving) * MW:.2f}, "
        f"isolation at most {lane_logic * MW:.2f} (all logic {all_logic * MW:.2f})")
    say(f"workload power after all four: {(figures['power_mw'] / MW - total_saving) * MW:.1f} mW")

    generated = "Generated by ``python3 scripts/power_breakdown.py`` from the run folder, " \
                "scripts/power/split.tcl's output and scripts/power/loads.sh's counts.\n\n"
    return generated + "\n".join(out)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
