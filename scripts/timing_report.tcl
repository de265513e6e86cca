# usage: LAYOUT_DEF=X.def [SPEF=X.spef] openroad -no_init -exit scripts/timing_report.tcl
set lane_update_pattern {*u_lane.accumulator*}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]

set root [pwd]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $root/build/flow/views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/${sram_master}_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef
read_def $::env(LAYOUT_DEF)
set routed [info exists ::env(SPEF)]
set ::clock_tree_built $routed
read_sdc $sdc_file
source $platform/setRC.tcl
if {$routed} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# slack by path group at ss
puts "\ngroup              endpoints  failing  wns       tns"
foreach group [list {*}[lmap clock [all_clocks] {get_name $clock}] asynchronous] {
    set paths [find_timing_paths -path_group $group -group_path_count 1000000 -endpoint_path_count 1]
    set wns inf
    set tns 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < $wns} { set wns $slack }
        if {$slack < 0} { set tns [expr {$tns + $slack}]; incr failing }
    }
    if {![llength $paths]} continue
    puts [format "%-18s %9d  %7d  %-9.3f %-9.3f" $group [llength $paths] $failing $wns $tns]
}
foreach side {max min} {
    puts "\nworst $side paths"
    foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        puts [format "  %-8.3f %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# the lane accumulator update, read, add and write in one clk_smp cycle
set lane_pins [get_pins -quiet -hierarchical $lane_update_pattern/D]
if {[llength $lane_pins]} {
    puts "\nlane update path ([llength $lane_pins] accumulator flops)"
    report_checks -to $lane_pins -format full_clock_expanded -fields {fanout cap slew} -digits 3
} else {
    puts "\nno flop matches $lane_update_pattern"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
