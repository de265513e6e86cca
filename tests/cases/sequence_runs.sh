#!/usr/bin/env bash
# the sequence run for each of the six orders in which the resets are released at power-up, at seed 1 with
# clk_smp running and at seed 2 with clk_smp stopped from power-up, in the Verilator build of the testbench
set -uo pipefail
cd "$(dirname "$0")/../.."

build=$(readlink -f "${SIM_BUILD:-build/sim}")
binary=${BENCH_BINARY:-}
if [ -z "$binary" ]; then
  make bench-build SIM_BUILD="$build" || { echo "FAIL the testbench does not build, see $build/build.log"; exit 1; }
  binary=$build/obj/dwo_tb
fi
if [ ! -x "$binary" ]; then
  echo "FAIL no testbench binary at $binary"
  exit 1
fi

started=$(date +%s)
failed=0
for variant in "+seed=1" "+seed=2 +idle"; do
  for order in 0 1 2 3 4 5; do
    run="+test=sequence +release_order=$order $variant"
    log=$build/sequence_$(echo "$order $variant" | tr -c 'a-z0-9\n' '_').log
    timeout 300 "$binary" $run +period_ns=9.775 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
      echo "PASS $run: $(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ' ')"
    else
      echo "FAIL $run (exit $status), see $log"
      grep -E 'ERROR|^BENCH' "$log" | head -5
      failed=$((failed + 1))
    fi
  done
done
echo "sequence runs: $failed of 12 failed, $(($(date +%s) - started)) s"
[ $failed -eq 0 ]
