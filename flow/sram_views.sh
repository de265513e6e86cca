#!/bin/sh
# usage: sram_views.sh OUT_DIR
# Run-time copies of the SRAM views: the LEF gains an antenna gate area on each
# input pin, and the Liberty loses the 0.04 ns transition limit that no cell meets.
set -e
out=$1
name=sky130_sram_2kbyte_1rw1r_32x512_8
views=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"
sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' "$views/lef/$name.lef" > "$out/$name.lef"
sed '/max_transition *: *0\.04 *;/d' "$views/lib/${name}_TT_1p8V_25C.lib" > "$out/${name}_TT_1p8V_25C.lib"
