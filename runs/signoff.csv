name,figure,value
dwo,bench_ingest_stalls,0
dwo,bench_replay_cycles,356
dwo,bench_span_latency_epochs,26
dwo,bench_stop_cycles,47832
dwo,bench_stops_msg,141
dwo,bench_stops_pclk,144
dwo,bench_stops_smp,151
dwo,cell_area_um2,1.08246e+06
dwo,core_area_um2,6.38195e+06
dwo,design_power_mw,69.1267
dwo,die_area_um2,6.4896e+06
dwo,excepted_endpoints,2190
dwo,exceptions,34
dwo,hold_slack_ns,0.12026
dwo,max_delays_ns,82.212
dwo,period_ns,9.775
dwo,power_mw,141.127
dwo,setup_slack_ns,0.068662
dwo,synth_cells,76747
dwo,timed_endpoints,124619
dwo,wire_length_um,4.86422e+06
dwo-eco,bench_ingest_stalls,0
dwo-eco,bench_replay_cycles,356
dwo-eco,bench_span_latency_epochs,26
dwo-eco,bench_stop_cycles,47832
dwo-eco,bench_stops_msg,141
dwo-eco,bench_stops_pclk,144
dwo-eco,bench_stops_smp,151
dwo-eco,cell_area_um2,1.06163e+06
dwo-eco,core_area_um2,6.38195e+06
dwo-eco,die_area_um2,6.4896e+06
dwo-eco,excepted_endpoints,2190
dwo-eco,exceptions,34
dwo-eco,hold_slack_ns,0.115635
dwo-eco,max_delays_ns,82.212
dwo-eco,period_ns,9.775
dwo-eco,power_mw,216.01
dwo-eco,setup_slack_ns,0.786744
dwo-eco,synth_cells,75870
dwo-eco,timed_endpoints,124379
dwo-eco,wire_length_um,4.74776e+06
