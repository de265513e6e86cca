# Repair after the tree removes buffers that it finds idle, the port buffers
# among them, while sign-off wants a buffer between every port and its logic.
# Each port's buffer is therefore kept from repair, which may still buffer
# the wire to it. Clock ports are left to the tree, and reset ports to
# repair, which delays them for removal in shift, where the tester drives
# them past their synchronizers.
set left_ports {clk_smp clk_msg pclk rst_smp_n rst_msg_n presetn}
set kept 0
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in $left_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pins [$net getITerms]
    if {[llength $pins] != 1 || ![string match *buf* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        lappend bare $name
        continue
    }
    [[lindex $pins 0] getInst] setDoNotTouch 1
    incr kept
}
utl::info FLW 941 "$kept port buffers kept from repair"
if {[llength $bare] > 0} {
    utl::info FLW 942 "[llength $bare] ports meet no single buffer and are left to repair: [lrange $bare 0 9]"
}
