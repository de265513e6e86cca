#!/usr/bin/env bash
# the echo_block run with the crossing-end checks bound in must pass and hit the case that the echo block is
# for, and it must fail on a copy of dwo_cdc_link whose echo ignores the echo block
set -uo pipefail
cd "$(dirname "$0")/../.."

sim=${SIM_BUILD:-build/sim}
mkdir -p "$sim"
sim=$(readlink -f "$sim")
build=$sim/echo_block
mkdir -p "$build"
make -s sim-files SIM_BUILD="$sim" > /dev/null || { echo "FAIL the file list does not build"; exit 1; }

# hits of the two FIFO read ends from the checks' summary line, or nothing
hits() {
  sed -n 's/^ECHO BLOCK HITS u_pred_fifo read end \([0-9]*\), u_conf_fifo read end \([0-9]*\),.*/\1 \2/p' "$1"
}

run() {
  local files=$1 log=$2
  timeout 900 make -s crossing-sim SIM_BUILD="$sim" FILES="$files" RUN="+test=echo_block" LOG="$log" > /dev/null 2>&1
}

failed=0

{ cat "$sim/files.f"; echo "$PWD/tb/dwo_crossing_checks.sv"; } > "$build/good.f"
run "$build/good.f" "$build/good.log"
status=$?
read -r pred conf <<< "$(hits "$build/good.log")"
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$build/good.log" && grep -q '^CROSSING CHECKS PASS' "$build/good.log" &&
   [ "${pred:-0}" -gt 0 ] && [ "${conf:-0}" -gt 0 ]; then
  echo "PASS echo_block: $(grep '^ECHO BLOCK HITS' "$build/good.log")"
else
  echo "FAIL echo_block (exit $status, hits ${pred:-none} ${conf:-none}), see $build/good.log"
  grep -E 'ERROR|^BENCH|^CROSSING' "$build/good.log" | head -5
  failed=1
fi

copy=$build/dwo_cdc_link.sv
sed -e '/echo <= partner_req_sync/s/ && !echo_blocked//' rtl/dwo_cdc_link.sv > "$copy"
if cmp -s "$copy" rtl/dwo_cdc_link.sv; then
  echo "FAIL the echo term of dwo_cdc_link.sv was not found, nothing changed"
  exit 1
fi
{ grep -v '/rtl/dwo_cdc_link.sv$' "$sim/files.f"; echo "$copy"; echo "$PWD/tb/dwo_crossing_checks.sv"; } > "$build/bad.f"
run "$build/bad.f" "$build/bad.log"
status=$?
read -r pred conf <<< "$(hits "$build/bad.log")"
lost='match no outcome|at the FIFOs. restart bound|without trk_ready|confirmations taken within'
if grep -q '^BENCH FAIL' "$build/bad.log" && grep -Eq "ERROR.*($lost)" "$build/bad.log"; then
  echo "PASS echo_block without the echo block fails (hits ${pred:-none} ${conf:-none}):"
  grep -E "ERROR.*($lost)" "$build/bad.log" | head -3
else
  echo "FAIL echo_block without the echo block did not lose a confirmation (exit $status), see $build/bad.log"
  grep -E 'ERROR|^BENCH' "$build/bad.log" | head -5
  failed=1
fi
[ $failed -eq 0 ]
