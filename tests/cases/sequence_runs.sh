#!/usr/bin/env bash
# the sequence run for each of the six orders in which the resets are released at power-up, at seed 1 with
# every clock running, at seed 2 with clk_smp stopped from power-up, and at seeds 3 and 4 with clk_msg or pclk
# starting after the other domains have been released, in the Verilator build of the testbench; then the late
# starts on bad copies of the RTL in the four-state simulator, each of which must fail with the line given
set -uo pipefail
cd "$(dirname "$0")/../.."

mkdir -p "${SIM_BUILD:-build/sim}"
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
runs=()
for variant in "+seed=1" "+seed=2 +idle" "+seed=3 +late=msg" "+seed=4 +late=pclk"; do
  for order in 0 1 2 3 4 5; do
    runs+=("$order|$variant")
  done
done

log_of() {
  echo "$build/sequence_$(echo "$1 $2" | tr -c 'a-z0-9\n' '_').log"
}

# three runs at a time
running=0
for job in "${runs[@]}"; do
  IFS='|' read -r order variant <<< "$job"
  log=$(log_of "$order" "$variant")
  rm -f "$log" "${log%.log}.exit"
  (
    timeout 300 "$binary" +test=sequence +release_order=$order $variant +period_ns=9.775 > "$log" 2>&1
    echo $? > "${log%.log}.exit"
  ) &
  running=$((running + 1))
  if [ $running -ge 3 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

for job in "${runs[@]}"; do
  IFS='|' read -r order variant <<< "$job"
  run="+test=sequence +release_order=$order $variant"
  log=$(log_of "$order" "$variant")
  status=$(cat "${log%.log}.exit" 2> /dev/null || echo none)
  if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log"; then
    echo "PASS $run: $(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ' ')"
  else
    echo "FAIL $run (exit $status), see $log"
    grep -E 'ERROR|^BENCH' "$log" | head -5
    failed=$((failed + 1))
  fi
done

# bad copies, each in place of its file in the simulator's file list, run side by side
make -s sim-files SIM_BUILD="$build" > /dev/null || { echo "FAIL the file list does not build"; exit 1; }
bad_copies=("commit_pending_smp_only|dwo_apb_regs|+late=msg +release_order=0|with clk_msg stopped from power-up"
            "monitor_first_sampled|dwo_reset_monitor|+late=pclk +release_order=1|still pending|read of 004 returned [0-9a-f]*X")
declare -A applied
for bad in "${bad_copies[@]}"; do
  IFS='|' read -r name file run expected <<< "$bad"
  log=$build/sequence_$name.log
  rm -f "$log"
  mkdir -p "$build/$name"
  patch -s -o "$build/$name/$file.sv" "rtl/$file.sv" "tests/cases/$name.patch" || continue
  applied[$name]=1
  { grep -v "/rtl/$file.sv\$" "$build/files.f"; echo "$build/$name/$file.sv"; } > "$build/$name.f"
  timeout 600 make -s crossing-sim SIM_BUILD="$build" FILES="$build/$name.f" RUN="+test=sequence $run +seed=1" \
    LOG="$log" > /dev/null 2>&1 &
done
wait

for bad in "${bad_copies[@]}"; do
  IFS='|' read -r name file run expected <<< "$bad"
  log=$build/sequence_$name.log
  if [ -z "${applied[$name]:-}" ]; then
    echo "FAIL $name.patch does not apply"
    failed=$((failed + 1))
  elif grep -q '^BENCH FAIL' "$log" && grep -Eq "ERROR.*($expected)" "$log"; then
    echo "PASS $run with $name.patch fails: $(grep -Em 1 "ERROR.*($expected)" "$log")"
  else
    echo "FAIL $run with $name.patch did not fail with ($expected), see $log"
    grep -E 'ERROR|^BENCH' "$log" | head -5
    failed=$((failed + 1))
  fi
done
echo "sequence runs: $failed of 26 failed, $(($(date +%s) - started)) s"
[ $failed -eq 0 ]
