source /opt/signoff/sdc.tcl

# clocks
# clk_smp is stopped between occultations and has no clock in this mode
create_clock -name clk_msg -period 24.437 [get_ports clk_msg]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.7 [get_clocks clk_msg]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# idle: clk_smp stopped low with its domain held in reset
set_case_analysis 0 [get_ports clk_smp]
set_case_analysis 0 [get_ports rst_smp_n]

# test controls
# functional operation: no scan shift, resets come through the synchronizers
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# tracking link, north
set msg [at_mean_arrival clk_msg]
set trk_in [get_ports {trk_valid trk_channel[*] trk_bit trk_epoch[*]}]
set_input_delay {*}$msg -max 12.2 $trk_in
set_input_delay {*}$msg -min 0.0 $trk_in
set_output_delay {*}$msg -max 12.2 [get_ports trk_ready]
set_output_delay {*}$msg -min 0.0 [get_ports trk_ready]

# apb, north
set apb [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 16.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 16.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# scan chains, 40% of the period of their domain
set scan_chains {clk_smp {0 15} clk_msg {16 21} pclk {22 23}}
foreach {clock range} $scan_chains {
    if {$clock eq "clk_smp"} continue
    set period [get_property [get_clocks $clock] period]
    set edge [at_mean_arrival $clock]
    for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} {
        set_input_delay {*}$edge -max [expr {0.4 * $period}] [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$edge -max [expr {0.4 * $period}] [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

# The reset of clk_smp clears every flop that drives these outputs, and the
# clk_smp chains end on flops with a reset, so all of them stay low.
set smp_range [dict get $scan_chains clk_smp]
for {set chain [lindex $smp_range 0]} {$chain <= [lindex $smp_range 1]} {incr chain} {
    set_case_analysis 0 [get_ports "scan_out\[$chain\]"]
}
set_case_analysis 0 [get_ports {cor_ready obuf_valid obuf_channel[*] obuf_lag[*] obuf_i[*] obuf_q[*] obuf_epoch[*] obuf_last obuf_status[*]}]

# resets
# rst_msg_n and presetn are asynchronous. Each clears its own domain's reset
# chain and sets the first stage of the partner monitor in the crossing ends
# of its partner domains, and its removal is left to those flops. The route to
# each monitor is bounded by 8.0 ns, the bound from which K is derived. The
# release to the flops of a domain is timed from the last stage of its chain.
set_input_delay {*}$msg 0.0 [get_ports rst_msg_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
set_max_delay -ignore_clock_latency 24.437 -from [get_ports {rst_msg_n presetn}]
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_msg_n presetn}] \
    -to [get_pins {*monitor.first*/SET_B *monitor.echo_block*/SET_B}]
set_false_path -hold -from [get_ports {rst_msg_n presetn}]

# clock crossings
# pclk to clk_msg carries the configuration mirror (dwo_cdc_mirror), whose
# held bus is qualified by a synchronized toggle, and the restart request and
# echo of its ends, bounded by one clk_msg period.
set_max_delay -ignore_clock_latency 24.437 -from [get_clocks pclk] -to [get_clocks clk_msg]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_msg]

# clk_msg to pclk carries the status mirror, the configuration acknowledge and
# the restart request and echo of the mirror ends, bounded by one clk_msg period.
set_max_delay -ignore_clock_latency 24.437 -from [get_clocks clk_msg] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_msg] -to [get_clocks pclk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# transitions
# The SRAM Liberty limits its address and mask pins to 0.04 ns, the largest
# slew of its tables (0.00125 to 0.04 ns), which no driver here meets. These
# pins are held to 0.5 ns instead, the library's default for its other inputs.
# STA takes no limit on a pin, so the flow reads a copy of the Liberty with
# 0.5 ns on them, and their routed slew is reported by make sram-slew. Above
# 0.04 ns their setup and hold come from the edge of the tables.
set_max_transition 0.75 [current_design]
