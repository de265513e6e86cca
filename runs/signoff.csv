name,figure,value
dwo,bench_ingest_stalls,0
dwo,bench_replay_cycles,355
dwo,bench_span_latency_epochs,26
dwo,bench_stop_cycles,47832
dwo,bench_stops_msg,141
dwo,bench_stops_pclk,140
dwo,bench_stops_smp,154
dwo,cell_area_um2,1.05569e+06
dwo,core_area_um2,6.38195e+06
dwo,die_area_um2,6.4896e+06
dwo,excepted_endpoints,3558
dwo,exceptions,32
dwo,hold_slack_ns,0.10476
dwo,max_delays_ns,74.212
dwo,period_ns,9.775
dwo,power_mw,217.333
dwo,setup_slack_ns,0.991409
dwo,synth_cells,74991
dwo,timed_endpoints,124259
dwo,wire_length_um,4.64175e+06
