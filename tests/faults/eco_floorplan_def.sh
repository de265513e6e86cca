#!/usr/bin/env bash
# the floorplan of the patched copy of the current tree, written where the ECO's
# routed DEF lies, so the crossing checks read its netlist without a layout
set -euo pipefail
cd "$(dirname "$0")/../.."

make eco-design
make -C build/eco/src THREADS=4 floorplan
make -C build/eco/src STAGE=2_floorplan def
mkdir -p build/flow/results/sky130hd/dwo/eco
cp build/eco/work/flow/results/sky130hd/dwo/base/2_floorplan.def build/flow/results/sky130hd/dwo/eco/6_final.def
