# usage: LAYOUT_DEF=X.def [PICTURE=X.png [PICTURE_SCALE=UM_PER_PIXEL]] openroad -no_init -exit scripts/check_floorplan.tcl
set delay_line_pattern {*u_delay_line*}
set store_pattern {*u_msg_store*}
set sides {
    left   {cor_*}
    right  {obuf_*}
    top    {trk_* apb_*}
    bottom {clk_smp clk_msg pclk rst_smp_n rst_msg_n presetn test_mode scan_en scan_in* scan_out*}
}
set chains {clk_smp {0 15} clk_msg {16 21} pclk {22 23}}
set sync_stage_patterns {*.first$* {*.first\[*} *.middle$* {*.middle\[*}}

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set target_utilization 0.55
set halo 4.0

set def_file $::env(LAYOUT_DEF)
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : ""}]
set picture_scale [expr {[info exists ::env(PICTURE_SCALE)] ? $::env(PICTURE_SCALE) : 2.0}]
set root [pwd]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views [file join [file dirname $def_file] .. .. .. .. views]
if {![file exists $views]} { set views $root/build/flow/views }
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc verdict {ok text} {
    upvar failures failures
    puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr failures }
}
proc um {value} { upvar dbu dbu; expr {$value / $dbu} }

# flow settings
set settings {}
set config [open $root/flow/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
verdict [expr {[dict get $settings MIN_ROUTING_LAYER] eq "met1" && [dict get $settings MAX_ROUTING_LAYER] eq "met4"}] \
    "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
verdict [expr {[dict get $settings MIN_CLK_ROUTING_LAYER] in {met1 met2 met3 met4}}] \
    "clock layers from [dict get $settings MIN_CLK_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
verdict [expr {[dict get $settings CORNERS] eq "slow fast"}] "corners [dict get $settings CORNERS]"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
verdict [expr {abs($width / $height - 1.5) < 0.01}] [format "die %.1f by %.1f um, aspect %.3f, %.2f mm2" $width $height [expr {$width / $height}] [expr {$width * $height / 1e6}]]
verdict [expr {$width * $height <= 7.0e6}] "die within 7 mm2"

# utilization
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *tapvpwrvgnd* [$master getName]] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match sky130_fd_sc_hd__s*df* [$master getName]]} { incr flops }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "      %d cells (%d scan flops), %.3f mm2 of cells, %.3f mm2 of macros, core %.3f mm2" \
    $cells $flops [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}]]
