# floorplan geometry in um, shared by the macro and pin scripts

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_width 683.1
set sram_height 416.54

# delay line, two rows of three at the south-west
set west_channel 40.0
set south_strip 60.0
set read_channel 120.0
set macro_gap 60.0

# Macro top edges sit 0.8 um above a multiple of 6.9 um, where the router
# reached the SRAM pins without overflow at the mouths of the channels.
proc macro_top_on_grid {y direction} {
    set steps [expr {($y - 0.8) / 6.9}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * 6.9 + 0.8}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_llx [expr {[$core_box xMin] / double($dbu)}]
set core_lly [expr {[$core_box yMin] / double($dbu)}]
set core_urx [expr {[$core_box xMax] / double($dbu)}]
set core_ury [expr {[$core_box yMax] / double($dbu)}]
set die_box [$block getDieArea]
set die_urx [expr {[$die_box xMax] / double($dbu)}]
set die_ury [expr {[$die_box yMax] / double($dbu)}]

set lower_top [macro_top_on_grid [expr {$core_lly + $south_strip + $sram_height}] up]
set lower_bottom [expr {$lower_top - $sram_height}]
set upper_top [macro_top_on_grid [expr {$lower_top + $read_channel + $sram_height}] up]
set upper_bottom [expr {$upper_top - $sram_height}]
set delay_line_west [expr {$core_llx + $west_channel}]
set delay_line_east [expr {$delay_line_west + 3 * $sram_width + 2 * $macro_gap}]

# message store, a row along the north edge flush with the east edge
set store_top [macro_top_on_grid $core_ury down]
set store_bottom [expr {$store_top - $sram_height}]
set store_east $core_urx
set store_west [expr {$store_east - 3 * $sram_width - 2 * $macro_gap}]
