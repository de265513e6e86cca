#!/usr/bin/env python3
"""usage: banks.py DOMAINS_TSV OUT_SV

The written module is bound into the testbench and writes its counts to the
file named by +power_counts=FILE.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCKS = ("clk_smp", "clk_msg", "pclk")
LANE_WINDOW = 8


class BankError(Exception):
    pass


def bank_of(register):
    """Bank path of one flop of the netlist: its name less the cell suffix and bit indices."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", register)
    return re.sub(r"(\[\d+\])+$", "", name)


def read_domains(path):
    banks = {}
    bits = defaultdict(int)
    macros = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise BankError(f"{path} can't be read ({error})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("register", "clock"):
            raise BankError(f"{path}:{number}: unparsed line: {line!r}")
        kind, name, clock = fields
        if kind != "register":
            continue
        if clock not in CLOCKS:
            raise BankError(f"{path}:{number}: {name} is clocked by {clock}")
        if name.endswith(".sram.macro"):
            macros[name] = clock
            continue
        bank = bank_of(name)
        if banks.setdefault(bank, clock) != clock:
            raise BankError(f"{path}:{number}: bank {bank} has flops in {banks[bank]} and {clock}")
        bits[bank] += 1
    if not banks:
        raise BankError(f"{path} lists no register")
    return banks, bits, macros


def rtl_path(name):
    return "dwo_tb.dut." + name


def module_text(banks, macros):
    order = sorted(banks)
    index = {bank: number for number, bank in enumerate(order)}
    units = sorted({(unit_of(bank), banks[bank]) for bank in order})
    unit_index = {unit: number for number, unit in enumerate(units)}
    macro_order = sorted(macros)

    lines = ["module dwo_power_counts;", ""]
    lines.append(f"  longint unsigned cycles [{len(CLOCKS)}];")
    lines.append(f"  longint unsigned loads [{len(order)}];")
    lines.append(f"  longint unsigned unit_busy [{len(units)}];")
    lines.append(f"  longint unsigned selected [{len(macro_order)}][3];")
    lines.append("  longint unsigned lane_enabled [4];")
    lines.append("  longint unsigned lane_incoming [4];")
    lines.append("  longint unsigned lane_window [4];")
    lines.append("  longint unsigned lane_outside [4];")
    lines.append(f"  int unsigned lane_since [4] = '{{default: {LANE_WINDOW + 1}}};")
    for bank in order:
        lines.append(f"  logic [$bits({rtl_path(bank)}) - 1:0] now_{index[bank]}, last_{index[bank]};")
    lines.append("")

    for clock_number, clock in enumerate(CLOCKS):
        own = [bank for bank in order if banks[bank] == clock]
        own_units = sorted({(unit_of(bank), clock) for bank in own})
        lines.append(f"  // {clock}, sampled half a cycle after the flops load")
        lines.append(f"  always @(negedge dwo_tb.dut.{clock}) begin")
        lines.append(f"    bit busy [{len(units)}];")
        lines.append("    busy = '{default: 0};")
        lines.append(f"    cycles[{clock_number}]++;")
        for bank in own:
            number = index[bank]
            # streamed, so that an unpacked array compares as one vector
            lines.append(f"    now_{number} = {{>>{{{rtl_path(bank)}}}}};")
            lines.append(f"    if (now_{number} != last_{number}) begin")
            lines.append(f"      loads[{number}]++;")
            lines.append(f"      busy[{unit_index[unit_of(bank), clock]}] = 1;")
            lines.append("    end")
            lines.append(f"    last_{number} = now_{number};")
        for unit in own_units:
            number = unit_index[unit]
            lines.append(f"    if (busy[{number}]) unit_busy[{number}]++;")
        if clock == "clk_smp":
            lines.extend(lane_lines(unit_index))
        for number, macro in enumerate(macro_order):
            if macros[macro] != clock:
                continue
            wrapper = rtl_path(macro[: -len(".macro")])
            lines.append(f"    if (!{wrapper}.csb0) selected[{number}][0]++;")
            lines.append(f"    if (!{wrapper}.csb0 && !{wrapper}.web0) selected[{number}][1]++;")
            lines.append(f"    if (!{wrapper}.csb1) selected[{number}][2]++;")
        lines.append("  end")
        lines.append("")

    lines.append("  final begin")
    lines.append("    string file;")
    lines.append("    int out;")
    lines.append("    if (!$value$plusargs(\"power_counts=%s\", file))")
    lines.append("      file = \"power_counts.tsv\";")
    lines.append("    out = $fopen(file, \"w\");")
    for clock_number, clock in enumerate(CLOCKS):
        lines.append(f"    $fdisplay(out, \"cycles\\t{clock}\\t%0d\", cycles[{clock_number}]);")
    for bank in order:
        lines.append(f"    $fdisplay(out, \"bank\\t{bank}\\t{banks[bank]}\\t%0d\\t%0d\", $bits(last_{index[bank]}), "
                     f"loads[{index[bank]}]);")
    for unit in units:
        lines.append(f"    $fdisplay(out, \"unit\\t{unit[0]}\\t{unit[1]}\\t%0d\", unit_busy[{unit_index[unit]}]);")
    for number, macro in enumerate(macro_order):
        lines.append(f"    $fdisplay(out, \"port\\t{macro}\\t{macros[macro]}\\t%0d\\t%0d\\t%0d\", "
                     f"selected[{number}][0], selected[{number}][1], selected[{number}][2]);")
    lines.append("    for (int lane = 0; lane < 4; lane++)")
    lines.append("      $fdisplay(out, \"lane\\t%0d\\t%0d\\t%0d\\t%0d\\t%0d\", lane, lane_enabled[lane],")
    lines.append("                lane_incoming[lane], lane_window[lane], lane_outside[lane]);")
    lines.append("    $fdisplay(out, \"end\");")
    lines.append("    $fclose(out);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind dwo_tb dwo_power_counts u_power_counts ();")
    return "\n".join(lines) + "\n"


def lane_lines(unit_index):
    """Per lane: cycles with the gate open, with an incoming event, within the
    window after one, and cycles in which a lane flop loads outside that window."""
    lines = []
    for lane in range(4):
        scope = f"dwo_tb.dut.g_lane[{lane}]"
        lines.append(f"    if (dwo_tb.dut.lane_clock_enable[{lane}]) lane_enabled[{lane}]++;")
        lines.append(f"    if ({scope}.u_lane.incoming) begin")
        lines.append(f"      lane_incoming[{lane}]++;")
        lines.append(f"      lane_since[{lane}] = 0;")
        lines.append("    end")
        lines.append(f"    if (lane_since[{lane}] <= {LANE_WINDOW}) lane_window[{lane}]++;")
        lines.append(f"    else if (busy[{unit_index[f'g_lane[{lane}]', 'clk_smp']}]) lane_outside[{lane}]++;")
        lines.append(f"    if (lane_since[{lane}] <= {LANE_WINDOW}) lane_since[{lane}]++;")
    return lines


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("g_channel["):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "dwo"


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        banks, bits, macros = read_domains(argv[1])
    except BankError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    Path(argv[2]).write_text(module_text(banks, macros))
    print(f"{len(banks)} banks of {sum(bits.values())} flops, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
