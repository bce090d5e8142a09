name,figure,value
opm_monitor,bench_cycles,20586
opm_monitor,bench_dropped_ppm,8
opm_monitor,bench_symbols_per_cycle,4
opm_monitor,cell_area_um2,6479.69
opm_monitor,core_area_um2,16131.1
opm_monitor,die_area_um2,16204.8
opm_monitor,excepted_endpoints,0
opm_monitor,exceptions,2
opm_monitor,hold_slack_ns,0.011443
opm_monitor,period_ns,0.888
opm_monitor,power_mw,86.8316
opm_monitor,setup_slack_ns,0.021957
opm_monitor,synth_cells,35154
opm_monitor,timed_endpoints,38688
opm_monitor,wire_length_um,280224
opm_top,bench_cycles,20586
opm_top,bench_dropped_ppm,8
opm_top,bench_symbols_per_cycle,4
opm_top,cell_area_um2,3209.6
opm_top,core_area_um2,181455
opm_top,die_area_um2,181455
opm_top,excepted_endpoints,472
opm_top,exceptions,18
opm_top,hold_slack_ns,0.004587
opm_top,max_delays_ns,0.888
opm_top,multicycles,23
opm_top,period_ns,0.888
opm_top,power_mw,711.47
opm_top,setup_slack_ns,0.067135
opm_top,synth_cells,11716
opm_top,timed_endpoints,20226
opm_top,wire_length_um,567291
opm_top_b,bench_cycles,20586
opm_top_b,bench_dropped_ppm,8
opm_top_b,bench_symbols_per_cycle,4
opm_top_b,cell_area_um2,3224.41
opm_top_b,core_area_um2,181455
opm_top_b,die_area_um2,181455
opm_top_b,excepted_endpoints,472
opm_top_b,exceptions,18
opm_top_b,hold_slack_ns,0.004306
opm_top_b,max_delays_ns,0.888
opm_top_b,multicycles,23
opm_top_b,period_ns,0.888
opm_top_b,power_mw,711.497
opm_top_b,setup_slack_ns,0.032559
opm_top_b,synth_cells,11716
opm_top_b,timed_endpoints,20226
opm_top_b,wire_length_um,566034
opm_top_b1,bench_cycles,20586
opm_top_b1,bench_dropped_ppm,8
opm_top_b1,bench_symbols_per_cycle,4
opm_top_b1,cell_area_um2,3224.41
opm_top_b1,core_area_um2,181455
opm_top_b1,die_area_um2,181455
opm_top_b1,excepted_endpoints,472
opm_top_b1,exceptions,18
opm_top_b1,hold_slack_ns,0.00431
opm_top_b1,max_delays_ns,0.888
opm_top_b1,multicycles,23
opm_top_b1,period_ns,0.888
opm_top_b1,power_mw,711.5
opm_top_b1,setup_slack_ns,0.013657
opm_top_b1,synth_cells,11687
opm_top_b1,timed_endpoints,20238
opm_top_b1,wire_length_um,567204