verdict [expr {abs($utilization - $target_utilization) <= 0.05}] [format "utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# macros
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set delay_line {}
set store {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set entry [list [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend macro_boxes [lrange $entry 2 5]
    if {[string match $delay_line_pattern [$inst getName]]} { lappend delay_line $entry }
    if {[string match $store_pattern [$inst getName]]} { lappend store $entry }
    set grid_error [expr {fmod([lindex $entry 5] - 0.8 + 1e-6, 6.9)}]
    verdict [expr {$grid_error < 0.01}] [format "%s %s, top edge %.2f um on the 6.9 um grid plus 0.8" [$inst getName] [$inst getOrient] [lindex $entry 5]]
}
verdict [expr {[llength $delay_line] == 6 && [llength $store] == 3}] "6 delay-line and 3 store macros"

set lower [lsort -real -index 2 [lmap entry $delay_line {expr {[lindex $entry 1] eq "R0" ? $entry : [continue]}}]]
set upper [lsort -real -index 2 [lmap entry $delay_line {expr {[lindex $entry 1] eq "MX" ? $entry : [continue]}}]]
verdict [expr {[llength $lower] == 3 && [llength $upper] == 3}] "delay line: lower row N, upper row FS"
if {[llength $lower] == 3 && [llength $upper] == 3} {
    set west [expr {[lindex $lower 0 2] - $core_llx}]
    verdict [expr {abs($west - 40.0) < 1.0}] [format "west channel %.1f um" $west]
    set south [expr {[lindex $lower 0 3] - $core_lly}]
    verdict [expr {$south >= 60.0 && $south < 67.0}] [format "south write strip %.1f um" $south]
    set read [expr {[lindex $upper 0 3] - [lindex $lower 0 5]}]
    verdict [expr {$read >= 120.0 && $read < 127.0}] [format "read channel %.1f um" $read]
    foreach row [list $lower $upper] {
        for {set column 0} {$column < 2} {incr column} {
            set gap [expr {[lindex $row [expr {$column + 1}] 2] - [lindex $row $column 4]}]
            verdict [expr {abs($gap - 60.0) < 1.0}] [format "gap %.1f um in a delay-line row" $gap]
        }
        verdict [expr {[lindex $row 0 2] == [lindex $lower 0 2]}] "delay-line columns aligned"
    }
}
set store [lsort -real -index 2 $store]
if {[llength $store] == 3} {
    verdict [expr {[lsearch -not -index 1 $store R0] < 0}] "store macros N"
    verdict [expr {$core_ury - [lindex $store 0 5] < 6.9}] [format "store %.1f um below the north edge" [expr {$core_ury - [lindex $store 0 5]}]]
    verdict [expr {abs($core_urx - [lindex $store 2 4]) < 0.5}] "store flush with the east edge"
}

# keep-outs: no cell inside the halo of a macro, and soft blockages in the channels
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 - $halo + 0.01 && [um [$box xMin]] < $x1 + $halo - 0.01 &&
            [um [$box yMax]] > $y0 - $halo + 0.01 && [um [$box yMin]] < $y1 + $halo - 0.01} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
verdict [expr {$soft >= 7}] "$soft soft blockages over the macro channels"

# pins
dict for {side patterns} $sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
        if {!$matched} continue
        incr count
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set edge [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
                if {$edge ne $side || $layer ni {met1 met2 met3 met4}} { lappend wrong "$name ($edge, $layer)" }
            }
        }
    }
    verdict [expr {$count > 0 && ![llength $wrong]}] "$count pins on the $side edge ($patterns) [lrange $wrong 0 4]"
}

# supply feed at the met5 strap ends
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set ends {west 0 east 0 other 0}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "other"}]
                if {[[$box getTechLayer] getName] ne "met5"} { set side other }
                dict incr ends $side
            }
        }
    }
    verdict [expr {[dict get $ends west] > 0 && [dict get $ends east] > 0 && [dict get $ends other] == 0}] "$net_name fed on met5 at $ends"
}

# scan chains
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}
proc next_in_chain {net} {
    # the scan input or port behind a net, through buffer trees that repair added
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend found [list scan $inst]
                } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf|dlybuf|inv|clkinv|bufinv)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : {}}]
}
set in_chains 0
dict for {domain range} $chains {
    lassign $range first last
    for {set port $first} {$port <= $last} {incr port} {
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        set length 0
        set foreign 0
        set end ""
        set last_inst ""
        while {1} {
            set step [next_in_chain $net]
            if {[lindex $step 0] ne "scan"} { set end $step; break }
            set inst [lindex $step 1]
            if {[clock_port [$inst findITerm CLK]] ne $domain} { incr foreign }
            incr length
            set last_inst $inst
            set net [[$inst findITerm Q] getNet]
            if {$length > 100000} break
        }
        incr in_chains $length
        set tail_sync 0
        foreach pattern $sync_stage_patterns {
            if {$last_inst ne "" && [string match $pattern [$last_inst getName]]} { set tail_sync 1 }
        }
        verdict [expr {$end eq [list port "scan_out\[$port\]"] && $foreign == 0 && !$tail_sync && $length > 0}] \
            "chain $port ($domain): $length flops, $foreign of another domain, ends at [lindex $end 1][expr {$tail_sync ? ", on a synchronizer stage" : ""}]"
    }
}
verdict [expr {$in_chains + 64 >= $flops}] "$in_chains of $flops scan flops on chains"

if {$picture ne ""} {
    save_image -resolution $picture_scale \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} $picture
    puts "      picture in $picture"
}

puts [expr {$failures ? "$failures checks failed" : "all checks passed"}]
exit [expr {$failures ? 1 : 0}]
