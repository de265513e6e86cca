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
  signoff run signoff/dwo_eco.toml --only lock,design,bench,coverage,mutants > build/ci_function.log 2>&1
  local status=$?
  tail -25 build/ci_function.log
  [ $status -eq 0 ] && verdict build/ci_function.log
}

early_checks() {
  make STAGE=3_place def > build/ci_def.log 2>&1 || return 1
  signoff run signoff/dwo.toml --early build/flow/results/sky130hd/dwo/base/3_place.def > build/ci_early.log 2>&1
  local status=$?
  tail -12 build/ci_early.log
  [ $status -eq 0 ] && verdict build/ci_early.log
}

mkdir -p build
# Release 1.2 is 1.1 with the functional ECO of eco/. Its RTL, bench and tests
# run in the patched copy that make eco-src writes, and its layout is the ECO
# on 1.1's routed database.
eco=build/eco/src
step eco_source make eco-design
step function function_checks
step crossing_ends make -C $eco crossing-checks
step crossing_ends_bad $eco/tests/cases/crossing_checks_bad.sh
# one Verilator build of the testbench serves the case scripts that run it
step bench_build make -C $eco bench-build
export BENCH_BINARY=$(readlink -f $eco/build)/sim/obj/dwo_tb
step spans_outcomes $eco/tests/cases/spans_outcomes.sh
step echo_block $eco/tests/cases/echo_block.sh
step held_word $eco/tests/cases/held_word.sh
step decoder_restarts $eco/tests/cases/decoder_restarts.sh
step sequence_runs $eco/tests/cases/sequence_runs.sh
step recovery_runs $eco/tests/cases/recovery_runs.sh
step upset_runs $eco/tests/cases/upset_runs.sh
step synthesis make synth
step eco_synthesis make eco-synth
step crossings make crossings CROSSING_NETLIST=build/eco/work/flow/synth/dwo.v
step crossings_bad tests/cases/crossing_bad.sh
step placement make place
step early early_checks
step floorplan make STAGE=3_place check
step routing make final
step flow_results python3 scripts/flow_results.py build/flow
step eco make eco
step eco_flow_results python3 scripts/flow_results.py build/flow --variant eco
step scan_shift make VARIANT=eco scan-sim
step equivalence make eco-equivalence

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
