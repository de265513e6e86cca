set delay_line_pattern {*u_delay_line*}
set store_pattern {*u_msg_store*}

source [file join [file dirname [info script]] geometry.tcl]

proc find_srams {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set delay_line [find_srams $sram_master $delay_line_pattern]
set store [find_srams $sram_master $store_pattern]
if {[llength $delay_line] != 6 || [llength $store] != 3} {
    utl::error FLW 901 "expected 6 delay-line and 3 store SRAMs, found [llength $delay_line] ($delay_line_pattern) and [llength $store] ($store_pattern)"
}

# delay line
# The lower row (N) and the upper row (FS) turn their dout1 faces to the read
# channel between them. Banks 0 to 2 go in the lower row from west to east.
for {set column 0} {$column < 3} {incr column} {
    set x [expr {$delay_line_west + $column * ($sram_width + $macro_gap)}]
    place_macro -macro_name [lindex $delay_line $column] -location [list $x $lower_bottom] -orientation R0 -exact
    place_macro -macro_name [lindex $delay_line [expr {$column + 3}]] -location [list $x $upper_bottom] -orientation MX -exact
}

# message store, port 0 facing south onto the clk_msg strip
for {set column 0} {$column < 3} {incr column} {
    set x [expr {$store_west + $column * ($sram_width + $macro_gap)}]
    place_macro -macro_name [lindex $store $column] -location [list $x $store_bottom] -orientation R0 -exact
}

foreach name [concat $delay_line $store] {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# channel blockages
# Soft blockages keep global placement out of the channels between macros,
# whose mouths carry the SRAM address and control wires. Repair and legalizing
# may still use them.
set channels [list \
    [list $core_llx $lower_bottom $delay_line_west $upper_top] \
]
for {set gap 0} {$gap < 2} {incr gap} {
    set x0 [expr {$delay_line_west + ($gap + 1) * $sram_width + $gap * $macro_gap}]
    set x1 [expr {$x0 + $macro_gap}]
    lappend channels [list $x0 $lower_bottom $x1 $lower_top] [list $x0 $upper_bottom $x1 $upper_top]
    set x0 [expr {$store_west + ($gap + 1) * $sram_width + $gap * $macro_gap}]
    lappend channels [list $x0 $store_bottom [expr {$x0 + $macro_gap}] $store_top]
}
foreach box $channels {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setSoft
}
