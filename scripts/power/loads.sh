#!/bin/sh
# usage: scripts/power/loads.sh DOMAINS_TSV OUT_DIR [PLUSARG...], from the project's root
set -e
[ $# -ge 2 ] || { echo "usage: $0 DOMAINS_TSV OUT_DIR [PLUSARG...]" >&2; exit 2; }
domains=$(readlink -f "$1")
mkdir -p "$2"
out=$(readlink -f "$2")
shift 2

make sim-files
python3 scripts/power/banks.py "$domains" "$out/counts.sv"
sim=$(readlink -f build)/sim

cd "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --build-jobs 4 \
    --top-module dwo_tb -Mdir obj -f "$sim/files.f" counts.sv -o dwo_tb_counts > build.log 2>&1

# the workload run of the sign-off power check
rm -f counts.tsv
status=0
./obj/dwo_tb_counts +verilator+seed+1 +test=workload +even_prn=6 +same_subframe +period_ns=9.775 \
    +power_counts="$out/counts.tsv" "$@" > workload.log 2>&1 || status=$?
tail -3 workload.log
grep -q '^BENCH PASS' workload.log && [ $status -eq 0 ] && [ -s counts.tsv ]
