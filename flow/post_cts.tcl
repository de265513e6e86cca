# Port delays count from the mean clock arrival at the registers, which the
# constraints can only find once the tree exists, so they are read again here.
set ::clock_tree_built 1
source $::env(DWO_SDC)

source [file join [file dirname [info script]] padding.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
