# input setup from the target insertion, with the tree's global-route parasitics
estimate_parasitics -global_routing
source [file join [file dirname [info script]] chip_inputs.tcl]
source [file join [file dirname [info script]] reset_routes.tcl]
global_route -start_incremental
# buffer removal is left out, since it takes the buffers off input ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_buffer_removal
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# slew of the nets that repair after global routing left
# Sign-off's extraction at ss put one hold buffer's net 34% above the flow's
# estimate (0.775 ns against 0.578 ns), so these nets are repaired once more
# with a wider margin.
if {[info exists ::env(DWO_ROUTE_SLEW_MARGIN)]} {
    global_route -start_incremental
    repair_design -slew_margin $::env(DWO_ROUTE_SLEW_MARGIN)
    source [file join [file dirname [info script]] padding.tcl]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# the SRAM views carry antenna gate areas on their inputs, so their nets are repaired too
repair_antennas -iterations 5 -ratio_margin 30
