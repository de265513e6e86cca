#!/usr/bin/env bash
# the echo_block run at every crossing end, with the crossing-end checks bound in: each pair of ends must pass
# and hit the case that the echo block is for, and must fail on the monitor of release 1.0, on a link whose
# echo ignores the echo block, and with echo_block_late of one end held at 0
set -uo pipefail
cd "$(dirname "$0")/../.."

sim=${SIM_BUILD:-build/sim}
mkdir -p "$sim"
sim=$(readlink -f "$sim")
build=$sim/echo_block
mkdir -p "$build"
make -s sim-files SIM_BUILD="$sim" > /dev/null || { echo "FAIL the file list does not build"; exit 1; }
checks=$PWD/tb/dwo_crossing_checks.sv

# the ends of each pair, in the order of the hit lines
declare -A ends=(
  [smp_msg]="u_pred_fifo read end|u_conf_fifo read end"
  [msg_smp]="u_pred_fifo write end|u_conf_fifo write end"
  [pclk_smp]="u_smp_cfg_mirror source|u_smp_stat_mirror destination"
  [smp_pclk]="u_smp_cfg_mirror destination|u_smp_stat_mirror source"
  [pclk_msg]="u_msg_cfg_mirror source|u_msg_stat_mirror destination"
  [msg_pclk]="u_msg_cfg_mirror destination|u_msg_stat_mirror source"
)
pairs="smp_msg msg_smp pclk_smp smp_pclk pclk_msg msg_pclk"

# lines at the ports that the monitor of release 1.0 gives in each pair
lost='match no outcome|at the FIFOs. restart bound|without trk_ready|confirmations taken within'
declare -A port_error=(
  [smp_msg]="$lost"
  [msg_smp]="$lost"
  [pclk_smp]="STATUS bit 0 still low"
  [smp_pclk]="commit of .* still pending"
  [pclk_msg]="STATUS bit 1 still low"
  [msg_pclk]="commit of .* still pending"
)

# hits of one end on a hit line, or nothing
hits() {
  grep "^$2 " "$1" | grep -o "$3 [0-9]*" | grep -o '[0-9]*$'
}

