# usage: gatesyn tools/synth.tcl OUT_DIR SDC SOURCES...
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8

# libraries
set lib_ref $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $lib_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $lib_ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $lib_ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Scan and enable flops are left to the layout flow, which swaps plain flops
# for their scan twins after the floorplan.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__dlclkp*
}

# registers keep their names and polarity for the equivalence and rtl checks
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

read_rtl -top dwo $sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -goal speed -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/dwo.v
