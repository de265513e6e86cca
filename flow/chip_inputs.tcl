if {![llength [info procs ::at_mean_arrival]]} { source /opt/signoff/sdc.tcl }

# port setup against the chip's clock at the target insertion
# The chip launches every input from its registers at the target insertion,
# later than this block's tree, so an input has less time than its budget from
# the mean arrival. Each input's maximum delay gets the difference at the slow
# corner, which is stricter than needed at the fast one, and its minimum delay
# stays at the mean arrival for hold. Sign-off keeps the budgets from the mean
# arrival alone. The difference depends on the parasitics of the tree, so it is
# set again after global routing.
set chip_targets {clk_smp 4.0 clk_msg 4.5 pclk 5.0}
set chip_inputs {
    clk_smp 6.35 {cor_valid cor_channel[*] cor_lag[*] cor_i[*] cor_q[*] cor_epoch[*]}
    clk_smp 4.4 {obuf_ready}
    clk_msg 12.2 {trk_valid trk_channel[*] trk_bit trk_epoch[*]}
    pclk 16.0 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
}
set ::clock_tree_built 1
foreach {clock budget patterns} $chip_inputs {
    set mean [mean_clock_arrival $clock slow]
    if {$mean <= 0.0} { utl::error FLW 933 "no clock tree arrival for $clock" }
    set gap [expr {max(0.0, [dict get $chip_targets $clock] - $mean)}]
    set_input_delay {*}[at_mean_arrival $clock] -max [expr {$budget + $gap}] [get_ports $patterns]
    utl::info FLW 932 [format "%s inputs %.3f ns later than the mean arrival at the slow corner" $clock $gap]
}