# runs of "name|file list|plusargs", three at a time
run_all() {
  local running=0 name files args
  for job in "$@"; do
    IFS='|' read -r name files args <<< "$job"
    rm -f "$build/$name.log" "$build/$name.exit"
    (
      timeout 900 make -s crossing-sim SIM_BUILD="$sim" FILES="$files" RUN="+test=echo_block $args" \
        LOG="$build/$name.log" > /dev/null 2>&1
      echo $? > "$build/$name.exit"
    ) &
    running=$((running + 1))
    if [ $running -ge 3 ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
}

failed=0
{ cat "$sim/files.f"; echo "$checks"; } > "$build/good.f"

# bad copies
monitor=$build/dwo_reset_monitor.sv
if ! patch -s -o "$monitor" rtl/dwo_reset_monitor.sv < tests/cases/reset_monitor_1_0.patch; then
  echo "FAIL the monitor of release 1.0 does not apply to rtl/dwo_reset_monitor.sv"
  exit 1
fi
{ grep -v '/rtl/dwo_reset_monitor.sv$' "$sim/files.f"; echo "$monitor"; echo "$checks"; } > "$build/monitor.f"
link=$build/dwo_cdc_link.sv
sed -e '/echo <= partner_req_sync/s/ && !echo_blocked//' rtl/dwo_cdc_link.sv > "$link"
if cmp -s "$link" rtl/dwo_cdc_link.sv; then
  echo "FAIL the echo term of dwo_cdc_link.sv was not found, nothing changed"
  exit 1
fi
{ grep -v '/rtl/dwo_cdc_link.sv$' "$sim/files.f"; echo "$link"; echo "$checks"; } > "$build/link.f"
{ cat "$sim/files.f"; echo "$PWD/tests/cases/echo_late_stuck.sv"; echo "$checks"; } > "$build/stuck.f"
{ cat "$sim/files.f"; echo "$PWD/tests/cases/echo_late_stuck.sv"; } > "$build/planted.f"

jobs=()
for pair in $pairs; do
  jobs+=("good_$pair|$build/good.f|+ends=$pair" "monitor_$pair|$build/monitor.f|+ends=$pair")
done
jobs+=("link|$build/link.f|+ends=smp_msg")
jobs+=("planted|$build/planted.f|+ends=pclk_smp +rounds=4 +late_stuck=u_smp_cfg_mirror.src")
for end in u_pred_fifo.rd:smp_msg u_conf_fifo.rd:smp_msg u_pred_fifo.wr:msg_smp u_conf_fifo.wr:msg_smp \
           u_smp_cfg_mirror.src:pclk_smp u_smp_cfg_mirror.dst:smp_pclk u_msg_cfg_mirror.src:pclk_msg \
           u_msg_cfg_mirror.dst:msg_pclk u_smp_stat_mirror.src:smp_pclk u_smp_stat_mirror.dst:pclk_smp \
           u_msg_stat_mirror.src:msg_pclk u_msg_stat_mirror.dst:pclk_msg; do
  jobs+=("stuck_${end%%:*}|$build/stuck.f|+ends=${end##*:} +late_stuck=${end%%:*}")
done
run_all "${jobs[@]}"

# good RTL: every pair passes, with hits of the echo block and of its later stage at both of its ends
for pair in $pairs; do
  log=$build/good_$pair.log
  status=$(cat "$build/good_$pair.exit" 2> /dev/null || echo none)
  counts=""
  missing=0
  IFS='|' read -r first second <<< "${ends[$pair]}"
  for end in "$first" "$second"; do
    all=$(hits "$log" "ECHO BLOCK HITS" "$end")
    late=$(hits "$log" "ECHO BLOCK LATE HITS" "$end")
    counts="$counts $end ${all:-none}/${late:-none},"
    [ "${all:-0}" -gt 0 ] && [ "${late:-0}" -gt 0 ] || missing=1
  done
  if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log" && grep -q '^CROSSING CHECKS PASS' "$log" && [ $missing -eq 0 ]; then
    echo "PASS echo_block +ends=$pair, hits and later-stage hits:${counts%,}"
  else
    echo "FAIL echo_block +ends=$pair (exit $status, hits:${counts%,}), see $log"
    grep -E 'ERROR|^BENCH|^CROSSING' "$log" | head -5
    failed=1
  fi
done

# monitor of release 1.0: each pair fails at the ports, and the crossing checks find its ends stalled
for pair in $pairs; do
  log=$build/monitor_$pair.log
  IFS='|' read -r first second <<< "${ends[$pair]}"
  if grep -q '^BENCH FAIL' "$log" && grep -Eq "ERROR.*(${port_error[$pair]})" "$log" &&
     grep -Eq "ERROR ($first|$second) not running" "$log"; then
    echo "PASS echo_block +ends=$pair fails on the monitor of release 1.0:"
    grep -E "ERROR.*(${port_error[$pair]})" "$log" | head -1
    grep -E "ERROR ($first|$second) not running" "$log" | head -1
  else
    echo "FAIL echo_block +ends=$pair on the monitor of release 1.0 did not fail as expected, see $log"
    grep -E 'ERROR|^BENCH|^CROSSING' "$log" | head -5
    failed=1
  fi
done

# link whose echo ignores the echo block
log=$build/link.log
if grep -q '^BENCH FAIL' "$log" && grep -Eq "ERROR.*($lost)" "$log"; then
  echo "PASS echo_block without the echo block fails:"
  grep -E "ERROR.*($lost)" "$log" | head -2
else
  echo "FAIL echo_block without the echo block did not lose a confirmation, see $log"
  grep -E 'ERROR|^BENCH' "$log" | head -5
  failed=1
fi

# echo_block_late of the pclk end of the clk_smp configuration mirror held at 0, without the crossing checks
log=$build/planted.log
if grep -q 'echo_block_late of u_smp_cfg_mirror.src held at 0' "$log" && grep -q '^BENCH FAIL' "$log" &&
   grep -q 'ERROR STATUS bit 0 still low' "$log"; then
  echo "PASS echo_block +ends=pclk_smp +rounds=4 fails at the ports with echo_block_late of u_smp_cfg_mirror.src at 0:"
  grep ERROR "$log" | head -2
else
  echo "FAIL echo_block +ends=pclk_smp +rounds=4 with echo_block_late of u_smp_cfg_mirror.src at 0, see $log"
  grep -E 'ERROR|^BENCH|held at' "$log" | head -5
  failed=1
fi

# echo_block_late of each end alone held at 0: the crossing checks find that end stalled, and the ports show it
# where a word or status depends on it
for log in "$build"/stuck_*.log; do
  name=$(basename "$log" .log)
  name=${name#stuck_}
  case $name in
    *.rd) label="${name%.rd} read end" ;;
    *.wr) label="${name%.wr} write end" ;;
    *.src) label="${name%.src} source" ;;
    *) label="${name%.dst} destination" ;;
  esac
  ports=$(grep -E '^BENCH' "$log")
  if grep -q "held at 0" "$log" && grep -q "ERROR $label not running" "$log"; then
    echo "PASS echo_block_late of $name at 0: $label stalled, ${ports:-no bench verdict} at the ports"
  else
    echo "FAIL echo_block_late of $name at 0 was not seen stalled, see $log"
    grep -E 'ERROR|^BENCH|^CROSSING|held at' "$log" | head -5
    failed=1
  fi
done
[ $failed -eq 0 ]
