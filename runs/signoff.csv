name,figure,value
bfe,bench_cycles,57444
bfe,bench_line_interval_cycles,7408
bfe,bench_steady_end_ns,285012
bfe,bench_steady_start_ns,107220
bfe,cell_area_um2,1.59826e+06
bfe,core_area_um2,4.11271e+06
bfe,die_area_um2,4.20367e+06
bfe,excepted_endpoints,8
bfe,exceptions,8
bfe,hold_slack_ns,0.04187
bfe,max_delays_ns,18
bfe,period_ns,8
bfe,power_mw,150.108
bfe,setup_slack_ns,0.345704
bfe,synth_cells,75319
bfe,timed_endpoints,53862
bfe,wire_length_um,5.98419e+06
bfe_lanes2,bench_cycles,100452
bfe_lanes2,bench_line_interval_cycles,14576
bfe_lanes2,bench_steady_end_ns,518484
bfe_lanes2,bench_steady_start_ns,168660
bfe_lanes2,cell_area_um2,1.04902e+06
bfe_lanes2,core_area_um2,2.91354e+06
bfe_lanes2,die_area_um2,2.99017e+06
bfe_lanes2,excepted_endpoints,8
bfe_lanes2,exceptions,8
bfe_lanes2,hold_slack_ns,0.023687
bfe_lanes2,max_delays_ns,18
bfe_lanes2,period_ns,8
bfe_lanes2,power_mw,89.3168
bfe_lanes2,setup_slack_ns,0.178581
bfe_lanes2,synth_cells,48558
bfe_lanes2,timed_endpoints,37298
bfe_lanes2,wire_length_um,3.67884e+06
