set feed_length 10.0

# feed
# The chip's grid meets the met5 straps at the west and east edges only, so
# each supply gets a pin at both ends of every met5 strap and nowhere else.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set reach [expr {round($feed_length * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set ends 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box getDX] < [$box getDY]} continue
            foreach side {west east} {
                if {$side eq "west" && [$box xMin] > [$die_box xMin]} continue
                if {$side eq "east" && [$box xMax] < [$die_box xMax]} continue
                set x0 [expr {$side eq "west" ? [$box xMin] : [$box xMax] - $reach}]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] $x0 [$box yMin] [expr {$x0 + $reach}] [$box yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    utl::info FLW 931 "$net_name fed at $ends met5 strap ends"
}
