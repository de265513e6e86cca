#!/usr/bin/env bash
# obuf held with lag 14 of a span on it and lag 15 behind, while the next span started on the output is
# dropped: the held span must still end with lag 15, and the copy whose abort empties the hold register must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

sim=${SIM_BUILD:-build/sim}
mkdir -p "$sim"
sim=$(readlink -f "$sim")
build=$sim/span_end_after_drop
mkdir -p "$build"
make -s sim-files SIM_BUILD="$sim" > /dev/null || { echo "FAIL the file list does not build"; exit 1; }

harness=$PWD/tests/cases/dwo_span_ports_tb.sv
cases="end_after_other_drop end_after_own_drop"
name=span_out_abort_drops_hold
wanted='span ch0 epoch 1000 cut after lag 14'

run() {
  local files=$1 log=$2 args=$3
  rm -f "$log" "${log%.log}.exit"
  timeout 600 make -s crossing-sim SIM_BUILD="$sim" TOP=dwo_span_ports_tb FILES="$files" RUN="$args" LOG="$log" \
    > /dev/null 2>&1
  echo $? > "${log%.log}.exit"
}

failed=0
{ grep -v -e '/model/dwo_ref.sv$' -e '/tb/dwo_tb.sv$' "$sim/files.f"; echo "$harness"; } > "$build/good.f"
for case in $cases; do
  log=$build/$case.log
  run "$build/good.f" "$log" "+case=$case"
  status=$(cat "${log%.log}.exit")
  if [ "$status" = 0 ] && grep -q "^SPAN PORTS PASS $case\$" "$log"; then
    echo "PASS $case: $(grep "^$case: " "$log" | sed "s/^$case: //")"
  else
    echo "FAIL $case (exit $status), see $log"
    grep -E 'ERROR|^SPAN PORTS' "$log" | head -5
    failed=1
  fi
done

# the abort that empties the hold register whatever span its word belongs to
patch=tests/cases/$name.patch
file=$(sed -n 's|^+++ b/||p' "$patch" 2> /dev/null)
mkdir -p "$build/$name"
copy=$build/$name/$(basename "${file:-none}")
if [ -z "$file" ] || [ ! -f "$file" ] || ! patch -s -p1 -o "$copy" "$file" < "$patch" || cmp -s "$copy" "$file"; then
  echo "FAIL $name: the patch does not apply"
  exit 1
fi
{ grep -v -e '/model/dwo_ref.sv$' -e '/tb/dwo_tb.sv$' -e "/$file\$" "$sim/files.f"; echo "$copy"; echo "$harness"; } \
  > "$build/$name/files.f"
for case in $cases; do
  log=$build/$name/$case.log
  run "$build/$name/files.f" "$log" "+case=$case"
  status=$(cat "${log%.log}.exit")
  if ! grep -q "^SPAN PORTS FAIL $case:" "$log"; then
    echo "FAIL $name did not fail $case (exit $status), see $log"
    grep -E 'ERROR|^SPAN PORTS' "$log" | head -5
    failed=1
  elif ! grep -Eq "^ERROR $wanted" "$log"; then
    echo "FAIL $name failed $case without the error \"$wanted\", see $log"
    grep ERROR "$log" | head -3
    failed=1
  else
    echo "PASS $name fails $case:"
    grep -Em 1 "^ERROR $wanted" "$log"
  fi
done
[ $failed -eq 0 ]
