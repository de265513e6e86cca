# usage: LAYOUT_DEF=X.def [SPEF_SLOW=X.spef SPEF_FAST=X.spef] openroad -no_init -exit scripts/clock_report.tcl
set targets {clk_smp 4.0 clk_msg 4.5 pclk 5.0}
set skew_limits {clk_smp 0.6 clk_msg 0.7 pclk 0.8}
set port_groups {
    cor  clk_smp {cor_*}
    obuf clk_smp {obuf_*}
    trk  clk_msg {trk_*}
    apb  pclk    {apb_*}
}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]

set root [pwd]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $root/build/flow/views
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} { read_liberty -corner $corner $views/${sram_master}_TT_1p8V_25C.lib }
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
} else {
    estimate_parasitics -placement
}

# insertion delay and skew at the registers, by clock and corner
report_clock_latency -digits 3

proc latency_range {pins clock corner} {
    set low {}
    set high {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key name at edge
                if {$name ne $clock || $at ne $corner || $edge ne "rise"} continue
                set time [sta::time_sta_ui $time]
                if {$side eq "min"} { lappend low $time } else { lappend high $time }
            }
        }
    }
    if {![llength $low]} { return {} }
    list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

proc mean_arrival {pins clock corner} {
    set times {}
    foreach pin $pins {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $found $clock $corner]} { lappend times [sta::time_sta_ui [dict get $found $clock $corner]] }
    }
    if {![llength $times]} { return {} }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}

# Insertion and skew are read from each register's arrival midway between
# early and late, as the tree delivers it. The early-to-late range also holds
# the 5% derates, which the timing checks apply with common-path credit, and
# is listed for reference only.
proc midway_range {pins clock corner} {
    set times {}
    foreach pin $pins {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $found $clock $corner]} { lappend times [sta::time_sta_ui [dict get $found $clock $corner]] }
    }
    if {![llength $times]} { return {} }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

puts "\nclock    corner  registers  min      max      skew     target  skew limit  derated min  derated max"
set failures 0
dict for {clock target} $targets {
    set pins [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]]
    foreach corner {slow fast} {
        set range [midway_range $pins $clock $corner]
        if {![llength $range]} { puts [format "%-8s %-7s none" $clock $corner]; incr failures; continue }
        lassign $range low high
        lassign [latency_range $pins $clock $corner] early late
        set skew [expr {$high - $low}]
        set ok [expr {$high <= $target && $skew <= [dict get $skew_limits $clock]}]
        if {!$ok} { incr failures }
        puts [format "%-8s %-7s %9d  %-8.3f %-8.3f %-8.3f %-7.2f %-11.2f %-12.3f %-12.3f %s" $clock $corner [llength $pins] \
            $low $high $skew $target [dict get $skew_limits $clock] $early $late [expr {$ok ? "" : "over"}]]
    }
}

# the SRAM clock pins against their domain
puts "\nsram clock pin                                   clock    slow     fast"
foreach inst [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    foreach pin_name {clk0 clk1} {
        set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
        if {![llength $pin]} continue
        foreach clock [dict keys $targets] {
            set slow [mean_arrival $pin $clock slow]
            if {![llength $slow]} continue
            set fast [mean_arrival $pin $clock fast]
            puts [format "%-48s %-8s %-8.3f %-8.3f" [get_full_name $pin] $clock [lindex $slow 0] [lindex $fast 0]]
        }
    }
}

# mean arrival at each port group's registers, beside the target insertion
puts "\nports  clock    registers  slow     fast     target"
foreach {group clock patterns} $port_groups {
    set ports [get_ports $patterns]
    set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
    set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
    set cells {}
    if {[llength $inputs]} {
        foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
            lappend cells [get_full_name [[get_property $path endpoint] instance]]
        }
    }
    if {[llength $outputs]} {
        foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
            lappend cells [get_full_name [[get_property $path startpoint] instance]]
        }
    }
    set clock_pins {}
    foreach cell [lsort -unique $cells] {
        set pin [get_pins -quiet $cell/CLK]
        if {[llength $pin]} { lappend clock_pins $pin }
    }
    set slow [mean_arrival $clock_pins $clock slow]
    set fast [mean_arrival $clock_pins $clock fast]
    if {![llength $slow]} { puts [format "%-6s %-8s none" $group $clock]; continue }
    puts [format "%-6s %-8s %9d  %-8.3f %-8.3f %-6.2f" $group $clock [lindex $slow 1] [lindex $slow 0] [lindex $fast 0] [dict get $targets $clock]]
}
puts [expr {$failures ? "\n$failures clocks over their insertion or skew limit" : "\nall clocks within their insertion and skew limits"}]
if {$failures} { exit 1 }
