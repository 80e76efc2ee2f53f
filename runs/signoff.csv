name,figure,value
dba,bench_map_latency_cycles,1870
dba,cell_area_um2,372795
dba,core_area_um2,4.43295e+06
dba,die_area_um2,4.45466e+06
dba,excepted_endpoints,188
dba,exceptions,11
dba,hold_slack_ns,0.116071
dba,max_delays_ns,12.86
dba,period_ns,12.86
dba,power_mw,75.0086
dba,setup_slack_ns,1.04096
dba,synth_cells,18854
dba,timed_endpoints,43604
dba,wire_length_um,2.08213e+06
dba_eco,bench_map_latency_cycles,1870
dba_eco,cell_area_um2,374936
dba_eco,core_area_um2,4.43295e+06
dba_eco,die_area_um2,4.45466e+06
dba_eco,excepted_endpoints,188
dba_eco,exceptions,11
dba_eco,hold_slack_ns,0.116001
dba_eco,max_delays_ns,12.86
dba_eco,period_ns,12.86
dba_eco,power_mw,75.0281
dba_eco,setup_slack_ns,1.03991
dba_eco,synth_cells,18928
dba_eco,timed_endpoints,43636
dba_eco,wire_length_um,2.12309e+06
dba_finish,bench_map_latency_cycles,1870
dba_finish,cell_area_um2,380288
dba_finish,core_area_um2,4.43295e+06
dba_finish,die_area_um2,4.45466e+06
dba_finish,excepted_endpoints,188
dba_finish,exceptions,11
dba_finish,hold_slack_ns,0.116031
dba_finish,max_delays_ns,12.86
dba_finish,period_ns,12.86
dba_finish,power_mw,75.4141
dba_finish,setup_slack_ns,1.03989
dba_finish,synth_cells,18928
dba_finish,timed_endpoints,43636
dba_finish,wire_length_um,2.12897e+06
dba_metal,bench_map_latency_cycles,1870
dba_metal,cell_area_um2,380288
dba_metal,core_area_um2,4.43295e+06
dba_metal,die_area_um2,4.45466e+06
dba_metal,excepted_endpoints,188
dba_metal,exceptions,11
dba_metal,hold_slack_ns,0.116031
dba_metal,max_delays_ns,12.86
dba_metal,period_ns,12.86
dba_metal,power_mw,75.4155
dba_metal,setup_slack_ns,1.03989
dba_metal,synth_cells,18805
dba_metal,timed_endpoints,43636
dba_metal,wire_length_um,2.12919e+06
