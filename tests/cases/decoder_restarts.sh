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

run() {
  local files=$1 log=$2
  rm -f "$log"
  timeout 900 make -s crossing-sim SIM_BUILD="$sim" FILES="$files" RUN="+test=decoder_restarts" LOG="$log" > /dev/null 2>&1
}

failed=0

run "$sim/files.f" "$build/good.log"
status=$?
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$build/good.log"; then
  echo "PASS decoder_restarts: $(grep -E '^[0-9]+ test decoder_restarts' "$build/good.log" | sed 's/^[0-9]* //')"
else
  echo "FAIL decoder_restarts (exit $status), see $build/good.log"
  grep -E 'ERROR|^BENCH' "$build/good.log" | head -5
  failed=1
fi

# a patch of one RTL file, then every error line that its run must show
bad_copy() {
  local name=$1 patch=tests/cases/$1.patch file copy status
  shift
  file=$(sed -n 's|^+++ b/||p' "$patch" 2> /dev/null)
  if [ -z "$file" ] || [ ! -f "$file" ]; then
    echo "FAIL $name: no patch or no file to patch"
    failed=1
    return
  fi
  mkdir -p "$build/$name"
  copy=$build/$name/$(basename "$file")
  if ! patch -s -p1 -o "$copy" "$file" < "$patch" || cmp -s "$copy" "$file"; then
    echo "FAIL $name: the patch does not apply to $file"
    failed=1
    return
  fi
  { grep -v "/$file\$" "$sim/files.f"; echo "$copy"; } > "$build/$name/files.f"
  run "$build/$name/files.f" "$build/$name/run.log"
  status=$?
  if ! grep -q '^BENCH FAIL' "$build/$name/run.log"; then
    echo "FAIL $name did not fail (exit $status), see $build/$name/run.log"
    failed=1
    return
  fi
  for wanted in "$@"; do
    if ! grep -Eq "ERROR $wanted" "$build/$name/run.log"; then
      echo "FAIL $name failed without the error \"$wanted\", see $build/$name/run.log"
      grep ERROR "$build/$name/run.log" | head -3
      failed=1
      return
    fi
  done
  echo "PASS $name fails:"
  for wanted in "$@"; do
    grep -Em 1 "ERROR $wanted" "$build/$name/run.log"
  done
}

bad_copy decoder_no_start_over 'after the traffic: WORDS reads' \
  'after ch2 was disabled and enabled: [0-9]+ words without' 'after presetn, before a HOW: [0-9]+ words without'
bad_copy decoder_ignores_order 'after the irregular confirmations: WORDS reads' \
  'after the irregular confirmations: [0-9]+ words without'
bad_copy track_in_restart_every_commit 'after the traffic: [0-9]+ predictions sent since the last checkpoint' \
  'after the irregular confirmations: WORDS reads'
bad_copy predictor_keeps_anchor 'span ch3 .* match no outcome' 'span ch1 .* match no outcome' \
  'after presetn, before a HOW: [0-9]+ predictions sent since the last checkpoint'
[ $failed -eq 0 ]
