#!/bin/bash
# usage: tests/power/bad_inputs.sh RUN_DIR SPLIT_DIR COUNTS_TSV, from the project's root
# Each case spoils one input of scripts/power_breakdown.py, which must exit
# non-zero with the expected message.
[ $# -eq 3 ] || { echo "usage: $0 RUN_DIR SPLIT_DIR COUNTS_TSV" >&2; exit 2; }
run=$(readlink -f "$1")
split=$(readlink -f "$2")
counts=$(readlink -f "$3")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# copies of the inputs as links, so that one file at a time can be spoilt
fresh() {
    rm -rf "$work/run" "$work/split"
    mkdir -p "$work/run/power" "$work/run/activity" "$work/run/layout" "$work/split"
    for file in power/instances.tsv power/macro0.lib report.json activity/activity.tcl activity/run.log layout/final.v; do
        ln -s "$run/$file" "$work/run/$file"
    done
    for file in base.tsv domains.tsv clock_pins.tsv data_pins.tsv port0.tsv; do
        ln -s "$split/$file" "$work/split/$file"
    done
    cp "$counts" "$work/counts.tsv"
}

passed=0
failed=0
expect() {
    local name=$1 pattern=$2
    python3 scripts/power_breakdown.py "$work/run" "$work/split" "$work/counts.tsv" --out "$work/tables.rst" \
        > "$work/$name.log" 2>&1
    local status=$?
    local message
    message=$(grep -m1 '^ERROR' "$work/$name.log")
    if [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
        echo "PASS $name: exit $status, $message"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, ${message:-no error}"
        failed=$((failed + 1))
    fi
}

fresh
rm "$work/run/power/instances.tsv"
expect missing_instances "instances.tsv can't be read"

fresh
rm "$work/run/power/instances.tsv"
sed '1000s/\t[^\t]*$/\tnan-ish/' "$run/power/instances.tsv" > "$work/run/power/instances.tsv"
expect garbled_instance "instances.tsv:1000: unparsed number"

fresh
rm "$work/split/domains.tsv"
sed '5s/^register/regster/' "$split/domains.tsv" > "$work/split/domains.tsv"
expect garbled_domain "domains.tsv:5: unparsed line"

fresh
rm "$work/split/base.tsv"
awk -F'\t' '/^clkbuf_leaf/ && !done { $2 += $5 * 0.01; $5 *= 1.01; done = 1 } { print }' OFS='\t' \
    "$split/base.tsv" > "$work/split/base.tsv"
expect other_session "the split session differs from the run"

fresh
grep -v '^end$' "$counts" > "$work/counts.tsv"
expect unfinished_simulation "has no end line"

fresh
grep -v 'g_lane\[2\].u_lane.in_valid' "$counts" > "$work/counts.tsv"
expect missing_bank "the banks of the netlist and of"

fresh
rm "$work/run/activity/run.log"
grep -v '^SIGNOFF clock clk_msg' "$run/activity/run.log" > "$work/run/activity/run.log"
expect no_run_cycles "gives no cycle count of clk_msg"

# the simulation's bank list: one bank with flops in two domains
sed '/^register\tg_lane\[0\]\.u_lane\.in_epoch\[3\]/s/clk_smp$/pclk/' "$split/domains.tsv" > "$work/domains.tsv"
python3 scripts/power/banks.py "$work/domains.tsv" "$work/counts.sv" > "$work/banks.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'bank g_lane\[0\].u_lane.in_epoch has flops in' "$work/banks.log"; then
    echo "PASS split_bank: exit $status, $(head -1 "$work/banks.log")"
    passed=$((passed + 1))
else
    echo "FAIL split_bank: exit $status, $(head -1 "$work/banks.log")"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
