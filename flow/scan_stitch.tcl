# chains by clock domain, numbered as the shift constraints number the ports
set chains {clk_smp {0 15} clk_msg {16 21} pclk {22 23}}
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_patterns {*.first$* {*.first\[*}}
set sync_middle_patterns {*.middle$* {*.middle\[*}}
set scan_cells {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}
set row_bin 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dangling $input }
    }
    odb::dbNet_destroy $net
}

# tail flops clear to 0 in reset and drive no port, so an idle domain holds its scan output low
proc good_tail {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return 0 }
    set driver [net_driver [$reset getNet]]
    if {$driver ne "NULL" && [string match *conb* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set q [[$inst findITerm Q] getNet]
    return [expr {$q eq "NULL" || [llength [$q getBTerms]] == 0}]
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $scan_cells {
        if {[string match $pattern $master]} {
            dict lappend flops [clock_port [$inst findITerm CLK]] $inst
            break
        }
    }
}
foreach domain [dict keys $flops] {
    if {![dict exists $chains $domain]} {
        utl::error FLW 921 "[llength [dict get $flops $domain]] scan flops clocked from '$domain', which has no chains"
    }
}

# Each synchronizer's first stage is chained straight into its second stage,
# and a middle stage on into its last one, so no stage but the last drives
# anything but the next flop, and none ends a chain. A first stage without a
# lone successor shifts its own data input.
proc lone_successor {inst members} {
    set loads {}
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL"} {
        foreach iterm [$q getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
    }
    set next [lindex $loads 0]
    if {[llength $loads] == 1 && [[$next getMTerm] getName] eq "D" && [lsearch -exact $members [$next getInst]] >= 0} {
        return [$next getInst]
    }
    return ""
}

proc matches_any {inst patterns} {
    # the database keeps the brackets of bus bits escaped (first\[0\])
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set units {}
set paired {}
set unpaired 0
dict for {domain members} $flops {
    set first_stages [lmap inst $members {expr {[matches_any $inst $sync_first_patterns] ? $inst : [continue]}}]
    foreach inst $first_stages {
        set next [lone_successor $inst $members]
        if {$next eq ""} {
            [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
            dict set paired $inst {}
            incr unpaired
            continue
        }
        set unit [list $inst $next]
        while {[matches_any $next $sync_middle_patterns]} {
            set next [lone_successor $next $members]
            if {$next eq ""} {
                utl::warn FLW 925 "middle stage [[lindex $unit end] getName] has no lone successor"
                break
            }
            lappend unit $next
        }
        foreach stage $unit { dict set paired $stage $unit }
        dict lappend units $domain $unit
    }
    foreach inst $members {
        if {![dict exists $paired $inst]} { dict lappend units $domain [list $inst] }
    }
}

proc unit_x {unit} { expr {[tcl::mathop::+ {*}[lmap inst $unit {lindex [$inst getLocation] 0}]] / [llength $unit]} }
proc unit_y {unit} { expr {[tcl::mathop::+ {*}[lmap inst $unit {lindex [$inst getLocation] 1}]] / [llength $unit]} }

# serpentine through bins of rows, upward or downward
proc snake {units bin direction} {
    set bins {}
    foreach unit $units {
        dict lappend bins [expr {int([unit_y $unit] / $bin)}] $unit
    }
    set keys [lsort -integer [dict keys $bins]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set order {}
    set flip 0
    foreach key $keys {
        set row [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} [dict get $bins $key]]
        if {$flip} { set row [lreverse $row] }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    return $order
}

# chains by location
# A domain's units are cut into vertical stripes of equal flop count, one a
# chain. Each chain runs north through the west half of its stripe and back
# south through the east half, so both ends lie near the south pins.
dict for {domain range} $chains {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set members [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} [dict get $units $domain]]
    set total [tcl::mathop::+ {*}[lmap unit $members {llength $unit}]]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set target [expr {round(double($total) * ($chain + 1) / $count)}]
        set end $start
        set taken [tcl::mathop::+ 0 {*}[lmap unit [lrange $members 0 [expr {$start - 1}]] {llength $unit}]]
        while {$end < [llength $members] && $taken < $target} {
            incr taken [llength [lindex $members $end]]
            incr end
        }
        set stripe [lrange $members $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $stripe] / 2}]
        set order [concat \
            [snake [lrange $stripe 0 [expr {$half - 1}]] [expr {$row_bin * $dbu}] up] \
            [snake [lrange $stripe $half end] [expr {$row_bin * $dbu}] down]]

        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {[good_tail [lindex [lindex $order $index] end]]} break
        }
        if {$index < 0} {
            utl::warn FLW 922 "chain [expr {$first + $chain}] has no flop with a reset that can end it"
        } else {
            set tail [lindex $order $index]
            set order [concat [lreplace $order $index $index] [list $tail]]
        }

        set port [expr {$first + $chain}]
        set in_term [$block findBTerm "$scan_in_port\[$port\]"]
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$scan_in_port\[$port\]"]
            $in_term connect $net
        }
        set length 0
        foreach unit $order {
            foreach inst $unit {
                [$inst findITerm SCD] connect $net
                set net [output_net $inst Q "scan_${port}_$length"]
                incr length
            }
        }
        set out_term [$block findBTerm "$scan_out_port\[$port\]"]
        set old [$out_term getNet]
        if {$old ne "NULL"} {
            $out_term disconnect
            remove_dangling $old
        }
        $out_term connect $net
        utl::info FLW 923 "chain $port of $domain: $length flops"
    }
}
utl::info FLW 924 "$unpaired synchronizer first stages without a lone successor are left out of the chains"
