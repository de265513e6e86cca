# constraints of one mode, written out whole for the top
set results $::env(DWO_RESULTS)
set mode $::env(DWO_MODE)

read_db $results/6_final.odb
# the SRAM view too, so that its derates name its cells
foreach library $::env(DWO_VIEW_LIBS) {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(DWO_ROOT)/constraints/$mode.sdc
write_sdc $::env(DWO_HANDOFF)/dwo_$mode.sdc
