#!/usr/bin/env bash
# every case must make scripts/crossing_list.py exit 1, and for the reason given
set -uo pipefail
cd "$(dirname "$0")/../.."

: "${PDK_ROOT:?PDK_ROOT is not set}"
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
netlist=${NETLIST:-build/flow/synth_v13/dwo.v}
spec=${SPEC:-doc/spec.rst}
build=${BUILD:-build/crossing}
mkdir -p $build

for file in "$liberty" "$sram" "$netlist" "$spec"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# spec copies
python3 - "$spec" $build <<'EOF' || exit 1
import re
import sys

spec, build = sys.argv[1], sys.argv[2]
text = open(spec).read()

row = ('   * - status\n'
       '     - clk_msg, pclk\n'
       '     - mirror\n'
       '     - counters\n'
       '     - the load in flight\n')
swapped = ('   * - predicted bits\n'
           '     - clk_msg, clk_smp\n')
flop = '``u_smp_stat_mirror.dst_link.monitor.first``'
level = ('   * - STATUS bit 1\n'
         '     - clk_msg, pclk\n'
         '     - level, two-stage synchronizer\n'
         '     - ``msg_mirror_ends_running`` (clk_msg ends of the mirrors with pclk)\n'
         '     - nothing\n')
for old in (row, swapped, flop, level):
    if text.count(old) != 1:
        sys.exit(f'the text to edit ({old.strip()[:40]}) is not found once in {spec}')
table = re.search(r'\n\.\. list-table:: Partner resets at the crossing ends\n(?:\n|   .*\n)*', text)
if not table:
    sys.exit(f'the partner reset table is not found in {spec}')

open(f'{build}/spec_row_removed.rst', 'w').write(text.replace(row, ''))
open(f'{build}/spec_domains_swapped.rst', 'w').write(
    text.replace(swapped, swapped.replace('clk_msg, clk_smp', 'clk_smp, clk_msg')))
open(f'{build}/spec_no_partner_table.rst', 'w').write(text[:table.start()] + '\n' + text[table.end():])
open(f'{build}/spec_wrong_first_stage.rst', 'w').write(
    text.replace(flop, flop.replace('monitor.first', 'monitor.partner_reset_seen')))
open(f'{build}/spec_level_removed.rst', 'w').write(text.replace(level, ''))
open(f'{build}/spec_level_no_stages.rst', 'w').write(
    text.replace(level, level.replace('level, two-stage synchronizer', 'level')))
open(f'{build}/spec_level_no_source.rst', 'w').write(
    text.replace(level, level.replace('``msg_mirror_ends_running``', 'msg_mirror_ends_running')))
EOF

# Netlist copies in which rst_smp_n reaches clk_msg flops of u_pred_fifo: the
# asynchronous reset of wr_link.done is taken from the net that sets the
# monitor's first stage, and wr_link.seen_late samples the port itself.
python3 - "$netlist" $build <<'EOF' || exit 1
import re
import sys

netlist, build = sys.argv[1], sys.argv[2]
text = open(netlist).read()


def cell(name):
    found = list(re.finditer(r'\\' + re.escape(name) + r'\$\S*\s*\([^;]*;', text))
    if len(found) != 1:
        sys.exit(f'cell {name} is not found once in {netlist}')
    return found[0]


def rewire(text, match, pin, net):
    body, count = re.subn(r'\.' + pin + r'\(([^()]|\([^()]*\))*\)', f'.{pin}({net})', match.group(0))
    if count != 1:
        sys.exit(f'pin {pin} is not found once on {match.group(0)[:60]}')
    return text[:match.start()] + body + text[match.end():]


monitor = cell('u_pred_fifo.wr_link.monitor.first')
set_net = re.search(r'\.SET_B\(([^()]*)\)', monitor.group(0))
if not set_net:
    sys.exit('the monitor has no SET_B connection')
open(f'{build}/netlist_partner_async.v', 'w').write(
    rewire(text, cell('u_pred_fifo.wr_link.done'), 'RESET_B', set_net.group(1).strip()))
open(f'{build}/netlist_partner_data.v', 'w').write(
    rewire(text, cell('u_pred_fifo.wr_link.seen_late'), 'D', 'rst_smp_n'))
EOF

# Netlist copies with a broken level crossing of STATUS bit 0. Its synchronizer
# loses the second stage, gains a third, samples a gate, is reset from clk_smp,
# or shares its name with the bit 2 synchronizer, and its source becomes a latch.
python3 - "$netlist" $build <<'EOF' || exit 1
import re
import sys

