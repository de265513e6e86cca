# Flat timing of the hand-off netlist, one corner a session, as the chip reads it.
# usage: NETLIST=dwo.v SPEF=dwo.spef SDC=dwo_func.sdc LIB_CORNER=ss_100C_1v60 \
#            openroad -no_init -exit scripts/flat_timing.tcl
# Prints the number of monitor set pins under the 8.0 ns reset bound, the worst
# path of that bound, and the worst setup and hold path of every path group.
# Exits 1 on a missing input, a missing bound or a negative slack.
foreach name {NETLIST SPEF SDC LIB_CORNER} {
    if {![info exists ::env($name)]} { puts "FAIL flat timing: $name is not set"; exit 1 }
}
foreach name {NETLIST SPEF SDC} {
    if {![file readable $::env($name)]} { puts "FAIL flat timing: $::env($name) is missing"; exit 1 }
}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set views [pwd]/build/flow/views
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(LIB_CORNER).lib
foreach lib [list $cell_lib $views/${sram_master}_TT_1p8V_25C.lib] {
    if {![file readable $lib]} { puts "FAIL flat timing: $lib is missing"; exit 1 }
    read_liberty $lib
}
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef
read_verilog $::env(NETLIST)
link_design dwo
set ::clock_tree_built 1
# Read the parasitics before the constraints, so that at_mean_arrival picks
# its reference register from the extracted arrival, and again after them,
# as sign-off does. Read after, the pick rests on a netlist without wires.
read_spef $::env(SPEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set failed 0
set resets [get_ports {rst_smp_n rst_msg_n presetn}]
set pins [get_pins -quiet {*monitor.first*/SET_B *monitor.echo_block*/SET_B}]
puts "set pins: [llength $pins]"
if {[llength $pins] == 0} { puts "FAIL flat timing: no monitor set pin"; set failed 1 }
set paths [find_timing_paths -path_delay max -from $resets -to $pins -group_path_count 1]
if {[llength $paths] == 0} {
    puts "FAIL flat timing: no path of the reset bound"
    set failed 1
} else {
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "reset bound: worst %s to %s, slack %.3f ns" \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $slack]
    if {$slack < 0} { set failed 1 }
}
# the worst endpoint of every path group, setup then hold
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 1 -format end
}
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts [format "worst setup slack %.3f ns, worst hold slack %.3f ns" $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} { set failed 1 }
if {$failed} { puts "FAIL flat timing"; exit 1 }
puts "PASS flat timing: every path group and the reset bound met"
