#!/usr/bin/env bash
# every case must make scripts/crossing_list.py exit 1, and for the reason given
set -uo pipefail
cd "$(dirname "$0")/../.."

: "${PDK_ROOT:?PDK_ROOT is not set}"
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
netlist=${NETLIST:-build/flow/synth/dwo.v}
build=build/crossing
mkdir -p $build

for file in "$liberty" "$sram" "$netlist" doc/spec.rst; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# spec copies with one crossing row removed and one row's domains swapped
python3 - doc/spec.rst $build <<'EOF' || exit 1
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
for old in (row, swapped):
    if text.count(old) != 1:
        sys.exit(f'the crossing row to edit is not found once in {spec}')

open(f'{build}/spec_row_removed.rst', 'w').write(text.replace(row, ''))
open(f'{build}/spec_domains_swapped.rst', 'w').write(
    text.replace(swapped, swapped.replace('clk_msg, clk_smp', 'clk_smp, clk_msg')))
EOF

failures=0
expect() {
  local name=$1 pattern=$2
  shift 2
  python3 scripts/crossing_list.py "$@" --interface doc/interface.rst > $build/bad_$name.log 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q -- "$pattern" $build/bad_$name.log; then
    echo "PASS $name (exit $status): $(grep -m1 -- "$pattern" $build/bad_$name.log)"
  else
    echo "FAIL $name (exit $status, expected 1 and \"$pattern\"), see $build/bad_$name.log"
    failures=$((failures + 1))
  fi
}

expect row_removed 'u_msg_stat_mirror (clk_msg to pclk, mirror) is in the netlist but has no row' \
  "$netlist" "$liberty" $build/spec_row_removed.rst --liberty "$sram"
expect domains_swapped 'row "predicted bits" (clk_smp to clk_msg' \
  "$netlist" "$liberty" $build/spec_domains_swapped.rst --liberty "$sram"
expect direct_path 'unlisted crossing into u_ingest.ready' \
  tests/cases/crossing_bad_direct.v "$liberty" doc/spec.rst
expect single_flop 'unlisted crossing into u_ingest.taken' \
  tests/cases/crossing_bad_direct.v "$liberty" doc/spec.rst
expect no_domain 'has no clock domain' \
  tests/cases/crossing_bad_clock.v "$liberty" doc/spec.rst
expect missing_macro_lib 'cells unknown to the Liberty files: sky130_sram' \
  "$netlist" "$liberty" doc/spec.rst

echo "$failures of 6 bad-input cases not caught"
[ $failures -eq 0 ]
