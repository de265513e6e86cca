# functional ECO on a routed database, as a stage of its own
# ECO_START names the routed database and its SDC, ECO_PATCH the edit list
# of scripts/eco_patch.py. The result is 6_1_fill of this variant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { utl::error FLW 951 "no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 952 "no instance $name" }
    return $inst
}

proc patch_net {kind name} {
    if {$kind eq "old"} { return [find_net $name] }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    return $net
}

# cells of the start keep their places in legalization, firm ones included
proc lock_cells {cells} {
    foreach inst $cells {
        set status [$inst getPlacementStatus]
        if {$status ne "FIXED" && $status ne "LOCKED"} {
            set ::held_status([$inst getName]) $status
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_cells {cells} {
    foreach inst $cells {
        if {[info exists ::held_status([$inst getName])]} {
            $inst setPlacementStatus $::held_status([$inst getName])
        }
    }
    array unset ::held_status
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# every cell that is placed now stays where it is
set start_cells {}
set start_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    lappend start_cells $inst
    dict set start_names [$inst getName] 1
}
remove_fillers
global_route -start_incremental

# new registers and gates, each at the mean place of its nets
set touched {}
set added {}
foreach entry [concat $eco_registers $eco_cells] {
    lassign $entry name master_name x y pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 953 "no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach {pin kind net_name} $pins {
        set net [patch_net $kind $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    lappend added $inst
}

# changed registers take their new cones
set orphans {}
foreach entry $eco_reconnect {
    lassign $entry name pin kind net_name
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [patch_net $kind $net_name]
    $iterm connect $net
    dict set touched [$net getName] $net
    if {$old ne "NULL"} { lappend orphans [$old getName] }
}

# gates left without a load are removed, back to the first net that still has one
set removed 0
set removed_names {}
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set loaded 1 }
    }
    if {$loaded} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend orphans [[$iterm getNet] getName] }
        }
        lappend removed_names [$inst getName]
        odb::dbInst_destroy $inst
        incr removed
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}

# new registers enter the chain of their domain after a routed flop
foreach entry $eco_scan {
    lassign $entry unit previous following
    set link [[[find_inst $previous] findITerm Q] getNet]
    set scan_in [[find_inst $following] findITerm SCD]
    set net $link
    foreach name $unit {
        set inst [find_inst $name]
        [$inst findITerm SCD] connect $net
        dict set touched [$net getName] $net
        set net [[$inst findITerm Q] getNet]
    }
    $scan_in disconnect
    $scan_in connect $net
    dict set touched [$net getName] $net
    dict set touched [$link getName] $link
}
utl::info FLW 954 "[llength $added] cells added, $removed removed, [llength $eco_scan] chain insertions"
set listing [open $::env(REPORTS_DIR)/eco_removed.txt w]
puts $listing [join [lsort $removed_names] \n]
close $listing

# only the new cells move in legalization
set start_cells [lmap inst [$block getInsts] {
    expr {[dict exists $start_names [$inst getName]] ? $inst : [continue]}
}]
lock_cells $start_cells
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
unlock_cells $start_cells

# slew, load and hold on the nets that the ECO touched; the cells and other
# nets of 1.1 are held, so repair only sizes new cells and buffers new nets
estimate_parasitics -placement
set before [llength [$block getInsts]]
foreach inst $start_cells { $inst setDoNotTouch 1 }
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
# The placement estimate read the new long nets 25% short of the routed
# extraction, so repair aims well inside the limits.
repair_design -slew_margin 40 -cap_margin 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap
foreach inst $start_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
utl::info FLW 955 "[expr {[llength [$block getInsts]] - $before}] buffers from repair"
lock_cells $start_cells
detailed_placement
unlock_cells $start_cells

# wires of every net whose pins changed or moved are routed again
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 956 "[dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# antennas, with the flow's margin, then fill
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    incr rounds
}
# Last violations, from the extracted wires: the placement estimate missed a
# few routed nets of the ECO (0.82 ns of slew on one against 0.75), so they
# are repaired once more and routed again, with 1.1's cells and nets held.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set before_names {}
foreach inst [$block getInsts] {
    dict set before_names [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
foreach inst $start_cells { $inst setDoNotTouch 1 }
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
repair_design -slew_margin $::env(SLEW_MARGIN)
foreach inst $start_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
lock_cells $start_cells
detailed_placement
unlock_cells $start_cells
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_names $name] && [dict get $before_names $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 957 "[dict size $rerouted] nets routed again after the repair on extracted wires"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
