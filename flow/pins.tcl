# a revision that drops in for a release takes that release's pins as they are
if {[info exists ::env(DWO_PIN_PLAN)]} {
    source [file join [file dirname [info script]] pin_plan.tcl]
    return
}

set west_ports {cor_*}
set east_ports {obuf_*}
set north_ports {trk_* apb_*}
set south_ports {clk_smp clk_msg pclk rst_smp_n rst_msg_n presetn test_mode scan_en scan_in* scan_out*}

source [file join [file dirname [info script]] geometry.tcl]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# correlator bank on the west edge, level with the ingest logic above the delay line
set y0 [expr {$upper_top + 20}]
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:$y0-[expr {$y0 + 200}]

# data buffer on the east edge, in the middle of the lane band
set middle [expr {($upper_top + $store_bottom) / 2}]
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:[expr {$middle - 150}]-[expr {$middle + 150}]

# tracking link and bus on the north edge, west of the store
set x1 [expr {$store_west - 40}]
set_io_pin_constraint -pin_names [port_names $north_ports] -region top:[expr {$core_llx + 40}]-$x1

# clocks, resets and test on the south edge, east of the delay line
set x0 [expr {$delay_line_east + 40}]
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:$x0-[expr {$x0 + 600}]
