#!/usr/bin/env bash
# CI steps; each is counted, and a step that can't run fails
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
}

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

# Release 1.3 from the work tree. Release 1.2 is rebuilt from its frozen
# sources at release only (make rebuild-check-1.2).
mkdir -p build
step function function_checks
step crossing_ends make crossing-checks
step crossing_ends_bad tests/cases/crossing_checks_bad.sh
# one Verilator build of the testbench serves the case scripts that run it
step bench_build make bench-build
export BENCH_BINARY=$(readlink -f build)/sim/obj/dwo_tb
step spans_outcomes tests/cases/spans_outcomes.sh
step echo_block tests/cases/echo_block.sh
step held_word tests/cases/held_word.sh
step decoder_restarts tests/cases/decoder_restarts.sh
step sequence_runs tests/cases/sequence_runs.sh
step recovery_runs tests/cases/recovery_runs.sh
step upset_runs tests/cases/upset_runs.sh
step synthesis make synth
step crossings make crossings
step crossings_bad tests/cases/crossing_bad.sh
step placement make place
step early early_checks
step floorplan make STAGE=3_place check
step routing make final
step flow_results make flow-results
step scan_shift make scan-sim
step equivalence make equivalence

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
