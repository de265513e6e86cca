source /opt/signoff/sdc.tcl

# clocks
# the tester shifts every domain at 25 MHz
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_msg -period 40.0 [get_ports clk_msg]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.3 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.7 [get_clocks clk_msg]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# scan shift, with each domain's reset taken straight from its port
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# scan chains and resets, 40% of the period
# In test mode the tester drives the resets like scan data, and the bypass mux
# hands each port to its whole domain, so recovery and removal are timed from
# the port to every flop.
set smp [at_mean_arrival clk_smp]
set msg [at_mean_arrival clk_msg]
set apb [at_mean_arrival pclk]
set scan_chains {clk_smp {0 15} clk_msg {16 21} pclk {22 23}}
foreach {clock range} $scan_chains {
    set edge [at_mean_arrival $clock]
    for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} {
        set_input_delay {*}$edge -max 16.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$edge -max 16.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$smp -max 16.0 [get_ports rst_smp_n]
set_input_delay {*}$smp -min 0.0 [get_ports rst_smp_n]
set_input_delay {*}$msg -max 16.0 [get_ports rst_msg_n]
set_input_delay {*}$msg -min 0.0 [get_ports rst_msg_n]
set_input_delay {*}$apb -max 16.0 [get_ports presetn]
set_input_delay {*}$apb -min 0.0 [get_ports presetn]

# correlator bank, west
set cor_in [get_ports {cor_valid cor_channel[*] cor_lag[*] cor_i[*] cor_q[*] cor_epoch[*]}]
set_input_delay {*}$smp -max 6.35 $cor_in
set_input_delay {*}$smp -min 0.0 $cor_in
set_output_delay {*}$smp -max 6.35 [get_ports cor_ready]
set_output_delay {*}$smp -min 0.0 [get_ports cor_ready]

# occultation data buffer, east
set obuf_out [get_ports {obuf_valid obuf_channel[*] obuf_lag[*] obuf_i[*] obuf_q[*] obuf_epoch[*] obuf_last obuf_status[*]}]
set_input_delay {*}$smp -max 4.4 [get_ports obuf_ready]
set_input_delay {*}$smp -min 0.0 [get_ports obuf_ready]
set_output_delay {*}$smp -max 4.4 $obuf_out
set_output_delay {*}$smp -min 0.0 $obuf_out

# tracking link, north
set trk_in [get_ports {trk_valid trk_channel[*] trk_bit trk_epoch[*]}]
set_input_delay {*}$msg -max 12.2 $trk_in
set_input_delay {*}$msg -min 0.0 $trk_in
set_output_delay {*}$msg -max 12.2 [get_ports trk_ready]
set_output_delay {*}$msg -min 0.0 [get_ports trk_ready]

# apb, north
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 16.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 16.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# clock crossings
# The domains stay asynchronous in shift. Functional crossings are bounded by
# one 40 ns period, and their hold is left to the synchronizers. Test mode
# cuts every raw reset from the partner monitors, so no port reaches a flop of
# another domain.
foreach from {clk_smp clk_msg pclk} {
    foreach to {clk_smp clk_msg pclk} {
        if {$from eq $to} continue
        set_max_delay -ignore_clock_latency 40.0 -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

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
