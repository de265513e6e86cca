# constraints of one mode, written out whole for the top
set results $::env(DWO_RESULTS)
set mode $::env(DWO_MODE)

read_db $results/6_final.odb
# the SRAM view too, so that its derates name its cells
foreach library $::env(DWO_VIEW_LIBS) {
    read_liberty $library
}
set ::clock_tree_built 1
# The port delays count from a register at the mean clock arrival, which the
# constraints pick when they are read, so the parasitics come first. Release
# 1.2's views were written without them and are kept as released.
if {[file tail $results] ni {base eco}} {
    read_spef $results/6_final.spef
}
read_sdc $::env(DWO_ROOT)/constraints/$mode.sdc
write_sdc $::env(DWO_HANDOFF)/dwo_$mode.sdc