netlist, build = sys.argv[1], sys.argv[2]
text = open(netlist).read()
sync = 'u_apb_regs.smp_mirror_ends_sync'
source = 'smp_mirror_ends_running'


def cell(text, name):
    found = list(re.finditer(r'(?m)^ *(\w+) +\\?' + re.escape(name) + r'\$\S*\s*\([^;]*;', text))
    if len(found) != 1:
        sys.exit(f'cell {name} is not found once in {netlist}')
    return found[0]


def pin(match, name):
    found = re.search(r'\.' + name + r'\(([^()]*)\)', match.group(0))
    if not found:
        sys.exit(f'pin {name} is not found on {match.group(0)[:60]}')
    return found.group(1).strip()


def rewire(text, name, pin, net):
    match = cell(text, name)
    body, count = re.subn(r'\.' + pin + r'\([^()]*\)', lambda found: f'.{pin}({net})', match.group(0))
    if count != 1:
        sys.exit(f'pin {pin} is not found once on {name}')
    return text[:match.start()] + body + text[match.end():]


def add(text, lines):
    end = text.rindex('endmodule')
    return text[:end] + lines + text[end:]


first = cell(text, f'{sync}.first')
second = cell(text, f'{sync}.q')
first_net, second_net = pin(first, 'Q'), pin(second, 'Q')
clock, reset = pin(second, 'CLK'), pin(second, 'RESET_B')

one_stage = text[:second.start()] + text[second.end():]
open(f'{build}/netlist_level_one_stage.v', 'w').write(add(one_stage, f'  assign {second_net} = {first_net} ;\n'))

three_stage = rewire(text, f'{sync}.q', 'D', 'level_middle')
open(f'{build}/netlist_level_three_stage.v', 'w').write(add(three_stage, (
    '  wire level_middle;\n'
    f'  sky130_fd_sc_hd__dfrtp_1 \\{sync}.middle$_DFF_PP0_  (\n'
    f'    .CLK({clock}),\n    .D({first_net} ),\n    .Q(level_middle),\n    .RESET_B({reset})\n  );\n')))

gated = rewire(text, f'{sync}.first', 'D', 'level_gated')
open(f'{build}/netlist_level_logic.v', 'w').write(add(gated, (
    '  wire level_gated;\n'
    '  sky130_fd_sc_hd__and2_1 level_gate (\n'
    f'    .A({source}),\n    .B(smp_fifo_ends_running),\n    .X(level_gated)\n  );\n')))

source_cell = cell(text, source)
open(f'{build}/netlist_level_reset.v', 'w').write(
    rewire(text, f'{sync}.q', 'RESET_B', pin(source_cell, 'RESET_B')))

shared = text
for stage in ('first', 'q'):
    old = f'\\u_apb_regs.smp_fifo_ends_sync.{stage}$'
    if shared.count(old) != 1:
        sys.exit(f'{old} is not found once in {netlist}')
    shared = shared.replace(old, f'\\{sync}.{stage}[1]$')
open(f'{build}/netlist_level_two_bits.v', 'w').write(shared)

if source_cell.group(1) != 'sky130_fd_sc_hd__dfrtp_1':
    sys.exit(f'{source} is a {source_cell.group(1)}, not a sky130_fd_sc_hd__dfrtp_1')
latch = source_cell.group(0).replace(source_cell.group(1), 'sky130_fd_sc_hd__dlrtp_1', 1).replace('.CLK(', '.GATE(')
open(f'{build}/netlist_level_latch.v', 'w').write(text[:source_cell.start()] + latch + text[source_cell.end():])
EOF

# cases run three at a time, and are judged in order once all have ended
names=()
patterns=()
expect() {
  local name=$1 pattern=$2
  shift 2
  names+=("$name")
  patterns+=("$pattern")
  rm -f $build/bad_$name.log $build/bad_$name.exit
  (
    python3 scripts/crossing_list.py "$@" --interface doc/interface.rst > $build/bad_$name.log 2>&1
    echo $? > $build/bad_$name.exit
  ) &
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n
  done
}

# crossings
expect row_removed 'u_msg_stat_mirror (clk_msg to pclk, mirror) is in the netlist but has no row' \
  "$netlist" "$liberty" $build/spec_row_removed.rst --liberty "$sram"
expect domains_swapped 'row "predicted bits" (clk_smp to clk_msg' \
  "$netlist" "$liberty" $build/spec_domains_swapped.rst --liberty "$sram"
