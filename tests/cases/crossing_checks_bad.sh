#!/usr/bin/env bash
# the crossing-end checks must fail on two broken copies of the FIFO: one whose
# write pointer is cleared at once by its own reset, and one whose wr_ready
# takes the partner's raw reset
set -uo pipefail
cd "$(dirname "$0")/../.."

build=$(readlink -f build)/sim/crossing_bad
mkdir -p "$build"
make sim-files > /dev/null || { echo "FAIL the file list does not build"; exit 1; }
files=build/sim/files.f

run_case() {
  local name=$1 expression=$2
  local copy=$build/$name.sv
  sed -e "$expression" rtl/dwo_cdc_fifo.sv > "$copy"
  if cmp -s "$copy" rtl/dwo_cdc_fifo.sv; then
    echo "FAIL case $name changed nothing in dwo_cdc_fifo.sv"
    return 1
  fi
  { grep -v '/rtl/dwo_cdc_fifo.sv$' "$files"; echo "$copy"; echo "$PWD/tb/dwo_crossing_checks.sv"; } > "$build/$name.f"
  make -s crossing-sim FILES="$build/$name.f" RUN="+test=resets" LOG="$build/$name.log" > /dev/null 2>&1
  if grep -q '^CROSSING CHECKS FAIL' "$build/$name.log"; then
    echo "PASS case $name: $(grep -m1 'ERROR' "$build/$name.log")"
    return 0
  fi
  echo "FAIL case $name: the checks did not fail ($(grep -E '^CROSSING CHECKS' "$build/$name.log" || echo no verdict))"
  return 1
}

failed=0
run_case async_pointer '/the reader samples these/{n;s/always_ff @(posedge wr_clk) begin/always_ff @(posedge wr_clk or negedge wr_rst_n) begin/;n;s/if (wr_clear) begin/if (!wr_rst_n || wr_clear) begin/}' || failed=$((failed + 1))
run_case raw_ready 's/assign wr_ready = wr_running \&\& /assign wr_ready = wr_running \&\& wr_partner_rst_n \&\& /' || failed=$((failed + 1))
echo "$failed of 2 bad copies not caught"
[ $failed -eq 0 ]
