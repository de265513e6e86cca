# usage: LAYOUT_DEF=X.def [SPEF=X.spef] openroad -no_init -exit scripts/target_timing.tcl
# The scan inputs are left out, since functional mode holds scan_en low.
set targets {clk_smp 4.0 clk_msg 4.5 pclk 5.0}
set port_groups {
    cor  {cor_*}
    obuf {obuf_*}
    trk  {trk_*}
    apb  {apb_*}
    scan {scan_out*}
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

# outside clocks at the target insertion
# The constraints source the mean-arrival helper themselves, so a copy without
# that line is read, and each port delay then counts from a virtual clock whose
# source latency is the target. The helper is sourced here only for its mean
# clock arrival.
source /opt/signoff/sdc.tcl
proc at_mean_arrival {clock} {
    set outside outside_$clock
    if {![llength [get_clocks -quiet $outside]]} {
        create_clock -name $outside -period [get_property [get_clocks $clock] period]
    }
    return [list -clock $outside]
}
set sdc_text [read [set channel [open $sdc_file]]]
close $channel
set sdc_copy [file join [file dirname $::env(LAYOUT_DEF)] target_timing.sdc]
set channel [open $sdc_copy w]
puts $channel [regsub -line {^source .*/signoff/sdc\.tcl$} $sdc_text ""]
close $channel
set ::clock_tree_built 1
read_sdc $sdc_copy
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
} else {
    estimate_parasitics -placement
}

# target insertion by corner
# The targets are given at the slow corner. The chip's tree is built from the
# same clock buffers, so at the fast corner each target is scaled by the ratio
# of this block's own mean insertion at the fast corner to that at the slow one.
set corner_targets {}
puts "\nclock    mean slow  mean fast  ratio  target slow  target fast"
foreach {clock target} $targets {
    set slow [mean_clock_arrival $clock slow]
    set fast [mean_clock_arrival $clock fast]
    if {$slow <= 0.0} { error "no clock tree arrival for $clock" }
    set ratio [expr {$fast / $slow}]
    dict set corner_targets slow $clock $target
    dict set corner_targets fast $clock [expr {$target * $ratio}]
    puts [format "%-8s %-10.3f %-10.3f %-6.3f %-12.2f %.2f" $clock $slow $fast $ratio $target [dict get $corner_targets fast $clock]]
}

# worst slack of each port group
# Every port of a group that has inputs or outputs must have a path, and no
# slack may be negative.
set failures 0
puts "\nports  corner  setup in  setup out  hold in  hold out"
foreach {group patterns} $port_groups {
    set ports [get_ports $patterns]
    set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
    set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
    foreach corner {slow fast} {
        dict for {clock latency} [dict get $corner_targets $corner] {
            set_clock_latency -source $latency [get_clocks outside_$clock]
        }
        set row [list $group $corner]
        foreach side {max min} {
            foreach {kind ends} [list in [list -from $inputs] out [list -to $outputs]] {
                set members [expr {$kind eq "in" ? $inputs : $outputs}]
                if {![llength $members]} { lappend row "-"; continue }
                set paths [find_timing_paths {*}$ends -path_delay $side -corner $corner -group_path_count 1]
                if {![llength $paths]} {
                    lappend row "none"
                    incr failures
                    continue
                }
                set slack [get_property [lindex $paths 0] slack]
                lappend row [format %.3f $slack]
                if {$slack < 0.0} { incr failures }
            }
        }
        puts [format "%-6s %-7s %-9s %-10s %-8s %s" {*}$row]
    }
}

if {$failures} {
    puts "FAIL port timing against the target insertion: $failures negative or missing"
    exit 1
}
puts "PASS port timing against the target insertion, every slack positive"
