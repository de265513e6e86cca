#!/usr/bin/env python3
"""usage: bad_inputs.py NETLIST INCLUDE OUTPUT_DIR

Writes faulty copies of a scan-stitched netlist and of the chain include,
each of which the scan checks must reject.
"""

import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^ (sky130_fd_sc_hd__se?df\w*_\d+) +(\S+) +\((.*?)\);$", re.M | re.S)
SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")
WRONG_CHAIN = 19


def scan_inputs(text):
    found = []
    for flop in SCAN_FLOP.finditer(text):
        data = SCAN_DATA.search(flop.group(3))
        if data:
            start = flop.start(3) + data.start(1)
            found.append((flop.group(2), start, flop.start(3) + data.end(1)))
    return found


def rewire(text, changes):
    for start, end, net in sorted(changes, reverse=True):
        text = text[:start] + net + text[end:]
    return text


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    netlist, include, output = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    text = netlist.read_text()
    flops = scan_inputs(text)
    if len(flops) < 100:
        print(f"bad_inputs: only {len(flops)} scan flops in {netlist}", file=sys.stderr)
        return 1
    output.mkdir(parents=True, exist_ok=True)

    # scan inputs of two flops exchanged
    first, second = flops[len(flops) // 4], flops[len(flops) // 4 + len(flops) // 16]
    first_net, second_net = text[first[1]:first[2]], text[second[1]:second[2]]
    (output / "swap.v").write_text(rewire(text, [(first[1], first[2], second_net),
                                                 (second[1], second[2], first_net)]))
    print(f"swap.v: scan inputs of {first[0]} and {second[0]} exchanged")

    # chain cut, one scan input left on an undriven wire
    cut = flops[3 * len(flops) // 4]
    declared = text.replace("\n wire ", "\n wire scan_cut;\n wire ", 1)
    shift = len(declared) - len(text)
    (output / "cut.v").write_text(rewire(declared, [(cut[1] + shift, cut[2] + shift, "scan_cut")]))
    print(f"cut.v: scan input of {cut[0]} on the undriven wire scan_cut")

    # scan input tied low
    tie = flops[len(flops) // 2]
    (output / "tie.v").write_text(rewire(text, [(tie[1], tie[2], "1'b0")]))
    print(f"tie.v: scan input of {tie[0]} tied to 1'b0")

    # one chain one flop longer than traced
    lines = include.read_text().splitlines()
    for number, line in enumerate(lines):
        match = re.match(r"(localparam int SCAN_LENGTH \[SCAN_CHAINS\] = '\{)(.*)(\};)$", line)
        if match:
            lengths = [int(value) for value in match.group(2).split(",")]
            lengths[WRONG_CHAIN] += 1
            lines[number] = match.group(1) + ", ".join(map(str, lengths)) + match.group(3)
            break
    else:
        print(f"bad_inputs: no SCAN_LENGTH in {include}", file=sys.stderr)
        return 1
    (output / "length").mkdir(exist_ok=True)
    (output / "length" / include.name).write_text("\n".join(lines) + "\n")
    print(f"length/{include.name}: chain {WRONG_CHAIN} given {lengths[WRONG_CHAIN]} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
