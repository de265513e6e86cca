# usage: RUN=SIGNOFF_RUN_DIR OUT=DIR openroad -no_init -exit -threads 4 scripts/power/split.tcl
if {[catch {

foreach name {RUN OUT PDK_ROOT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set run $::env(RUN)
set out $::env(OUT)
file mkdir $out

# the sign-off power check's own inputs
set spef $run/parasitics/tt_025C_1v80.spef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $run/power/macro0.lib
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

proc plain {object} { string map {\\ {}} [get_full_name $object] }
proc activity_key {pin} { string map {\\ {} / .} [get_full_name $pin] }

proc write_power {file instances} {
    set table [open $file w]
    foreach inst $instances {
        puts $table [join [list [plain $inst] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}

# as annotated, to compare with the run's own table
set leaves [sta::network_leaf_instances]
write_power $out/base.tsv $leaves
puts "instances [llength $leaves]"

# Pins of the registers and macros, by role. Each pin is set again from the
# run's activity array, never from the timer's echo of it.
set macros [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
set targets [concat [all_registers -cells] $macros]
set clock_pins {}
set port1_pins {}
set other_pins {}
foreach inst $targets {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set key [activity_key $pin]
        if {![info exists ::so::activity($key)]} { error "no activity for $key" }
        if {[get_property [$pin liberty_port] is_clock]} {
            lappend clock_pins $pin
            if {[get_property $pin lib_pin_name] eq "clk1"} { lappend port1_pins $pin }
        } else {
            lappend other_pins $pin
        }
    }
}
puts "registers and macros [llength $targets], clock pins [llength $clock_pins], other pins [llength $other_pins]"

proc set_still {pins} {
    foreach pin $pins { sta::set_power_pin_activity $pin 0 [lindex $::so::activity([activity_key $pin]) 1] }
}
proc set_annotated {pins} {
    foreach pin $pins { sta::set_power_pin_activity $pin {*}$::so::activity([activity_key $pin]) }
}

# clock pins alone, then without the macros' second port, then all but the clock pins
set_still $other_pins
write_power $out/clock_pins.tsv $targets
set_still $port1_pins
write_power $out/port0.tsv $targets
set_annotated $clock_pins
set_annotated $other_pins
set_still $clock_pins
write_power $out/data_pins.tsv $targets
set_annotated $clock_pins

# Domains traced from the clock ports in the functional mode. The periods
# play no part in the tracing.
foreach port {clk_smp clk_msg pclk} { create_clock -name $port -period 10 [get_ports $port] }
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The power view makes the macros' read arcs combinational, which would carry
# the clock on into the read data's logic.
set_disable_timing $macros
set domains [open $out/domains.tsv w]
set placed 0
foreach clock [all_clocks] {
    foreach inst [all_registers -cells -clock $clock] {
        puts $domains "register\t[plain $inst]\t[get_name $clock]"
        incr placed
    }
}
# the timer lists no macro among the registers of a clock
foreach inst $macros {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ne "clk0"} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} { error "[plain $inst] clk0 has clocks {[lmap clock $clocks { get_name $clock }]}" }
        puts $domains "register\t[plain $inst]\t[get_name [lindex $clocks 0]]"
        incr placed
    }
}
if {$placed != [llength $targets]} { error "$placed of [llength $targets] registers and macros have a clock" }

# cells other than registers and macros that pass a clock on
foreach inst $targets { set target([plain $inst]) 1 }
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    set name [plain [$pin instance]]
    if {[info exists target($name)]} continue
    foreach clock [get_property $pin clocks] { dict set passes $name [get_name $clock] 1 }
}
dict for {name clocks} $passes { puts $domains "clock\t$name\t[join [lsort [dict keys $clocks]] ,]" }
close $domains

} message]} { puts "ERROR: $message"; exit 1 }
puts "split done"
