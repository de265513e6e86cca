# failing endpoints behind the routed WNS
# They are listed before the constraints are read again below, so that they
# cover the same paths as the final report's slack. Each endpoint appears
# once, with its worst path at either corner.
set slack_file $::env(REPORTS_DIR)/6_slack.rpt
set path_limit 20000
set out [open $slack_file w]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $paths] >= $path_limit} {
        puts $out "$check endpoints below zero: more than $path_limit"
        continue
    }
    set worst [dict create]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack >= 0} continue
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
        dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
    }
    puts $out "$check endpoints below zero: [dict size $worst]"
    dict for {endpoint entry} $worst {
        puts $out [format "  %.4f %s %s" [lindex $entry 0] [lindex $entry 1] $endpoint]
    }
}
close $out

# The flow leaves test_mode and scan_en free, which leaves every scan enable
# pin without a path, so the checks below read the constraints again with
# both controls held as in functional mode.
set report_file $::env(REPORTS_DIR)/6_checks.rpt
set scratch_file $::env(REPORTS_DIR)/6_check_setup.log

set test_free [info exists ::env(DWO_TEST_FREE)]
if {$test_free} { unset ::env(DWO_TEST_FREE) }
set ::clock_tree_built 1
source $::env(DWO_SDC)
if {$test_free} { set ::env(DWO_TEST_FREE) 1 }

# unconstrained endpoints
# An input port that drives nothing is listed as an endpoint; it goes under
# unread inputs instead.
tee -quiet -file $scratch_file {check_setup -verbose -unconstrained_endpoints}
set endpoints {}
set unread {}
set listing 0
set scratch [open $scratch_file]
foreach line [split [read $scratch] \n] {
    if {[regexp {unconstrained endpoints} $line]} { set listing 1; continue }
    if {!$listing} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} { set listing 0; continue }
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        lappend unread $name
    } else {
        lappend endpoints $name
    }
}
close $scratch

# unrouted nets
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

set out [open $report_file w]
foreach {title names} [list "unconstrained endpoints" $endpoints "unread inputs" $unread "unrouted nets" $unrouted] {
    puts $out "$title: [llength $names]"
    foreach name $names { puts $out "  $name" }
}
close $out
puts "unconstrained endpoints [llength $endpoints], unread inputs [llength $unread], unrouted nets [llength $unrouted]"
