#!/usr/bin/env bash
# the recovery run for an upset of pending in each of the twelve crossing ends: with the recovery the run must
# pass, which needs the upset to show in STATUS bits 0 or 1; without it the run must fail on some other line;
# and with a pending flop that the partner's request never clears it must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

sim=${SIM_BUILD:-build/sim}
mkdir -p "$sim"
sim=$(readlink -f "$sim")
build=$sim/upsets
mkdir -p "$build"
make -s sim-files SIM_BUILD="$sim" > /dev/null || { echo "FAIL the file list does not build"; exit 1; }

{ cat "$sim/files.f"; echo "$PWD/tests/cases/dwo_faults.sv"; } > "$build/faults.f"
mkdir -p "$build/pending_never_cleared"
patch -s -o "$build/pending_never_cleared/dwo_cdc_link.sv" rtl/dwo_cdc_link.sv tests/cases/pending_never_cleared.patch ||
  { echo "FAIL pending_never_cleared.patch does not apply"; exit 1; }
{ grep -v '/rtl/dwo_cdc_link.sv$' "$sim/files.f"; echo "$build/pending_never_cleared/dwo_cdc_link.sv";
  echo "$PWD/tests/cases/dwo_faults.sv"; } > "$build/pending_never_cleared.f"

started=$(date +%s)
failed=0
unseen='not told to recover'

simulate() {
  timeout 600 make -s crossing-sim SIM_BUILD="$sim" FILES="$1" RUN="$2" LOG="$3" > /dev/null 2>&1
}

# ends whose upset the controller is not told of stand in signoff/pending as upset_runs.N; such a run must fail with
# that error alone, and a listed end that passes must have its row removed
pending=${PENDING:-signoff/pending}
[ -f "$pending" ] || { echo "FAIL $pending is missing"; exit 1; }
listed=" $(sed -n 's/^upset_runs\.\([0-9][0-9]*\)[[:space:]].*/\1/p' "$pending" | tr '\n' ' ')"
misses=0

for end in 0 1 2 3 4 5 6 7 8 9 10 11; do
  log=$build/upset_$end.log
  simulate "$build/faults.f" "+test=recovery +upset=$end" "$log"
  status=$?
  if [[ "$listed" == *" $end "* ]]; then
    errors=$(grep -c ERROR "$log")
    if grep -q '^BENCH FAIL' "$log" && [ "$errors" -eq 1 ] && grep -q "ERROR.*$unseen" "$log"; then
      echo "MISS +upset=$end, listed in $pending: $(grep -m 1 ERROR "$log" | sed 's/^[0-9]* //')"
      misses=$((misses + 1))
    elif grep -q '^BENCH PASS' "$log"; then
      echo "FAIL +upset=$end passes, so its row upset_runs.$end must be removed from $pending"
      failed=$((failed + 1))
    else
      echo "FAIL +upset=$end (exit $status) fails otherwise than its row in $pending says, see $log"
      grep -E 'ERROR|^BENCH' "$log" | head -4
      failed=$((failed + 1))
    fi
  elif [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    echo "PASS +upset=$end: $(grep -m 1 'as the controller sees it' "$log" | sed 's/^[0-9]* //')"
  else
    echo "FAIL +upset=$end (exit $status), see $log"
    grep -E 'ERROR|^BENCH' "$log" | head -4
    failed=$((failed + 1))
  fi

  # the fault must last past the point where the recovery would have been
  log=$build/upset_${end}_not_recovered.log
  simulate "$build/faults.f" "+test=recovery +upset=$end +no_recovery" "$log"
  status=$?
  lasting=$(grep ERROR "$log" | grep -v "$unseen" | head -1)
  if grep -q '^BENCH FAIL' "$log" && [ -n "$lasting" ]; then
    echo "PASS +upset=$end without the recovery fails: $lasting"
  else
    echo "FAIL +upset=$end without the recovery shows nothing after the upset (exit $status), see $log"
    failed=$((failed + 1))
  fi
done

log=$build/pending_never_cleared.log
simulate "$build/pending_never_cleared.f" "+test=recovery +upset=4" "$log"
if grep -q '^BENCH FAIL' "$log" && grep -Eq 'ERROR.*(still pending|still low|not running)' "$log"; then
  echo "PASS +upset=4 with a pending flop that the partner's request never clears fails: $(grep -Em 1 'ERROR.*(still pending|still low|not running)' "$log")"
else
  echo "FAIL +upset=4 with a pending flop that the partner's request never clears did not fail, see $log"
  failed=$((failed + 1))
fi

echo "upset runs: $failed of 25 failed, $misses listed misses, $(($(date +%s) - started)) s"
[ $failed -eq 0 ]
