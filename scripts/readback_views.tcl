# usage: [VIEWS=DIR] [VIEW_CORNER=ss_100C_1v60|ff_n40C_1v95] [SDC=X.sdc] [READBACK_OUT=DIR] openroad -no_init -exit scripts/readback_views.tcl
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/flow/handoff"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss_100C_1v60"}]
set out [expr {[info exists ::env(READBACK_OUT)] ? $::env(READBACK_OUT) : "build/readback"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set width 3120.0
set height 2080.0
set targets {clk_smp 4.0 clk_msg 4.5 pclk 5.0}
set fast_ratios {clk_smp 0.408 clk_msg 0.430 pclk 0.432}
set port_groups {
    cor   {cor_*}
    obuf  {obuf_*}
    trk   {trk_*}
    apb   {apb_*}
    scan  {scan_in* scan_out*}
    reset {rst_smp_n rst_msg_n presetn}
}
set untimed {test_mode scan_en apb_pready apb_paddr[0] apb_paddr[1]}
set lister [file join [file dirname [info script]] gds_pin_list.py]

file mkdir $out
set failures 0
proc verdict {ok text} {
    upvar failures failures
    puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr failures }
}
proc finish {} {
    upvar failures failures
    puts [expr {$failures ? "READBACK FAIL: $failures checks failed" : "READBACK PASS"}]
    exit [expr {$failures ? 1 : 0}]
}
foreach file [list $views/dwo.lef $views/dwo.gds $views/dwo_$corner.lib $sdc_file] {
    if {![file exists $file]} { verdict 0 "missing $file"; finish }
}

# abstract
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $views/dwo.lef
set master [[ord::get_db] findMaster dwo]
if {$master eq "NULL"} { verdict 0 "no macro dwo in $views/dwo.lef"; finish }
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set size [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
verdict [expr {$size eq [list $width $height]}] "abstract $size um"

set lef_pins {}
set directions {}
foreach mterm [$master getMTerms] {
    dict set directions [$mterm getName] [$mterm getIoType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend lef_pins [$mterm getName] [list [[$box getTechLayer] getName] \
                {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / $dbu}]}]]
        }
    }
}
set shapes 0
dict for {name boxes} $lef_pins { incr shapes [llength $boxes] }
puts "      [dict size $lef_pins] pins with $shapes shapes in the abstract"

# pins by edge
# Each shape is counted on the edge that it touches, and a signal pin must
# touch exactly one edge.
set edges {}
set off_edge {}
dict for {name boxes} $lef_pins {
    set group [expr {$name in {VDD VSS} ? $name : [regsub {(_.*|\[.*)$} $name ""]}]
    set sides {}
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set side [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $height ? "north" : "inside"}]
        if {$side ni $sides} { lappend sides $side }
        set along [expr {$side in {west east} ? [list $y0 $y1] : [list $x0 $x1]}]
        set key [list $side $group $layer]
        if {![dict exists $edges $key]} { dict set edges $key [list {} 0 {*}$along] }
        lassign [dict get $edges $key] names count low high
        if {$name ni $names} { lappend names $name }
        dict set edges $key [list $names [incr count] [expr {min($low, [lindex $along 0])}] [expr {max($high, [lindex $along 1])}]]
    }
    if {$name ni {VDD VSS} && ([llength $sides] != 1 || $sides eq "inside")} { lappend off_edge "$name {$sides}" }
}
puts "\nedge   group    layer  pins  shapes  span along the edge (um)"
foreach key [lsort -index 0 [dict keys $edges]] {
    lassign [dict get $edges $key] names count low high
    puts [format "%-6s %-8s %-6s %4d  %6d  %.3f to %.3f" {*}$key [llength $names] $count $low $high]
}
verdict [expr {![llength $off_edge]}] "[llength $off_edge] signal pins not on exactly one edge [lrange $off_edge 0 2]"

