# Port delays count from the mean clock arrival at the registers, which the
# constraints can only find once the tree exists, so they are read again here.
set ::clock_tree_built 1
source $::env(DWO_SDC)

# port hold against the chip's clock at the target insertion
# The chip clocks its side of every port at the target insertion, later than
# this block's tree, so each output has to hold past the mean arrival by the
# difference. Hold repair is given that difference at the fast corner, with
# the target scaled by the tree's own ratio of fast to slow insertion, which
# also covers the slow corner since the repair's delay cells scale alike.
# Sign-off keeps the 0 ns budget from the mean arrival.
set outside_targets {clk_smp 4.0 clk_msg 4.5 pclk 5.0}
set output_groups {
    clk_smp {cor_ready obuf_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
        scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
    clk_msg {trk_ready scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}
    pclk {apb_* scan_out[22] scan_out[23]}
}
foreach {clock patterns} $output_groups {
    set slow [mean_clock_arrival $clock slow]
    set fast [mean_clock_arrival $clock fast]
    set gap [expr {$fast * ([dict get $outside_targets $clock] / $slow - 1.0)}]
    set outputs [get_ports -filter "direction == output" $patterns]
    set_output_delay {*}[at_mean_arrival $clock] -min [expr {-$gap}] $outputs
    utl::info FLW 931 [format "%s outputs hold %.3f ns past the mean arrival at the fast corner" $clock $gap]
}

if {[info exists ::env(DWO_SHIFT_REMOVAL)]} {
    source [file join [file dirname [info script]] shift_removal.tcl]
}
source [file join [file dirname [info script]] chip_inputs.tcl]
source [file join [file dirname [info script]] reset_routes.tcl]
source [file join [file dirname [info script]] padding.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
