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

# the SRAM views carry antenna gate areas on their inputs, so their nets are repaired too
repair_antennas -iterations 5 -ratio_margin 30
