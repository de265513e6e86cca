set scan_enable_port scan_en
set cell_prefix sky130_fd_sc_hd__

# Every plain flop takes its scan twin with the same drive (dfrtp_1 becomes
# sdfrtp_1, edfxtp_1 sedfxtp_1). The pins differ in number, so each flop is
# rebuilt under its own name rather than swapped in place.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp "^${cell_prefix}(e?df\[a-z\]+)_(\[0-9\]+)\$" $master -> kind drive]} continue
    set scan_master [$db findMaster ${cell_prefix}s${kind}_$drive]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "no scan twin for $master"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
utl::info FLW 912 "$swapped flops swapped for scan flops"
