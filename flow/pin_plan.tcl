# Release 1.3 drops in for release 1.2, so every signal pin takes the shape
# that 1.2's abstract has, from the list that scripts/drop_in_check.py wrote
# of it. The shapes are drawn in database units, since a centre and size
# would round half-grid edges.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set plan [open $::env(DWO_PIN_PLAN)]
set placed 0
while {[gets $plan line] >= 0} {
    if {![string match "pin *" $line]} continue
    set fields [split $line]
    set name [lindex $fields 1]
    if {[lindex $fields 3] in {POWER GROUND}} continue
    if {[llength $fields] != 9} {
        utl::error FLW 951 "pin $name has more than one shape in the plan"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 953 "the plan's pin $name is not a port of the design"
    }
    lassign [lrange $fields 4 end] layer x1 y1 x2 y2
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] {
        lappend box [expr {round($value * $units)}]
    }
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus FIRM
    incr placed
}
close $plan
utl::info FLW 952 "$placed pins placed as in [file tail $::env(DWO_PIN_PLAN)]"
