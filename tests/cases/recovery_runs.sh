#!/usr/bin/env bash
# the recovery run for pulses shorter than the minimum on each reset, at the port and reaching only the reset chain
# or only the partner monitors, each followed by the reset of all three domains and each with the crossing-end
# checks bound in; the same without the recovery where the fault lasts; and bad copies of the RTL, each of which
# must fail with the line given
set -uo pipefail
cd "$(dirname "$0")/../.."

sim=${SIM_BUILD:-build/sim}
mkdir -p "$sim"
sim=$(readlink -f "$sim")
build=$sim/recovery
mkdir -p "$build"
make -s sim-files SIM_BUILD="$sim" > /dev/null || { echo "FAIL the file list does not build"; exit 1; }

{ cat "$sim/files.f"; echo "$PWD/tb/dwo_crossing_checks.sv"; } > "$build/checks.f"
{ cat "$sim/files.f"; echo "$PWD/tests/cases/dwo_faults.sv"; } > "$build/faults.f"
{ cat "$build/faults.f"; echo "$PWD/tb/dwo_crossing_checks.sv"; } > "$build/faults_checks.f"

started=$(date +%s)
failed=0
runs=0

log_of() {
  echo "$build/$(echo "$1 $2" | tr -c 'a-z0-9\n' '_').log"
}

# runs are queued, run three at a time, and judged in order once all have ended
kinds=()
lists=()
plusargs=()
expects=()
whats=()
must_pass() {
  kinds+=(pass)
  lists+=("$1")
  plusargs+=("$2")
  expects+=("")
  whats+=("")
}

must_fail() {
  kinds+=(fail)
  lists+=("$1")
  plusargs+=("$2")
  expects+=("$3")
  whats+=("$4")
}

run_all() {
  local running=0 index log
  for index in "${!kinds[@]}"; do
    log=$(log_of "$(basename "${lists[$index]}" .f)" "${plusargs[$index]}")
    rm -f "$log" "${log%.log}.exit"
    (
      timeout 600 make -s crossing-sim SIM_BUILD="$sim" FILES="${lists[$index]}" RUN="${plusargs[$index]}" LOG="$log" \
        > /dev/null 2>&1
      echo $? > "${log%.log}.exit"
    ) &
    running=$((running + 1))
    if [ $running -ge 3 ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
}

judge() {
  local index=$1 list=${lists[$1]} args=${plusargs[$1]} expected=${expects[$1]} what=${whats[$1]} log status
  log=$(log_of "$(basename "$list" .f)" "$args")
  status=$(cat "${log%.log}.exit" 2> /dev/null || echo none)
  runs=$((runs + 1))
  if [ "${kinds[$index]}" = pass ]; then
    if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log" &&
       { ! grep -q '/dwo_crossing_checks.sv$' "$list" || grep -q '^CROSSING CHECKS PASS' "$log"; }; then
      echo "PASS $args"
    else
      echo "FAIL $args (exit $status), see $log"
      grep -E 'ERROR|^BENCH|^CROSSING' "$log" | head -5
      failed=$((failed + 1))
    fi
  elif grep -q '^BENCH FAIL' "$log" && grep -Eq "ERROR.*($expected)" "$log"; then
    echo "PASS $what fails: $(grep -Em 1 "ERROR.*($expected)" "$log")"
  else
    echo "FAIL $what did not fail with ($expected) (exit $status), see $log"
    grep -E 'ERROR|^BENCH' "$log" | head -5
    failed=$((failed + 1))
  fi
}

# one RTL file replaced by its copy with a patch of tests/cases
bad_list() {
  local name=$1 file=$2
  mkdir -p "$build/$name"
  patch -s -o "$build/$name/$file.sv" "rtl/$file.sv" "tests/cases/$name.patch" || return 1
  { grep -v "/rtl/$file.sv\$" "$sim/files.f"; echo "$build/$name/$file.sv"; echo "$PWD/tests/cases/dwo_faults.sv"; } \
    > "$build/$name.f"
}

for domain in smp msg pclk; do
  must_pass "$build/checks.f" "+test=recovery +pulse=$domain"
  for reach in chain monitors; do
    must_pass "$build/faults_checks.f" "+test=recovery +pulse=$domain +reach=$reach"
  done
done

# without the recovery the fault must still show after the point where the recovery would have been
lost='match no outcome|dropped while the output was ready|crossings not running|still pending'
for domain in smp msg pclk; do
  must_fail "$build/faults.f" "+test=recovery +pulse=$domain +reach=monitors +no_recovery" "$lost" \
    "$domain pulse reaching the monitors, not recovered,"
done
must_fail "$build/faults.f" "+test=recovery +pulse=msg +reach=chain +no_recovery" 'returned [0-9a-f]*x' \
  "msg pulse reaching the chain, not recovered,"

bad_list monitor_first_sampled dwo_reset_monitor || { echo "FAIL monitor_first_sampled.patch does not apply"; exit 1; }
bad_list reset_chain_sampled dwo_reset_sync || { echo "FAIL reset_chain_sampled.patch does not apply"; exit 1; }
bad_list pending_never_cleared dwo_cdc_link || { echo "FAIL pending_never_cleared.patch does not apply"; exit 1; }
for domain in smp msg; do
  must_fail "$build/monitor_first_sampled.f" "+test=recovery +pulse=$domain" 'LANE_EVENTS reads' \
    "$domain pulses with a monitor that samples the partner's reset"
done
must_fail "$build/reset_chain_sampled.f" "+test=recovery +pulse=pclk" 'LANE_EVENTS reads' \
  "pclk pulses with a reset chain that samples its port"
must_fail "$build/pending_never_cleared.f" "+test=recovery +pulse=smp +reach=monitors" 'still pending|still low|not running' \
  "smp pulses reaching the monitors with a pending flop that the partner's request never clears"

run_all
for index in "${!kinds[@]}"; do
  judge $index
done
echo "recovery runs: $failed of $runs failed, $(($(date +%s) - started)) s"
[ $failed -eq 0 ]
