#!/usr/bin/env bash
# every configuration copy must be written only from flops that its own domain's reset leaves, on the flattened
# netlist of the RTL, and the check must fail on each bad copy kept as a patch beside this script with the errors
# that the copy is meant to show
set -uo pipefail
cd "$(dirname "$0")/../.."

sim=${SIM_BUILD:-build/sim}
mkdir -p "$sim"
sim=$(readlink -f "$sim")
build=$sim/copy_reset_cones
mkdir -p "$build"
make -s sim-files SIM_BUILD="$sim" > /dev/null || { echo "FAIL the file list does not build"; exit 1; }
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

copies=(--copy 'u_phase_eval.pending*' --copy 'u_phase_eval.active*' --copy u_track_in.channel_sf_phase
        --copy u_track_in.channel_prn --copy u_track_in.channel_enable)

# netlist and check of one file list, three at a time
check() {
  local folder=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n
  done
  (
    rm -f "$folder/dwo.json" "$folder/check.log"
    TMPDIR=/tmp timeout 600 yosys -q -l "$folder/yosys.log" -p "read_verilog -lib -sv $sim/sram.v;
      read_verilog -lib tb/sdlclkp_model.v; read_slang --top dwo $*; hierarchy -top dwo; proc; flatten;
      memory_map; opt_clean; techmap; opt_clean; write_json $folder/dwo.json" > /dev/null 2>&1
    python3 scripts/copy_cones.py "$folder/dwo.json" "${copies[@]}" > "$folder/check.log" 2>&1
    echo $? > "$folder/exit"
  ) &
}

declare -A problem wanted
bad_copy() {
  local name=$1 patch=tests/cases/$1.patch file copy
  shift
  wanted[$name]=$(printf '%s\n' "$@")
  file=$(sed -n 's|^+++ b/||p' "$patch" 2> /dev/null)
  if [ -z "$file" ] || [ ! -f "$file" ]; then
    problem[$name]="FAIL $name: no patch or no file to patch"
    return
  fi
  mkdir -p "$build/$name"
  copy=$build/$name/$(basename "$file")
  if ! patch -s -p1 -o "$copy" "$file" < "$patch" || cmp -s "$copy" "$file"; then
    problem[$name]="FAIL $name: the patch does not apply to $file"
    return
  fi
  check "$build/$name" $(printf '%s\n' "${rtl[@]}" | sed "s|^$file\$|$copy|")
}

judge() {
  local name=$1 log=$build/$1/check.log status pattern
  if [ -n "${problem[$name]:-}" ]; then
    echo "${problem[$name]}"
    failed=1
    return
  fi
  status=$(cat "$build/$name/exit" 2> /dev/null || echo none)
  if [ "$status" != 1 ] || ! grep -q '^COPY CONES FAIL ([0-9]* errors' "$log"; then
    echo "FAIL $name did not fail the check (exit $status), see $log"
    grep -E 'ERROR|^COPY' "$log" | head -3
    failed=1
    return
  fi
  while IFS= read -r pattern; do
    if ! grep -Eq "ERROR $pattern" "$log"; then
      echo "FAIL $name failed without the error \"$pattern\", see $log"
      grep ERROR "$log" | head -3
      failed=1
      return
    fi
  done <<< "${wanted[$name]}"
  echo "PASS $name fails:"
  while IFS= read -r pattern; do
    grep -Em 1 "ERROR $pattern" "$log"
  done <<< "${wanted[$name]}"
}

failed=0
mkdir -p "$build/good"
check "$build/good" "${rtl[@]}"
bad_copy mirror_word_cleared \
  'u_phase_eval.store_record \(129 bits\).* samples flops that rst_smp_n clears: u_smp_cfg_mirror.dst_data' \
  'u_track_in.cfg_word \(22 bits\).* samples flops that rst_msg_n clears: u_msg_cfg_mirror.dst_data'
bad_copy phase_eval_copies_direct \
  'u_phase_eval.pending\[1\] samples flops that rst_smp_n clears: u_phase_eval.cfg_take' \
  'u_phase_eval.active\[1\] samples flops that rst_smp_n clears: u_ingest.in_channel'
bad_copy track_in_copy_direct \
  'u_track_in.channel_prn samples flops that rst_msg_n clears: u_msg_cfg_mirror.dst_held'
wait

log=$build/good/check.log
status=$(cat "$build/good/exit" 2> /dev/null || echo none)
if [ "$status" = 0 ] && grep -q '^COPY CONES PASS' "$log"; then
  echo "PASS copy_reset_cones: $(grep '^COPY CONES PASS' "$log")"
else
  echo "FAIL copy_reset_cones (exit $status), see $log"
  grep -E 'ERROR|^COPY' "$log" | head -5
  failed=1
fi
for name in mirror_word_cleared phase_eval_copies_direct track_in_copy_direct; do
  judge $name
done
[ $failed -eq 0 ]
