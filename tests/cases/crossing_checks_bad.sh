#!/usr/bin/env bash
# the crossing-end checks must fail on two broken copies of the FIFO: one whose
# write pointer is cleared at once by its own reset, and one whose wr_ready
# takes the partner's raw reset; and the STATUS checks on registers whose bit 2
# leaves out the clk_msg ends of the FIFOs, with an upset holding one of them,
# and on the registers of release 1.1, whose bit 2 reads 0 while the FIFOs run
set -uo pipefail
cd "$(dirname "$0")/../.."

build=$(readlink -f build)/sim/crossing_bad
mkdir -p "$build"
make sim-files > /dev/null || { echo "FAIL the file list does not build"; exit 1; }
files=build/sim/files.f

# cases start three at a time, and are judged in order
declare -A problem

make_room() {
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n
  done
}

run_case() {
  local name=$1 expression=$2
  local copy=$build/$name.sv
  rm -f "$build/$name.log"
  sed -e "$expression" rtl/dwo_cdc_fifo.sv > "$copy"
  if cmp -s "$copy" rtl/dwo_cdc_fifo.sv; then
    problem[$name]="FAIL case $name changed nothing in dwo_cdc_fifo.sv"
    return
  fi
  { grep -v '/rtl/dwo_cdc_fifo.sv$' "$files"; echo "$copy"; echo "$PWD/tb/dwo_crossing_checks.sv"; } > "$build/$name.f"
  make_room
  make -s crossing-sim FILES="$build/$name.f" RUN="+test=resets" LOG="$build/$name.log" > /dev/null 2>&1 &
}

# a patch of tests/cases on the RTL and the run
patch_case() {
  local name=$1 run=$2 copy=$build/$1 files
  rm -rf "$copy" "$build/$name.log"
  mkdir -p "$copy/rtl"
  files=$(sed -n 's|^+++ b/||p' "tests/cases/$name.patch")
  for file in $files; do
    cp "$file" "$copy/$file"
  done
  if [ -z "$files" ] || ! patch -s -p1 -d "$copy" < "tests/cases/$name.patch"; then
    problem[$name]="FAIL case $name: the patch does not apply"
    return
  fi
  cp build/sim/files.f "$build/$name.f"
  for file in $files; do
    grep -v "/$file\$" "$build/$name.f" > "$build/$name.f.new"
    echo "$copy/$file" >> "$build/$name.f.new"
    mv "$build/$name.f.new" "$build/$name.f"
  done
  { echo "$PWD/tests/cases/dwo_faults.sv"; echo "$PWD/tb/dwo_crossing_checks.sv"; } >> "$build/$name.f"
  make_room
  make -s crossing-sim FILES="$build/$name.f" RUN="$run" LOG="$build/$name.log" > /dev/null 2>&1 &
}

# the checks must fail, and with the error given where there is one
judge() {
  local name=$1 expected=${2:-}
  if [ -n "${problem[$name]:-}" ]; then
    echo "${problem[$name]}"
    return 1
  fi
  if [ -z "$expected" ]; then
    if grep -q '^CROSSING CHECKS FAIL' "$build/$name.log"; then
      echo "PASS case $name: $(grep -m1 'ERROR' "$build/$name.log")"
      return 0
    fi
    echo "FAIL case $name: the checks did not fail ($(grep -E '^CROSSING CHECKS' "$build/$name.log" || echo no verdict))"
    return 1
  fi
  if grep -q '^CROSSING CHECKS FAIL' "$build/$name.log" && grep -q "ERROR $expected" "$build/$name.log"; then
    echo "PASS case $name: $(grep -m1 "ERROR $expected" "$build/$name.log")"
    return 0
  fi
  echo "FAIL case $name: the checks did not fail with \"$expected\" ($(grep -E '^CROSSING CHECKS' "$build/$name.log" || echo no verdict))"
  return 1
}

run_case async_pointer '/the reader samples these/{n;s/always_ff @(posedge wr_clk) begin/always_ff @(posedge wr_clk or negedge wr_rst_n) begin/;n;s/if (wr_clear) begin/if (!wr_rst_n || wr_clear) begin/}'
run_case raw_ready 's/assign wr_ready = wr_running \&\& /assign wr_ready = wr_running \&\& wr_partner_rst_n \&\& /'
patch_case status_fifo_msg_left_out "+test=recovery +upset=0"
patch_case status_ends_1_1 "+test=apb"
wait

failed=0
judge async_pointer || failed=$((failed + 1))
judge raw_ready || failed=$((failed + 1))
judge status_fifo_msg_left_out 'STATUS bit 2 read .* with the u_pred_fifo write end held' || failed=$((failed + 1))
judge status_ends_1_1 'STATUS bit 2 read .* with every end running' || failed=$((failed + 1))
echo "$failed of 4 bad copies not caught"
[ $failed -eq 0 ]
