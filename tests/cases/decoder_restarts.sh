#!/usr/bin/env bash
# the decoder_restarts run must pass, and fail on each bad copy kept as a patch beside this script, with the
# errors that the copy is meant to show
set -uo pipefail
cd "$(dirname "$0")/../.."

sim=${SIM_BUILD:-build/sim}
mkdir -p "$sim"
sim=$(readlink -f "$sim")
build=$sim/decoder_restarts
mkdir -p "$build"
make -s sim-files SIM_BUILD="$sim" > /dev/null || { echo "FAIL the file list does not build"; exit 1; }

# runs start three at a time, and are judged in order once all have ended
run() {
  local files=$1 log=$2
  rm -f "$log" "${log%.log}.exit"
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n
  done
  (
    timeout 900 make -s crossing-sim SIM_BUILD="$sim" FILES="$files" RUN="+test=decoder_restarts" LOG="$log" \
      > /dev/null 2>&1
    echo $? > "${log%.log}.exit"
  ) &
}

failed=0

# a patch of one RTL file, then every error line that its run must show
declare -A problem wanted
bad_copy() {
  local name=$1 patch=tests/cases/$1.patch file copy
  shift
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
  { grep -v "/$file\$" "$sim/files.f"; echo "$copy"; } > "$build/$name/files.f"
  run "$build/$name/files.f" "$build/$name/run.log"
}

judge() {
  local name=$1 log=$build/$1/run.log status pattern
  if [ -n "${problem[$name]:-}" ]; then
    echo "${problem[$name]}"
    failed=1
    return
  fi
  status=$(cat "${log%.log}.exit" 2> /dev/null || echo none)
  if ! grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL $name did not fail (exit $status), see $log"
    failed=1
    return
  fi
  while IFS= read -r pattern; do
    if ! grep -Eq "ERROR $pattern" "$log"; then
      echo "FAIL $name failed without the error \"$pattern\", see $log"
      grep ERROR "$log" | head -3
      failed=1
      return
    fi
  done <<< "${wanted[$name]}"
  echo "PASS $name fails:"
  while IFS= read -r pattern; do
    grep -Em 1 "ERROR $pattern" "$log"
  done <<< "${wanted[$name]}"
}

run "$sim/files.f" "$build/good.log"
bad_copy decoder_no_start_over 'after the traffic: WORDS reads' \
  'after ch2 was disabled and enabled: [0-9]+ words without' 'after presetn, before a HOW: [0-9]+ words without'
bad_copy decoder_ignores_order 'after the irregular confirmations: WORDS reads' \
  'after the irregular confirmations: [0-9]+ words without'
bad_copy track_in_restart_every_commit 'after the traffic: [0-9]+ predictions sent since the last checkpoint' \
  'after the irregular confirmations: WORDS reads'
bad_copy predictor_keeps_anchor 'span ch3 .* match no outcome' 'span ch1 .* match no outcome' \
  'after presetn, before a HOW: [0-9]+ predictions sent since the last checkpoint'
wait

status=$(cat "$build/good.exit" 2> /dev/null || echo none)
if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$build/good.log"; then
  echo "PASS decoder_restarts: $(grep -E '^[0-9]+ test decoder_restarts' "$build/good.log" | sed 's/^[0-9]* //')"
else
  echo "FAIL decoder_restarts (exit $status), see $build/good.log"
  grep -E 'ERROR|^BENCH' "$build/good.log" | head -5
  failed=1
fi
for name in decoder_no_start_over decoder_ignores_order track_in_restart_every_commit predictor_keeps_anchor; do
  judge $name
done
[ $failed -eq 0 ]
