name,figure,value
mxu_lane-base,bench_busy_end_ns,1092.67
mxu_lane-base,bench_busy_start_ns,399.405
mxu_lane-base,bench_cycles,1518
mxu_lane-base,bench_idle_end_ns,1685.94
mxu_lane-base,bench_idle_start_ns,1241.54
mxu_lane-base,bench_mac_throughput_pct,100
mxu_lane-base,cell_area_um2,3679.83
mxu_lane-base,core_area_um2,8271.18
mxu_lane-base,die_area_um2,8493.61
mxu_lane-base,excepted_endpoints,0
mxu_lane-base,exceptions,1
mxu_lane-base,hold_slack_ns,0.000686
mxu_lane-base,period_ns,1.111
mxu_lane-base,power_mw,32.6943
mxu_lane-base,setup_slack_ns,0.005195
mxu_lane-base,synth_cells,25359
mxu_lane-base,timed_endpoints,18410
mxu_lane-base,wire_length_um,206406
mxu_lane-eco,bench_busy_end_ns,1092.67
mxu_lane-eco,bench_busy_start_ns,399.405
mxu_lane-eco,bench_cycles,1518
mxu_lane-eco,bench_idle_end_ns,1685.94
mxu_lane-eco,bench_idle_start_ns,1241.54
mxu_lane-eco,bench_mac_throughput_pct,100
mxu_lane-eco,cell_area_um2,3681.62
mxu_lane-eco,core_area_um2,8271.18
mxu_lane-eco,die_area_um2,8493.61
mxu_lane-eco,eco_cells_added_or_moved,20
mxu_lane-eco,excepted_endpoints,0
mxu_lane-eco,exceptions,1
mxu_lane-eco,hold_slack_ns,0.00058
mxu_lane-eco,period_ns,1.111
mxu_lane-eco,power_mw,32.6981
mxu_lane-eco,setup_slack_ns,0.005197
mxu_lane-eco,synth_cells,25192
mxu_lane-eco,timed_endpoints,18420
mxu_lane-eco,wire_length_um,206526
mxu_top-base,bench_busy_end_ns,1092.67
mxu_top-base,bench_busy_start_ns,399.405
mxu_top-base,bench_cycles,1518
mxu_top-base,bench_idle_end_ns,1685.94
mxu_top-base,bench_idle_start_ns,1241.54
mxu_top-base,bench_mac_throughput_pct,100
mxu_top-base,cell_area_um2,7448.4
mxu_top-base,core_area_um2,59402.6
mxu_top-base,die_area_um2,59962.5
mxu_top-base,excepted_endpoints,940
mxu_top-base,exceptions,14
mxu_top-base,hold_slack_ns,0.003364
mxu_top-base,max_delays_ns,1.111
mxu_top-base,period_ns,1.111
mxu_top-base,power_mw,157.939
mxu_top-base,setup_slack_ns,-0.00673
mxu_top-base,synth_cells,42824
mxu_top-base,timed_endpoints,39418
mxu_top-base,wire_length_um,534357
mxu_top-eco,bench_busy_end_ns,1092.67
mxu_top-eco,bench_busy_start_ns,399.405
mxu_top-eco,bench_cycles,1518
mxu_top-eco,bench_idle_end_ns,1685.94
mxu_top-eco,bench_idle_start_ns,1241.54
mxu_top-eco,bench_mac_throughput_pct,100
mxu_top-eco,cell_area_um2,7448.4
mxu_top-eco,core_area_um2,59402.6
mxu_top-eco,die_area_um2,59962.5
mxu_top-eco,excepted_endpoints,940
mxu_top-eco,exceptions,14
mxu_top-eco,hold_slack_ns,0.003364
mxu_top-eco,max_delays_ns,1.111
mxu_top-eco,period_ns,1.111
mxu_top-eco,power_mw,157.954
mxu_top-eco,setup_slack_ns,-0.00673
mxu_top-eco,synth_cells,42824
mxu_top-eco,timed_endpoints,39418
mxu_top-eco,wire_length_um,534357
