#!/usr/bin/env bash
# the recovery run for an upset of pending, or of a partner monitor stage, in each of the twelve crossing ends:
# with the crossing-end checks bound in every run must pass, which needs the end's STATUS bit to fall within its
# bound and the recovery of that bit alone; without the recovery the fault must last; with a pending flop that
# the partner's request never clears it must fail; and on the registers of release 1.1 an upset in any of the
# eight ends outside pclk must fail because STATUS does not tell the controller to recover
set -uo pipefail
cd "$(dirname "$0")/../.."

sim=${SIM_BUILD:-build/sim}
mkdir -p "$sim"
sim=$(readlink -f "$sim")
build=$sim/upsets
mkdir -p "$build"
make -s sim-files SIM_BUILD="$sim" > /dev/null || { echo "FAIL the file list does not build"; exit 1; }

faults=$PWD/tests/cases/dwo_faults.sv
checks=$PWD/tb/dwo_crossing_checks.sv
{ cat "$sim/files.f"; echo "$faults"; } > "$build/faults.f"
{ cat "$sim/files.f"; echo "$faults"; echo "$checks"; } > "$build/checks.f"

# bad copies of whole RTL files, each in place of its file in the list
bad_copy() {
  local name=$1 copy=$build/$1 files list
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  files=$(sed -n 's|^+++ b/||p' "tests/cases/$name.patch")
  for file in $files; do
    cp "$file" "$copy/$file"
  done
  [ -n "$files" ] && patch -s -p1 -d "$copy" < "tests/cases/$name.patch" || return 1
  list=$(cat "$sim/files.f")
  for file in $files; do
    list=$(echo "$list" | sed "s|^.*/$file\$|$copy/$file|")
  done
  { echo "$list"; echo "$faults"; } > "$build/$name.f"
}
mkdir -p "$build/pending_never_cleared"
patch -s -o "$build/pending_never_cleared/dwo_cdc_link.sv" rtl/dwo_cdc_link.sv tests/cases/pending_never_cleared.patch ||
  { echo "FAIL pending_never_cleared.patch does not apply"; exit 1; }
{ grep -v '/rtl/dwo_cdc_link.sv$' "$sim/files.f"; echo "$build/pending_never_cleared/dwo_cdc_link.sv"; echo "$faults"; } \
  > "$build/pending_never_cleared.f"
bad_copy status_ends_1_1 || { echo "FAIL status_ends_1_1.patch does not apply to rtl/"; exit 1; }

started=$(date +%s)
failed=0
runs=0
unseen='not told to recover'
flops="pending first middle partner_reset_seen"
outside="0 1 2 3 5 7 8 10"

# runs of "name|file list|plusargs", three at a time
run_all() {
  local running=0 name files args
  for job in "$@"; do
    IFS='|' read -r name files args <<< "$job"
    rm -f "$build/$name.log" "$build/$name.exit"
    (
      timeout 600 make -s crossing-sim SIM_BUILD="$sim" FILES="$files" RUN="+test=recovery $args" \
        LOG="$build/$name.log" > /dev/null 2>&1
      echo $? > "$build/$name.exit"
    ) &
    running=$((running + 1))
    if [ $running -ge 3 ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
}

jobs=()
for end in 0 1 2 3 4 5 6 7 8 9 10 11; do
  for flop in $flops; do
    jobs+=("upset_${end}_$flop|$build/checks.f|+upset=$end +upset_flop=$flop")
  done
  jobs+=("upset_${end}_not_recovered|$build/faults.f|+upset=$end +no_recovery")
done
for end in $outside; do
  for flop in $flops; do
    jobs+=("release_1_1_${end}_$flop|$build/status_ends_1_1.f|+upset=$end +upset_flop=$flop")
  done
done
jobs+=("pending_never_cleared|$build/pending_never_cleared.f|+upset=4")
run_all "${jobs[@]}"

# patched RTL: every upset is seen and recovered, with the crossing-end checks passing
for end in 0 1 2 3 4 5 6 7 8 9 10 11; do
  for flop in $flops; do
    log=$build/upset_${end}_$flop.log
    status=$(cat "$build/upset_${end}_$flop.exit" 2> /dev/null || echo none)
    runs=$((runs + 1))
    if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log" && grep -q '^CROSSING CHECKS PASS' "$log"; then
      echo "PASS +upset=$end +upset_flop=$flop: $(grep -m 1 'as the controller sees it' "$log" | sed 's/^.*sees it: //')"
    else
      echo "FAIL +upset=$end +upset_flop=$flop (exit $status), see $log"
      grep -E 'ERROR|^BENCH|^CROSSING' "$log" | head -4
      failed=$((failed + 1))
    fi
  done

  # the fault must last past the point where the recovery would have been
  log=$build/upset_${end}_not_recovered.log
  runs=$((runs + 1))
  lasting=$(grep ERROR "$log" | grep -v "$unseen" | head -1)
  if grep -q '^BENCH FAIL' "$log" && [ -n "$lasting" ]; then
    echo "PASS +upset=$end without the recovery fails: $lasting"
  else
    echo "FAIL +upset=$end without the recovery shows nothing after the upset, see $log"
    failed=$((failed + 1))
  fi
done

# release 1.1: the ends outside pclk are held without a sign in STATUS
for end in $outside; do
  for flop in $flops; do
    log=$build/release_1_1_${end}_$flop.log
    runs=$((runs + 1))
    if grep -q '^BENCH FAIL' "$log" && grep -q "ERROR.*$unseen" "$log"; then
      echo "PASS +upset=$end +upset_flop=$flop fails on release 1.1: $(grep -m 1 "ERROR.*$unseen" "$log" | sed 's/^.*set by an upset: //')"
    else
      echo "FAIL +upset=$end +upset_flop=$flop on release 1.1 did not fail with \"$unseen\", see $log"
      grep -E 'ERROR|^BENCH' "$log" | head -4
      failed=$((failed + 1))
    fi
  done
done

log=$build/pending_never_cleared.log
runs=$((runs + 1))
if grep -q '^BENCH FAIL' "$log" && grep -Eq 'ERROR.*(still pending|still low|not running)' "$log"; then
  echo "PASS +upset=4 with a pending flop that the partner's request never clears fails: $(grep -Em 1 'ERROR.*(still pending|still low|not running)' "$log")"
else
  echo "FAIL +upset=4 with a pending flop that the partner's request never clears did not fail, see $log"
  failed=$((failed + 1))
fi

echo "upset runs: $failed of $runs failed, $(($(date +%s) - started)) s"
[ $failed -eq 0 ]
