#!/usr/bin/env bash
# the floorplan of the patched copy of the current tree, written where the ECO's
# routed DEF lies, so the crossing checks read its netlist without a layout
set -euo pipefail
cd "$(dirname "$0")/../.."

make eco-design
copy=$(readlink -f build/eco/src)
make -C $copy VARIANT=base RTL_ROOT=$copy THREADS=4 floorplan
make -C $copy VARIANT=base RTL_ROOT=$copy STAGE=2_floorplan def
mkdir -p build/flow/results/sky130hd/dwo/eco
cp build/eco/work/flow/results/sky130hd/dwo/base/2_floorplan.def build/flow/results/sky130hd/dwo/eco/6_final.def
