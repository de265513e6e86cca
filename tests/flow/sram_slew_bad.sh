#!/bin/bash
# usage: tests/flow/sram_slew_bad.sh RESULTS_DIR, from the project's root
# Each case runs scripts/sram_slew.tcl on the routed layout in RESULTS_DIR
# (6_final.def and 6_final.spef) with one input spoilt, and checks its verdict.
[ $# -eq 1 ] || { echo "usage: $0 RESULTS_DIR" >&2; exit 2; }
results=$(readlink -f "$1")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
openroad=${OPENROAD:-openroad}

passed=0
failed=0
expect() {
    local name=$1 pattern=$2 def=$3 spef=$4 status
    LAYOUT_DEF=$def SPEF=$spef PENDING=$work/pending \
        $openroad -no_init -exit -threads 4 scripts/sram_slew.tcl > "$work/$name.log" 2>&1
    status=$?
    local verdict
    verdict=$(grep -m1 -E '^(PASS|FAIL) sram pin slew' "$work/$name.log")
    if [[ $pattern == PASS* ]]; then
        [ $status -eq 0 ] && grep -q -- "$pattern" "$work/$name.log"
    else
        [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"
    fi
    if [ $? -eq 0 ]; then
        echo "PASS $name: exit $status, $verdict"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, ${verdict:-no verdict}"
        failed=$((failed + 1))
    fi
}

cp tb/pending "$work/pending"
expect routed_layout "PASS sram pin slew" "$results/6_final.def" "$results/6_final.spef"
worst_driver=$(awk '/^slew \(ns\)/ { getline; print $3; exit }' "$work/routed_layout.log")

expect no_parasitics "no routed parasitics" "$results/6_final.def" "$work/none.spef"

grep -v '^sram_pin_slew ' tb/pending > "$work/pending"
expect no_pending_row "has no row sram_pin_slew" "$results/6_final.def" "$results/6_final.spef"

sed -E 's/^(sram_pin_slew +)[0-9.]+ ns/\10.100 ns/' tb/pending > "$work/pending"
expect row_below_worst "above the 0.100 ns of the row" "$results/6_final.def" "$results/6_final.spef"

sed -E 's/^(sram_pin_slew +)[0-9.]+ ns/\1about a third of a ns/' tb/pending > "$work/pending"
expect row_without_figure "does not read" "$results/6_final.def" "$results/6_final.spef"

# the net of the worst pin with ten times its capacitance
cp tb/pending "$work/pending"
cp "$results/6_final.spef" "$work/heavy.spef"
python3 tests/faults/scale_net_cap.py "$work/heavy.spef" "${worst_driver%/*}" "${worst_driver##*/}" 10 > /dev/null
expect heavy_net "pins above the limit of 0.5 ns" "$results/6_final.def" "$work/heavy.spef"

echo "sram slew cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
