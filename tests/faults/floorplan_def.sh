#!/usr/bin/env bash
# the floorplan of the current RTL, written where the routed DEF lies, so the
# crossing checks read the patched netlist without a full layout
set -euo pipefail
cd "$(dirname "$0")/../.."

results=build/flow/results/sky130hd/dwo/v13
make THREADS=4 floorplan
make STAGE=2_floorplan def
cp $results/2_floorplan.def $results/6_final.def
