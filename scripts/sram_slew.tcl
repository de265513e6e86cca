# usage: LAYOUT_DEF=X.def SPEF=X.spef [PENDING=tb/pending] openroad -no_init -exit scripts/sram_slew.tcl
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_pins {addr0 addr1 wmask0}
set pin_count 198
set table_edge 0.04
set limit 0.5
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "tb/pending"}]

set root [pwd]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $root/build/flow/views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
    puts "FAIL sram pin slew: no routed parasitics (SPEF)"
    exit 1
}
read_spef $::env(SPEF)

# address and mask pins of every macro
set slews {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *]] {
    set bus [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
    if {$bus ni $sram_pins} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver [expr {[llength $drivers] ? [get_full_name [lindex $drivers 0]] : "-"}]
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin] $driver]
}
set slews [lsort -real -decreasing -index 0 $slews]

set failures {}
if {[llength $slews] != $pin_count} {
    lappend failures "[llength $slews] address and mask pins, not $pin_count"
}
set unset [lsearch -all -inline -real -index 0 $slews 0.0]
if {[llength $unset]} {
    lappend failures "[llength $unset] pins have no slew, first [lindex $unset 0 1]"
}
set over_edge 0
set over_limit 0
foreach entry $slews {
    if {[lindex $entry 0] > $table_edge} { incr over_edge }
    if {[lindex $entry 0] > $limit} { incr over_limit }
}
if {$over_limit} {
    lappend failures "$over_limit pins above the limit of $limit ns"
}

puts "\nslew (ns)  pin  driver"
foreach entry [lrange $slews 0 9] {
    puts [format "%.3f  %s  %s" {*}$entry]
}
lassign [lindex $slews 0] worst worst_pin
puts [format "\nsram pins %d, worst slew %.3f ns at %s, ss_100C_1v60" [llength $slews] $worst $worst_pin]
puts "above $table_edge ns (the tables' largest slew) $over_edge, above $limit ns (the limit) $over_limit"

# Pins above the tables' edge stand only under a row of the pending list that
# reads "sram_pin_slew  X.XXX ns  reason", with the worst slew at most X.
set row {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^sram_pin_slew\s} $line]} { set row $line }
    }
    close $channel
}
if {$row ne "" && ![regexp {^sram_pin_slew\s+(\d+\.\d+) ns\s+\S} $row -> allowed]} {
    lappend failures "the row sram_pin_slew of $pending_file does not read 'sram_pin_slew  X.XXX ns  reason'"
} elseif {$over_edge && $row eq ""} {
    lappend failures "$over_edge pins above $table_edge ns, and $pending_file has no row sram_pin_slew"
} elseif {$over_edge && $worst > $allowed} {
    lappend failures [format "worst slew %.3f ns, above the %.3f ns of the row sram_pin_slew" $worst $allowed]
} elseif {!$over_edge && $row ne ""} {
    lappend failures "$pending_file lists sram_pin_slew, but no pin is above $table_edge ns"
}

if {[llength $failures]} {
    puts "FAIL sram pin slew: [join $failures {; }]"
    exit 1
}
puts [format "PASS sram pin slew: worst %.3f ns, %d of %d pins above %s ns%s" $worst $over_edge [llength $slews] \
    $table_edge [expr {$over_edge ? " (pending: sram_pin_slew)" : ""}]]
