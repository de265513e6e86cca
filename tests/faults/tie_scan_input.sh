#!/usr/bin/env bash
# the routed netlist with one scan input tied low, as the scan check's own bad inputs make it
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=build/flow/results/sky130hd/dwo/${VARIANT:-v13}/6_final.v
scan=build/scan
mkdir -p $scan

python3 scripts/scan_chains.py $netlist --include $scan/scan_chains.svh > $scan/tie_trace.log
python3 tests/scan/bad_inputs.py $netlist $scan/scan_chains.svh $scan/bad
cp $scan/bad/tie.v $netlist
