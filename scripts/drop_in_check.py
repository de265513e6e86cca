#!/usr/bin/env python3
"""usage: drop_in_check.py write LAYOUT.lef LAYOUT.def > PINS
       drop_in_check.py check PINS LAYOUT.lef LAYOUT.def

A layout drops in for another when its abstract has the same size and the
same pins (name, direction, use, and every port shape on its layer), and its
DEF the same die area and macros at the same places and orientations, as the
list PINS that 'write' made of the other. Antenna figures may differ. 'check'
prints one line per difference and exits 1 on any, or on a file that can't be
read or parsed.
"""

import re
import sys


def fail(message):
    print(f"FAIL drop-in: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} can't be read ({error})")


def lef_pins(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 3) for value in fields[1:5])))
        if not shapes:
            fail(f"{path}: pin {name} has no port shape")
        pins[name] = (direction and direction.group(1), use and use.group(1), tuple(sorted(shapes)))
    if not pins:
        fail(f"{path} has no pins")
    return size.groups(), pins


def def_macros(path, master):
    text = read(path)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    macros = {}
    pattern = r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, text, re.M):
        macros[match.group(1)] = match.groups()[1:]
    if not macros:
        fail(f"{path} places no {master}")
    return die.group(1).split(), macros


def describe(lef, def_path):
    size, pins = lef_pins(lef)
    die, macros = def_macros(def_path, "sky130_sram_2kbyte_1rw1r_32x512_8")
    lines = ["size " + " ".join(size), "die " + " ".join(die)]
    for name in sorted(pins):
        direction, use, shapes = pins[name]
        ports = " ".join(f"{layer} {' '.join(f'{value:.3f}' for value in box)}" for layer, box in shapes)
        lines.append(f"pin {name} {direction} {use} {ports}")
    for name in sorted(macros):
        lines.append(f"macro {name} {' '.join(macros[name])}")
    return lines


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "write":
        print("\n".join(describe(sys.argv[2], sys.argv[3])))
        return 0
    if len(sys.argv) != 5 or sys.argv[1] != "check":
        fail("usage: drop_in_check.py write LEF DEF, or check PINS LEF DEF")
    reference = [line for line in read(sys.argv[2]).splitlines() if line and not line.startswith("#")]
    if not any(line.startswith("pin ") for line in reference):
        fail(f"{sys.argv[2]} lists no pins")
    layout = describe(sys.argv[3], sys.argv[4])
    missing = [line for line in reference if line not in layout]
    extra = [line for line in layout if line not in reference]
    for line in missing:
        print(f"FAIL drop-in: the reference has '{line[:160]}', the layout not")
    for line in extra:
        print(f"FAIL drop-in: the layout has '{line[:160]}', the reference not")
    if missing or extra:
        return 1
    pins = sum(line.startswith("pin ") for line in layout)
    macros = sum(line.startswith("macro ") for line in layout)
    print(f"PASS drop-in: {layout[0]}, {pins} pins and {macros} macros as in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
