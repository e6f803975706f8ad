name,figure,value
foulard_hdm,bench_soft_symbols_per_cycle,3.7037
foulard_hdm,bench_window_end_ns,4147.52
foulard_hdm,bench_window_start_ns,2227.62
foulard_hdm,cell_area_um2,14117.2
foulard_hdm,core_area_um2,61629.7
foulard_hdm,die_area_um2,63837.5
foulard_hdm,excepted_endpoints,152338
foulard_hdm,exceptions,19
foulard_hdm,hold_slack_ns,0.005596
foulard_hdm,max_delays_ns,10.7407
foulard_hdm,period_ns,0.7407
foulard_hdm,power_mw,195.639
foulard_hdm,setup_slack_ns,0.014811
foulard_hdm,synth_cells,73286
foulard_hdm,timed_endpoints,96989
foulard_hdm,wire_length_um,933943
