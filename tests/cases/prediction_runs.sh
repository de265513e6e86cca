#!/usr/bin/env bash
# the prediction runs of tests/cases/prediction_bench.sv must pass on the work tree's RTL, and each bad copy kept as
# a patch beside this script must fail its runs with the errors that the copy is meant to show
set -uo pipefail
cd "$(dirname "$0")/../.."

sim=${SIM_BUILD:-build/sim}
mkdir -p "$sim"
sim=$(readlink -f "$sim")
build=$sim/prediction_runs
rm -rf "$build"
mkdir -p "$build"
make -s sim-files SIM_BUILD="$sim" > /dev/null || { echo "FAIL the file list does not build"; exit 1; }
bench=$PWD/tests/cases/prediction_bench.sv

# the design's files with the testbench and its model replaced by the prediction bench
{ grep -v -e '/model/dwo_ref.sv$' -e '/tb/dwo_tb.sv$' "$sim/files.f"; echo "$bench"; } > "$build/files.f"

# runs start three at a time, and are judged once all have ended
run() {
  local files=$1 test=$2 log=$3
  rm -f "$log" "${log%.log}.exit"
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n
  done
  (
    timeout 300 make -s crossing-sim SIM_BUILD="$sim" TOP=dwo_prediction_tb FILES="$files" RUN="+test=$test" LOG="$log" > /dev/null 2>&1
    echo $? > "${log%.log}.exit"
  ) &
}

failed=0
tests="idle_anchor idle_anchor_msg_reset off_grid_flush off_grid_missing store_rewrite how_wrap"
for test in $tests; do
  run "$build/files.f" "$test" "$build/$test.log"
done

# a patch of one RTL file, the runs that it must fail, then every error line that each of them must show
declare -A problem wanted runs
bad_copy() {
  local name=$1 patch=tests/cases/$1.patch file copy test
  runs[$name]=$2
  shift 2
  wanted[$name]=$(printf '%s\n' "$@")
  file=$(sed -n 's|^+++ b/||p' "$patch" 2> /dev/null)
  if [ -z "$file" ] || [ ! -f "$file" ]; then
    problem[$name]="FAIL $name: no patch or no file to patch"
    return
  fi
  mkdir -p "$build/$name"
  copy=$build/$name/$(basename "$file")
  if ! patch -s -p1 -o "$copy" "$file" < "$patch" || cmp -s "$copy" "$file"; then
    problem[$name]="FAIL $name: the patch does not apply to $file"
    return
  fi
  { grep -v "/$file\$" "$build/files.f"; echo "$copy"; } > "$build/$name/files.f"
  for test in ${runs[$name]}; do
    run "$build/$name/files.f" "$test" "$build/$name/$test.log"
  done
}

judge() {
  local name=$1 test log status pattern
  if [ -n "${problem[$name]:-}" ]; then
    echo "${problem[$name]}"
    failed=1
    return
  fi
  for test in ${runs[$name]}; do
    log=$build/$name/$test.log
    status=$(cat "${log%.log}.exit" 2> /dev/null || echo none)
    if ! grep -q "^PREDICT FAIL $test" "$log"; then
      echo "FAIL $name +test=$test did not fail (exit $status), see $log"
      failed=1
      continue
    fi
    while IFS= read -r pattern; do
      if ! grep -Eq "ERROR .*$pattern" "$log"; then
        echo "FAIL $name +test=$test failed without the error \"$pattern\", see $log"
        grep ERROR "$log" | head -3
        failed=1
        continue 2
      fi
    done <<< "${wanted[$name]}"
    echo "PASS $name fails +test=$test:"
    while IFS= read -r pattern; do
      grep -Em 1 "ERROR .*$pattern" "$log"
    done <<< "${wanted[$name]}"
  done
}

bad_copy predictor_drops_idle_anchor "idle_anchor idle_anchor_msg_reset" \
  'bit [0-9]+ was not predicted after the confirmation of bit' 'PREDICTIONS 15:0 rose by [0-9]+ over 24 confirmations'
bad_copy predictor_takes_any_epoch "off_grid_flush off_grid_missing" \
  'prediction for epoch [0-9]+, which names no bit' 'bit [0-9]+ was not predicted after the confirmation of bit'
bad_copy predictor_keeps_old_chain "store_rewrite" 'predicted as [01], the store gives [01]'
bad_copy decoder_count_unreduced "how_wrap" 'store write of [0-9a-f]+ at macro 2 address [0-9]+, which no taken word gives' \
  'ch1 sent [0-9]+ predictions over its subframe, not 232 or more'
wait

for test in $tests; do
  log=$build/$test.log
  status=$(cat "$build/$test.exit" 2> /dev/null || echo none)
  if [ "$status" = 0 ] && grep -q "^PREDICT PASS $test\$" "$log"; then
    echo "PASS $test: $(grep -E '^(ch[0-9]|after)' "$log" | tail -1)"
  else
    echo "FAIL $test (exit $status), see $log"
    grep -E 'ERROR|^PREDICT' "$log" | head -5
    failed=1
  fi
done
for name in predictor_drops_idle_anchor predictor_takes_any_epoch predictor_keeps_old_chain decoder_count_unreduced; do
  judge "$name"
done
[ $failed -eq 0 ]
