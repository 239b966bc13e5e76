name,figure,value
bfe,bench_cycles,57444
bfe,bench_line_interval_cycles,7408
bfe,bench_steady_end_ns,285012
bfe,bench_steady_start_ns,107220
bfe,cell_area_um2,1.58573e+06
bfe,core_area_um2,4.11271e+06
bfe,die_area_um2,4.20367e+06
bfe,excepted_endpoints,8
bfe,exceptions,8
bfe,hold_slack_ns,0.051052
bfe,max_delays_ns,18
bfe,period_ns,8
bfe,power_mw,193.062
bfe,setup_slack_ns,0.138027
bfe,synth_cells,76304
bfe,timed_endpoints,52959
bfe,wire_length_um,5.78502e+06
bfe-eco,bench_cycles,57444
bfe-eco,bench_line_interval_cycles,7408
bfe-eco,bench_steady_end_ns,285012
bfe-eco,bench_steady_start_ns,107220
bfe-eco,cell_area_um2,1.58573e+06
bfe-eco,core_area_um2,4.11271e+06
bfe-eco,die_area_um2,4.20367e+06
bfe-eco,excepted_endpoints,8
bfe-eco,exceptions,8
bfe-eco,hold_slack_ns,0.051052
bfe-eco,max_delays_ns,18
bfe-eco,period_ns,8
bfe-eco,power_mw,193.062
bfe-eco,setup_slack_ns,0.138027
bfe-eco,synth_cells,76524
bfe-eco,timed_endpoints,52959
bfe-eco,wire_length_um,5.78504e+06
