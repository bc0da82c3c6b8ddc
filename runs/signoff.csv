name,figure,value
sbf_antenna,bench_dropped_samples,0
sbf_antenna,bench_load_taps_per_lane,30
sbf_antenna,cell_area_um2,8016.94
sbf_antenna,core_area_um2,21557.9
sbf_antenna,die_area_um2,22845.1
sbf_antenna,excepted_endpoints,0
sbf_antenna,exceptions,4
sbf_antenna,hold_slack_ns,0.009442
sbf_antenna,period_ns,1
sbf_antenna,power_mw,48.065
sbf_antenna,setup_slack_ns,0.07191
sbf_antenna,synth_cells,55671
sbf_antenna,timed_endpoints,31934
sbf_antenna,wire_length_um,298694
sbf_top,bench_dropped_samples,0
sbf_top,bench_load_taps_per_lane,30
sbf_top,cell_area_um2,2843.39
sbf_top,core_area_um2,220764
sbf_top,die_area_um2,222939
sbf_top,excepted_endpoints,418
sbf_top,exceptions,19
sbf_top,hold_slack_ns,0.009198
sbf_top,max_delays_ns,1
sbf_top,period_ns,1
sbf_top,power_mw,389.147
sbf_top,setup_slack_ns,0.025928
sbf_top,synth_cells,14844
sbf_top,timed_endpoints,26701
sbf_top,wire_length_um,203148
