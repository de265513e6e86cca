#!/usr/bin/env bash
# the spans run at seed 4 with a trace of lane 2, the replay engine and the span output: the span of ch2
# bit 36769 must be held only by the replay of that bit, and a copy that delays the replay until the span
# closes must fail the same check
set -uo pipefail
cd "$(dirname "$0")/../.."

sim=${SIM_BUILD:-build/sim}
mkdir -p "$sim"
sim=$(readlink -f "$sim")
build=$sim/open_span_replay
mkdir -p "$build"
make -s sim-files SIM_BUILD="$sim" > /dev/null || { echo "FAIL the file list does not build"; exit 1; }

channel=2
bit=36769
run="+test=spans +seed=4 +trace_channel=$channel +trace_from=$((bit - 4)) +trace_to=$((bit + 21))"

traced_run() {
  local files=$1 log=$2
  rm -f "$log"
  { cat "$files"; echo "$PWD/tests/cases/dwo_span_trace.sv"; } > "${log%.log}.f"
  timeout 900 make -s crossing-sim SIM_BUILD="$sim" FILES="${log%.log}.f" RUN="$run" LOG="$log" > /dev/null 2>&1
}

failed=0

traced_run "$sim/files.f" "$build/good.log"
status=$?
grep -E "ch$channel bit $bit confirmed while its span was open|^BENCH" "$build/good.log"
if [ $status -ne 0 ] || ! grep -q '^BENCH' "$build/good.log"; then
  echo "FAIL the traced run did not end (exit $status), see $build/good.log"
  failed=1
elif python3 tests/cases/open_span_trace.py "$build/good.log" --channel $channel --bit $bit; then
  echo "PASS seed 4: the span waited for the replay of its last bit only"
else
  echo "FAIL seed 4, see $build/good.log"
  failed=1
fi

# replays of an open span's bits held back until the span closes
name=lane_replays_after_close
patch=tests/cases/$name.patch
file=$(sed -n 's|^+++ b/||p' "$patch" 2> /dev/null)
mkdir -p "$build/$name"
copy=$build/$name/$(basename "${file:-none}")
if [ -z "$file" ] || [ ! -f "$file" ] || ! patch -s -p1 -o "$copy" "$file" < "$patch" || cmp -s "$copy" "$file"; then
  echo "FAIL $name: the patch does not apply"
  failed=1
else
  grep -v "/$file\$" "$sim/files.f" > "$build/$name/files.f"
  echo "$copy" >> "$build/$name/files.f"
  traced_run "$build/$name/files.f" "$build/$name/run.log"
  grep -E "ch$channel bit $bit confirmed while its span was open|^BENCH" "$build/$name/run.log"
  if python3 tests/cases/open_span_trace.py "$build/$name/run.log" --channel $channel --bit $bit \
      > "$build/$name/check.txt"; then
    cat "$build/$name/check.txt"
    echo "FAIL $name passes the trace check"
    failed=1
  elif ! grep -q '^FAIL' "$build/$name/check.txt"; then
    cat "$build/$name/check.txt"
    echo "FAIL $name: the trace check ended without a verdict"
    failed=1
  else
    echo "PASS $name fails the trace check:"
    grep '^FAIL' "$build/$name/check.txt"
  fi
fi
[ $failed -eq 0 ]
