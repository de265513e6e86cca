name,figure,value
dwo,bench_ingest_stalls,0
dwo,bench_replay_cycles,356
dwo,bench_span_latency_epochs,26
dwo,bench_stop_cycles,47824
dwo,bench_stops_msg,141
dwo,bench_stops_pclk,144
dwo,bench_stops_smp,151
dwo,cell_area_um2,1.05926e+06
dwo,core_area_um2,6.38195e+06
dwo,die_area_um2,6.4896e+06
dwo,excepted_endpoints,2094
dwo,exceptions,34
dwo,hold_slack_ns,0.114163
dwo,max_delays_ns,82.212
dwo,period_ns,9.775
dwo,power_mw,215.125
dwo,setup_slack_ns,1.04127
dwo,synth_cells,75089
dwo,timed_endpoints,124169
dwo,wire_length_um,4.83422e+06
