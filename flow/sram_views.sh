#!/bin/sh
# usage: sram_views.sh OUT_DIR
# Run-time copies of the SRAM views: the LEF gains an antenna gate area on each
# input pin, and the Liberty loses the 0.04 ns transition limit that no cell meets.
# A copy is only replaced when it changes, since a newer view makes the flow
# start again from the floorplan.
set -e
out=$1
name=sky130_sram_2kbyte_1rw1r_32x512_8
views=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

update() {
  if cmp -s "$1" "$2"; then rm -f "$1"; else mv "$1" "$2"; fi
}

sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' "$views/lef/$name.lef" > "$out/$name.lef.new"
update "$out/$name.lef.new" "$out/$name.lef"
sed '/max_transition *: *0\.04 *;/d' "$views/lib/${name}_TT_1p8V_25C.lib" > "$out/${name}_TT_1p8V_25C.lib.new"
update "$out/${name}_TT_1p8V_25C.lib.new" "$out/${name}_TT_1p8V_25C.lib"
