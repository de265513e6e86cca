# Repair after the tree removes buffers that it finds idle, the port buffers
# among them, while sign-off wants a buffer between every port and its logic.
# The net between each port and its buffer is therefore kept from repair.
# Clock ports are left to the tree.
set clock_ports {clk_smp clk_msg pclk}
set kept 0
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pins [$net getITerms]
    if {[llength $pins] != 1 || ![string match *buf* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        lappend bare $name
        continue
    }
    $net setDoNotTouch 1
    incr kept
}
utl::info FLW 941 "$kept port nets kept from repair"
if {[llength $bare] > 0} {
    utl::warn FLW 942 "[llength $bare] ports without a single buffer: [lrange $bare 0 9]"
}
