# reset routes to the partner monitors, 0.5 ns inside their bound
# The routed extraction put the longest of these routes 0.3 ns past the
# estimate of global routing, so repair aims at 7.5 ns. Sign-off keeps the
# bound of 8.0 ns.
set_max_delay -ignore_clock_latency 7.5 -from [get_ports {rst_smp_n rst_msg_n presetn}] \
    -to [get_pins {*monitor.first*/SET_B *monitor.echo_block*/SET_B}]
