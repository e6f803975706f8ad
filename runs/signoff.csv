name,figure,value
foulard_hdm,bench_soft_symbols_per_cycle,3.7037
foulard_hdm,bench_window_end_ns,4147.52
foulard_hdm,bench_window_start_ns,2227.62
foulard_hdm,cell_area_um2,13939.8
foulard_hdm,core_area_um2,61629.7
foulard_hdm,die_area_um2,63837.5
foulard_hdm,excepted_endpoints,229462
foulard_hdm,exceptions,21
foulard_hdm,hold_slack_ns,0.004873
foulard_hdm,max_delays_ns,10.7407
foulard_hdm,period_ns,0.7407
foulard_hdm,power_mw,195.731
foulard_hdm,setup_slack_ns,0.014909
foulard_hdm,synth_cells,73748
foulard_hdm,timed_endpoints,97614
foulard_hdm,wire_length_um,912083
foulard_hdm_1v2,bench_soft_symbols_per_cycle,3.7037
foulard_hdm_1v2,bench_window_end_ns,4147.52
foulard_hdm_1v2,bench_window_start_ns,2227.62
foulard_hdm_1v2,cell_area_um2,14177.5
foulard_hdm_1v2,core_area_um2,61629.7
foulard_hdm_1v2,die_area_um2,63837.5
foulard_hdm_1v2,excepted_endpoints,229447
foulard_hdm_1v2,exceptions,21
foulard_hdm_1v2,hold_slack_ns,0.008326
foulard_hdm_1v2,max_delays_ns,10.7407
foulard_hdm_1v2,period_ns,0.7407
foulard_hdm_1v2,power_mw,196.059
foulard_hdm_1v2,setup_slack_ns,0.019739
foulard_hdm_1v2,synth_cells,73590
foulard_hdm_1v2,timed_endpoints,97611
foulard_hdm_1v2,wire_length_um,936170
