#!/usr/bin/env bash
# the held_word run with the crossing-end checks bound in must pass and take the held word first after the stop
# at every mirror, and each mirror must fail on the mirror of release 1.0, whose source's clear clears the word
set -uo pipefail
cd "$(dirname "$0")/../.."

sim=${SIM_BUILD:-build/sim}
mkdir -p "$sim"
sim=$(readlink -f "$sim")
build=$sim/held_word
mkdir -p "$build"
make -s sim-files SIM_BUILD="$sim" > /dev/null || { echo "FAIL the file list does not build"; exit 1; }
checks=$PWD/tb/dwo_crossing_checks.sv

mirror=$build/dwo_cdc_mirror.sv
if ! patch -s -o "$mirror" rtl/dwo_cdc_mirror.sv < tests/cases/cdc_mirror_1_0.patch; then
  echo "FAIL the mirror of release 1.0 does not apply to rtl/dwo_cdc_mirror.sv"
  exit 1
fi
{ cat "$sim/files.f"; echo "$checks"; } > "$build/good.f"
{ grep -v '/rtl/dwo_cdc_mirror.sv$' "$sim/files.f"; echo "$mirror"; echo "$checks"; } > "$build/bad.f"

# the read-back at the ports that the cleared word fails, where a mirror's word reaches a register
declare -A port_error=(
  [msg_stat]="WORDS reads 00000000 after the msg reset"
  [smp_stat]="EPOCH reads 00000000 after the smp reset"
  [smp_cfg]=""
  [msg_cfg]=""
)
declare -A instance=([msg_stat]=u_msg_stat_mirror [smp_stat]=u_smp_stat_mirror [smp_cfg]=u_smp_cfg_mirror
                     [msg_cfg]=u_msg_cfg_mirror)
mirrors="msg_stat smp_stat smp_cfg msg_cfg"

run() {
  local name=$1 files=$2 args=$3
  rm -f "$build/$name.log"
  timeout 900 make -s crossing-sim SIM_BUILD="$sim" FILES="$files" RUN="+test=held_word $args" \
    LOG="$build/$name.log" > /dev/null 2>&1
  echo $? > "$build/$name.exit"
}

run good "$build/good.f" "" &
for m in $mirrors; do
  run "bad_$m" "$build/bad.f" "+mirrors=$m" &
  [ "$m" = smp_stat ] && wait
done
wait

failed=0
log=$build/good.log
status=$(cat "$build/good.exit" 2> /dev/null || echo none)
line=$(grep '^HELD WORD HITS' "$log")
missing=0
for m in $mirrors; do
  count=$(echo "$line" | grep -o "${instance[$m]} [0-9]*" | grep -o '[0-9]*$')
  [ "${count:-0}" -gt 0 ] || missing=1
done
if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log" && grep -q '^CROSSING CHECKS PASS' "$log" && [ $missing -eq 0 ]; then
  echo "PASS held_word: $line"
else
  echo "FAIL held_word (exit $status, ${line:-no hits}), see $log"
  grep -E 'ERROR|^BENCH|^CROSSING' "$log" | head -5
  failed=1
fi

for m in $mirrors; do
  log=$build/bad_$m.log
  word="ERROR ${instance[$m]} destination word presented 0, not the latest load"
  ports=${port_error[$m]}
  if ! grep -q "$word" "$log" || ! grep -q '^CROSSING CHECKS FAIL' "$log"; then
    echo "FAIL held_word +mirrors=$m on the mirror of release 1.0 did not present the cleared word, see $log"
    grep -E 'ERROR|^BENCH|^CROSSING' "$log" | head -5
    failed=1
  elif [ -n "$ports" ] && ! { grep -q '^BENCH FAIL' "$log" && grep -q "ERROR $ports" "$log"; }; then
    echo "FAIL held_word +mirrors=$m on the mirror of release 1.0 passed at the ports, see $log"
    grep -E 'ERROR|^BENCH' "$log" | head -5
    failed=1
  else
    echo "PASS held_word +mirrors=$m fails on the mirror of release 1.0 ($(grep '^BENCH' "$log") at the ports):"
    grep -m 1 "$word" "$log"
    [ -n "$ports" ] && grep -m 1 "ERROR $ports" "$log"
  fi
done
[ $failed -eq 0 ]
