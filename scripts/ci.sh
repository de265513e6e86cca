#!/usr/bin/env bash
# CI steps; each is counted, and a step that can't run fails
set -uo pipefail
cd "$(dirname "$0")/.."

started=$(date +%s)
mkdir -p build
rm -rf build/ci
mkdir -p build/ci

verdict() {
  local log=$1
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_checks() {
  signoff run signoff/dwo.toml --only lock,design,bench,coverage,mutants > build/ci_function.log 2>&1
  local status=$?
  tail -25 build/ci_function.log
  [ $status -eq 0 ] && verdict build/ci_function.log
}

early_checks() {
  make STAGE=3_place def > build/ci_def.log 2>&1 || return 1
  signoff run signoff/dwo.toml --early build/flow/results/sky130hd/dwo/v13/3_place.def > build/ci_early.log 2>&1
  local status=$?
  tail -12 build/ci_early.log
  [ $status -eq 0 ] && verdict build/ci_early.log
}

# A step runs into its own log and leaves its exit status and wall time in
# build/ci. Steps named in CI_SKIP are not run, and count as failed.
run() {
  local name=$1 begun status
  shift
  begun=$(date +%s)
  if [[ " ${CI_SKIP:-} " == *" $name "* ]]; then
    echo "not run: CI_SKIP names it" > build/ci/$name.log
    status=skipped
  else
    "$@" > build/ci/$name.log 2>&1
    status=$?
  fi
  echo "$status $(($(date +%s) - begun))" > build/ci/$name.result.new
  mv build/ci/$name.result.new build/ci/$name.result
}

# The sign-off command's checks take over half an hour, mostly in its own
# Verilator build of the bench, so every other step runs beside them. The
# case scripts run up to three simulations at once, which with the sign-off
# run makes four. The layout steps keep the flow's eight threads, so that CI
# lays out exactly what make signoff does. The early check
# writes to a folder of its own (build/signoff/dwo.early), not to the one of
# these checks.
run function function_checks &
function_lane=$!

own_steps() {
  run crossing_ends make crossing-checks
  run crossing_ends_bad tests/cases/crossing_checks_bad.sh

  # one Verilator build of the testbench serves the case scripts that run it
  run bench_build make bench-build
  export BENCH_BINARY=$(readlink -f build)/sim/obj/dwo_tb
  run spans_outcomes tests/cases/spans_outcomes.sh
  run open_span_replay tests/cases/open_span_replay.sh
  run echo_block tests/cases/echo_block.sh
  run held_word tests/cases/held_word.sh
  run decoder_restarts tests/cases/decoder_restarts.sh
  run prediction_runs tests/cases/prediction_runs.sh
  run refused_replay_status tests/cases/refused_replay_status.sh
  run span_end_after_drop tests/cases/span_end_after_drop.sh
  run copy_reset_cones tests/cases/copy_reset_cones.sh
  run sequence_runs tests/cases/sequence_runs.sh
  run recovery_runs tests/cases/recovery_runs.sh
  run upset_runs tests/cases/upset_runs.sh

  # release 1.3 from the work tree; release 1.2 is rebuilt from its frozen
  # sources at release only (make rebuild-check-1.2)
  run synthesis make synth
  run crossings make crossings
  run crossings_bad tests/cases/crossing_bad.sh
  run placement make place
  run early early_checks
  run floorplan make STAGE=3_place check
  run routing make final
  run flow_results make flow-results
  run flow_results_bad make flow-results-bad
  run sram_slew make sram-slew
  run scan_shift make scan-sim
  run equivalence make equivalence
  run drop_in make handoff drop-in
}
own_steps &
own_lane=$!

# verdicts in the order of the list, each once its step has ended
passed=0
failed=0
times=()
report() {
  local name=$1 lane=$2 status=none seconds=0
  while [ ! -f build/ci/$name.result ] && kill -0 $lane 2> /dev/null; do
    sleep 5
  done
  [ -f build/ci/$name.result ] && read -r status seconds < build/ci/$name.result
  echo "== $name"
  cat build/ci/$name.log 2> /dev/null
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
  echo "$name took $seconds s"
  times+=("$(printf '%-18s %6s s  %s' $name $seconds $status)")
}

report function $function_lane
for name in crossing_ends crossing_ends_bad bench_build spans_outcomes open_span_replay echo_block held_word decoder_restarts prediction_runs \
            refused_replay_status span_end_after_drop copy_reset_cones \
            sequence_runs recovery_runs upset_runs synthesis crossings crossings_bad placement early floorplan \
            routing flow_results flow_results_bad sram_slew scan_shift equivalence drop_in; do
  report $name $own_lane
done
wait

echo "== step times (exit status last)"
printf '%s\n' "${times[@]}"
echo "ci wall time $(($(date +%s) - started)) s"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
