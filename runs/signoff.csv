name,figure,value
dba,bench_map_latency_cycles,1870
dba,cell_area_um2,369531
dba,core_area_um2,4.19765e+06
dba,die_area_um2,4.21886e+06
dba,excepted_endpoints,188
dba,exceptions,10
dba,hold_slack_ns,0.132768
dba,max_delays_ns,12.86
dba,period_ns,12.86
dba,power_mw,88.0194
dba,setup_slack_ns,1.01178
dba,synth_cells,18832
dba,timed_endpoints,25812
dba,wire_length_um,2.0987e+06
