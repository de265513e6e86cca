# timing view and abstract of the routed block, one corner a session
# With several corners loaded, the fast view took the slow corner's
# clock-to-output and hid hold misses at the top, so each corner is written
# from a session of its own.
set corner $::env(DWO_VIEW_CORNER)
set results $::env(DWO_RESULTS)
set handoff $::env(DWO_HANDOFF)

read_db $results/6_final.odb
foreach library $::env(DWO_VIEW_LIBS) {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(DWO_SDC)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# the model carries the tree's insertion, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dwo_$corner -cell_name dwo $handoff/dwo_$corner.lib

if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $handoff/dwo.lef
}
