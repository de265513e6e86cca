#!/bin/sh
# usage: sram_views.sh OUT_DIR
# Run-time copies of the SRAM views: the LEF gains an antenna gate area on each
# input pin, and the Liberty loses the 0.04 ns transition limit of the address
# and mask pins, which no cell meets. Release 1.1's layout reads the copy without
# a limit on them, as it was built. Release 1.3 reads a second copy that holds
# them to 0.5 ns, the library's default for its other inputs.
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

# addr0, wmask0 and addr1; any other count means the library has changed
sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' "$views/lib/${name}_TT_1p8V_25C.lib" > "$out/${name}_TT_1p8V_25C_pin_limit.lib.new"
test "$(grep -c 'max_transition : 0.5 ;' "$out/${name}_TT_1p8V_25C_pin_limit.lib.new")" -eq 3
update "$out/${name}_TT_1p8V_25C_pin_limit.lib.new" "$out/${name}_TT_1p8V_25C_pin_limit.lib"
