name,figure,value
dba,bench_map_latency_cycles,1870
dba,cell_area_um2,375292
dba,core_area_um2,4.43295e+06
dba,die_area_um2,4.45466e+06
dba,excepted_endpoints,188
dba,exceptions,11
dba,hold_slack_ns,0.112443
dba,max_delays_ns,12.86
dba,period_ns,12.86
dba,power_mw,50.0921
dba,setup_slack_ns,0.732847
dba,synth_cells,19017
dba,timed_endpoints,43828
dba,wire_length_um,2.05691e+06
dba_finish,bench_map_latency_cycles,1870
dba_finish,cell_area_um2,380559
dba_finish,core_area_um2,4.43295e+06
dba_finish,die_area_um2,4.45466e+06
dba_finish,excepted_endpoints,188
dba_finish,exceptions,11
dba_finish,hold_slack_ns,0.112483
dba_finish,max_delays_ns,12.86
dba_finish,period_ns,12.86
dba_finish,power_mw,50.4811
dba_finish,setup_slack_ns,0.732847
dba_finish,synth_cells,19017
dba_finish,timed_endpoints,43828
dba_finish,wire_length_um,2.06315e+06