# GDS pins against the abstract
if {[catch {exec $::env(PYTHON_EXE) $lister $views/dwo.gds dwo 2>@1} listing]} {
    verdict 0 "GDS pins not read: [lindex [split $listing \n] end]"
    finish
}
set gds_box {}
set gds_pins {}
set gds_other {}
foreach line [split $listing \n] {
    switch -- [lindex $line 0] {
        bbox { set gds_box [lrange $line 1 end] }
        pin { dict lappend gds_pins [lindex $line 1] [lrange $line 2 end] }
        default { if {$line ne ""} { lappend gds_other $line } }
    }
}
verdict [expr {$gds_box eq [list 0.000 0.000 [format %.3f $width] [format %.3f $height]]}] "GDS outline $gds_box"
verdict [expr {![llength $gds_other]}] "[llength $gds_other] pin shapes or labels of the GDS unnamed, stray or not drawn [lrange $gds_other 0 2]"
set missing {}
dict for {name boxes} $lef_pins {
    set drawn [expr {[dict exists $gds_pins $name] ? [dict get $gds_pins $name] : {}}]
    foreach box $boxes {
        if {$box ni $drawn} { lappend missing "$name $box" }
    }
}
verdict [expr {![llength $missing]}] "[llength $missing] pin shapes of the abstract not drawn in the GDS with their name [lrange $missing 0 2]"
set extra {}
dict for {name boxes} $gds_pins {
    set abstract [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : {}}]
    foreach box $boxes {
        if {$box ni $abstract} { lappend extra "$name $box" }
    }
}
verdict [expr {![llength $extra]}] "[llength $extra] pin shapes of the GDS not in the abstract with their name [lrange $extra 0 2]"

# timing view against the abstract
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
read_liberty $views/dwo_$corner.lib
set lib_directions {}
foreach pin [get_lib_pins */dwo/*] { dict set lib_directions [get_name $pin] [get_property $pin direction] }
set lib_names [dict keys $lib_directions]
set buses [lsort -unique [lmap name $lib_names {expr {[regexp {^(\w+)\[} $name -> bus] ? $bus : [continue]}}]]
set lib_names [lmap name $lib_names {expr {$name in $buses ? [continue] : $name}}]
set signal_pins [lmap name [dict keys $lef_pins] {expr {$name in {VDD VSS} ? [continue] : $name}}]
set only_lef [lmap name $signal_pins {expr {$name in $lib_names ? [continue] : $name}}]
set only_lib [lmap name $lib_names {expr {$name in $signal_pins ? [continue] : $name}}]
verdict [expr {![llength $only_lef] && ![llength $only_lib]}] \
    "[llength $lib_names] pins in the timing view, [llength $only_lef] only in the abstract [lrange $only_lef 0 2], [llength $only_lib] only in the timing view [lrange $only_lib 0 2]"
set turned {}
foreach name $signal_pins {
    if {![dict exists $lib_directions $name]} continue
    if {[string tolower [dict get $directions $name]] ne [dict get $lib_directions $name]} {
        lappend turned "$name [dict get $directions $name]/[dict get $lib_directions $name]"
    }
}
verdict [expr {![llength $turned]}] "[llength $turned] pins with another direction in the timing view [lrange $turned 0 2]"

# a top with the block's ports as its own
set widths {}
foreach name $signal_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        if {![dict exists $widths $bus] || $bit > [dict get $widths $bus]} { dict set widths $bus $bit }
        dict set kinds $bus [dict get $directions $name]
    } else {
        dict set widths $name -1
        dict set kinds $name [dict get $directions $name]
    }
}
set channel [open $out/chip_top.v w]
puts $channel "module chip_top ([join [dict keys $widths] {, }]);"
dict for {name top} $widths {
    set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
    puts $channel "  [expr {[dict get $kinds $name] eq "OUTPUT" ? "output" : "input"}] $range$name;"
}
puts $channel "  dwo u_dwo ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $out/chip_top.v
link_design chip_top

# budgets of the block's constraints, counted from the chip's clock
# The port delays of the constraints count from the block's own mean clock
# arrival. Here each one counts from a virtual clock whose source latency is
# the target insertion of the chip's tree, and the block's clock pins see the
# clock at zero, as the port timing of the layout was closed.
proc at_mean_arrival {clock} {
    set outside outside_$clock
    if {![llength [get_clocks -quiet $outside]]} {
        create_clock -name $outside -period [get_property [get_clocks $clock] period]
    }
    return [list -clock $outside]
}
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel

# Statements that name pins, cells or library cells inside the block can't
# apply at the top, and the timing view leaves them out too, so they are
# dropped here with any statement that uses a variable that they set. Every
# other statement must read without a warning.
set kept {}
set dropped {}
set dropped_variables {}
set statement ""
foreach line [split $sdc_text \n] {
    append statement $line \n
    if {[regexp {\\$} $line] || ![info complete $statement]} continue
    set text [string trim $statement]
    set statement ""
    if {[regexp {^source .*/signoff/sdc\.tcl$} $text]} continue
    set inside [regexp {\[get_(pins|cells|nets|lib_cells)\M} $text]
    foreach variable $dropped_variables {
        if {[string first "\$$variable" $text] >= 0} { set inside 1 }
    }
    if {$inside} {
        regexp {^\S+} $text command
        lappend dropped $command
        if {[regexp {^set\s+(\w+)\s} $text -> variable]} { lappend dropped_variables $variable }
        continue
    }
    append kept $text \n
}
if {[string trim $statement] ne ""} {
    verdict 0 "constraints end inside a statement: [string range [string trim $statement] 0 60]"
    finish
}
set channel [open $out/budgets.sdc w]
puts -nonewline $channel $kept
close $channel
puts "\n      [llength $dropped] statements of the constraints name objects inside the block and are left out: [lsort -unique $dropped]"