expect direct_path 'unlisted crossing into u_ingest.ready (clk_smp, pin D) from u_track_in.flag: launched in u_track_in' \
  tests/cases/crossing_bad_direct.v "$liberty" "$spec"
expect single_flop 'unlisted crossing into u_ingest.taken (clk_smp, pin D) from u_track_in.flag: single-flop capture' \
  tests/cases/crossing_bad_direct.v "$liberty" "$spec"
expect no_domain 'has no clock domain' \
  tests/cases/crossing_bad_clock.v "$liberty" "$spec"
expect missing_macro_lib 'cells unknown to the Liberty files: sky130_sram' \
  "$netlist" "$liberty" "$spec"

# partner resets
expect partner_async 'reset path: reset port rst_smp_n of clk_smp reaches RESET_B of u_pred_fifo.wr_link.done (clk_msg) from the port' \
  $build/netlist_partner_async.v "$liberty" "$spec" --liberty "$sram"
expect partner_data 'reset path: reset port rst_smp_n of clk_smp reaches D of u_pred_fifo.wr_link.seen_late (clk_msg) through combinational logic' \
  $build/netlist_partner_data.v "$liberty" "$spec" --liberty "$sram"
expect no_partner_table 'no table of partner resets at the crossing ends' \
  "$netlist" "$liberty" $build/spec_no_partner_table.rst --liberty "$sram"
expect wrong_first_stage '(u_smp_stat_mirror.dst_link.monitor.partner_reset_seen): the flop is not a first stage' \
  "$netlist" "$liberty" $build/spec_wrong_first_stage.rst --liberty "$sram"

# levels
expect level_one_stage 'unlisted crossing into u_apb_regs.smp_mirror_ends_sync.first (pclk, pin D) from smp_mirror_ends_running: single-flop capture' \
  $build/netlist_level_one_stage.v "$liberty" "$spec" --liberty "$sram"
expect level_three_stage 'crossing u_apb_regs.smp_mirror_ends_sync: a level through 3 stages, the specification gives 2' \
  $build/netlist_level_three_stage.v "$liberty" "$spec" --liberty "$sram"
expect level_logic 'unlisted crossing into u_apb_regs.smp_mirror_ends_sync.first (pclk, pin D) from smp_fifo_ends_running, smp_mirror_ends_running' \
  $build/netlist_level_logic.v "$liberty" "$spec" --liberty "$sram"
expect level_reset 'level u_apb_regs.smp_mirror_ends_sync: u_apb_regs.smp_mirror_ends_sync.q is reset by rst_smp_n, not by the own reset of pclk alone' \
  $build/netlist_level_reset.v "$liberty" "$spec" --liberty "$sram"
expect level_two_bits 'crossing u_apb_regs.smp_mirror_ends_sync: a level synchronizer of 2 bits from 2 flops, not one' \
  $build/netlist_level_two_bits.v "$liberty" "$spec" --liberty "$sram"
expect level_latch 'mismatch: crossing u_apb_regs.smp_mirror_ends_sync: level launched by smp_mirror_ends_running, a latch, not a flop' \
  $build/netlist_level_latch.v "$liberty" "$spec" --liberty "$sram"
expect level_removed 'crossing u_apb_regs.msg_mirror_ends_sync (clk_msg to pclk, level, 2 stages) from msg_mirror_ends_running is in the netlist but has no row' \
  "$netlist" "$liberty" $build/spec_level_removed.rst --liberty "$sram"
expect level_no_stages 'level crossing "STATUS bit 1" gives no stage count in "level"' \
  "$netlist" "$liberty" $build/spec_level_no_stages.rst --liberty "$sram"
expect level_no_source 'level crossing "STATUS bit 1" must name its source flop once' \
  "$netlist" "$liberty" $build/spec_level_no_source.rst --liberty "$sram"

wait

failures=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  pattern=${patterns[$index]}
  status=$(cat $build/bad_$name.exit 2> /dev/null || echo none)
  if [ "$status" = 1 ] && grep -qF -- "$pattern" $build/bad_$name.log; then
    echo "PASS $name (exit $status): $(grep -m1 -F -- "$pattern" $build/bad_$name.log)"
  else
    echo "FAIL $name (exit $status, expected 1 and \"$pattern\"), see $build/bad_$name.log"
    failures=$((failures + 1))
  fi
done
echo "$failures of ${#names[@]} bad-input cases not caught"
[ $failures -eq 0 ]
