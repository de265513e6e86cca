#!/usr/bin/env bash
# the spans run with 100 ms spans on channels 1 to 3 at seed 5, in the Verilator build of the testbench,
# where a span once had more than 8,192 outcome combinations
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

log=$build/spans_1555_5.log
"$binary" +test=spans +span_bits=1555 +seed=5 +period_ns=9.775 > "$log" 2>&1
status=$?
grep -E "ERROR|^BENCH" "$log" | head -5
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
  echo "FAIL spans +span_bits=1555 +seed=5 (exit $status), see $log"
  exit 1
fi
echo "PASS spans +span_bits=1555 +seed=5: $(grep -E '^[0-9]+ test spans' "$log" | sed 's/^[0-9]* //')"