# The derates of the constraints also scale the model's arcs. That matches
# the flat timing of the routed block with its extracted parasitics.
set ::clock_tree_built 1
sta::redirect_string_begin
set read_error [catch {read_sdc $out/budgets.sdc} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
set complaints [lmap line [split $sdc_messages \n] {expr {[regexp {WARNING|ERROR} $line] ? $line : [continue]}}]
if {$read_error} { lappend complaints $message }
verdict [expr {![llength $complaints]}] "[llength $complaints] warnings or errors reading the budgets [lrange $complaints 0 2]"
if {$read_error} finish

puts "\nclock    corner         target"
dict for {clock target} $targets {
    if {[string match ff* $corner]} { set target [expr {$target * [dict get $fast_ratios $clock]}] }
    set_clock_latency -source $target [get_clocks outside_$clock]
    puts [format "%-8s %-14s %.2f" $clock $corner $target]
}

# worst slack of each port group
puts "\nports  setup in  setup out  hold in  hold out"
set negative {}
foreach {group patterns} $port_groups {
    set ports [get_ports $patterns]
    set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
    set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
    set row [list $group]
    foreach side {max min} {
        foreach ends [list [list -from $inputs] [list -to $outputs]] {
            set value "-"
            if {[llength [lindex $ends 1]]} {
                # one path comes back for each clock, so the worst is picked here
                set paths [find_timing_paths {*}$ends -path_delay $side -group_path_count 1]
                if {[llength $paths]} {
                    set path [lindex [lsort -real -index 0 [lmap one $paths {list [get_property $one slack] $one}]] 0 1]
                    set value [format %.3f [get_property $path slack]]
                    set port [expr {[lindex $ends 0] eq "-from" ? [get_property $path startpoint] : [get_property $path endpoint]}]
                    if {$value < 0} { lappend negative "[get_full_name $port] ([expr {$side eq "max" ? "setup" : "hold"}] $value)" }
                }
            }
            lappend row $value
        }
    }
    puts [format "%-6s %-9s %-10s %-8s %s" {*}$row]
}
verdict [expr {![llength $negative]}] "[llength $negative] worst paths with negative slack against the target insertion [lrange $negative 0 3]"

# every other port has a timed path
set clocks [lmap clock [all_clocks] {expr {[llength [get_property $clock sources]] ? [get_full_name [get_property $clock sources]] : [continue]}}]
set bare {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in $untimed} continue
    set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {![llength [find_timing_paths $ends $port -path_delay max -group_path_count 1]]} { lappend bare $name }
}
verdict [expr {![llength $bare]}] "[llength $bare] ports without a timed path [lrange $bare 0 4]"
finish
