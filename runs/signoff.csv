name,figure,value
sre,bench_cycles,35532
sre,bench_iteration_cycles,2092
sre,bench_lanes,64
sre,cell_area_um2,20338.5
sre,core_area_um2,83123.8
sre,die_area_um2,85702.7
sre,excepted_endpoints,16
sre,exceptions,8
sre,hold_slack_ns,0.001271
sre,iteration_cycles_at_64_lanes,2092
sre,max_delays_ns,12
sre,period_ns,0.66665
sre,power_mw,167.785
sre,setup_slack_ns,0.025569
sre,synth_cells,89930
sre,timed_endpoints,119502
sre,wire_length_um,1.29684e+06
sre_1600,bench_cycles,35532
sre_1600,bench_iteration_cycles,2092
sre_1600,bench_lanes,64
sre_1600,cell_area_um2,22890.7
sre_1600,core_area_um2,83123.8
sre_1600,die_area_um2,85702.7
sre_1600,excepted_endpoints,16
sre_1600,exceptions,8
sre_1600,hold_slack_ns,0.004112
sre_1600,iteration_cycles_at_64_lanes,2092
sre_1600,max_delays_ns,11.875
sre_1600,period_ns,0.625
sre_1600,power_mw,186.43
sre_1600,setup_slack_ns,0.014641
sre_1600,synth_cells,90360
sre_1600,timed_endpoints,119906
sre_1600,wire_length_um,1.40946e+06
sre_1600_metal,bench_cycles,35532
sre_1600_metal,bench_iteration_cycles,2092
sre_1600_metal,bench_lanes,64
sre_1600_metal,cell_area_um2,22890.7
sre_1600_metal,core_area_um2,83123.8
sre_1600_metal,die_area_um2,85702.7
sre_1600_metal,excepted_endpoints,16
sre_1600_metal,exceptions,8
sre_1600_metal,hold_slack_ns,0.004112
sre_1600_metal,iteration_cycles_at_64_lanes,2092
sre_1600_metal,max_delays_ns,11.875
sre_1600_metal,period_ns,0.625
sre_1600_metal,power_mw,186.43
sre_1600_metal,setup_slack_ns,0.014459
sre_1600_metal,synth_cells,91695
sre_1600_metal,timed_endpoints,119906
sre_1600_metal,wire_length_um,1.40986e+06
sre_eco,bench_cycles,35532
sre_eco,bench_iteration_cycles,2092
sre_eco,bench_lanes,64
sre_eco,cell_area_um2,20448.6
sre_eco,core_area_um2,83123.8
sre_eco,die_area_um2,85702.7
sre_eco,excepted_endpoints,16
sre_eco,exceptions,8
sre_eco,hold_slack_ns,0.00181
sre_eco,iteration_cycles_at_64_lanes,2092
sre_eco,max_delays_ns,12
sre_eco,period_ns,0.66665
sre_eco,power_mw,167.97
sre_eco,setup_slack_ns,0.025518
sre_eco,synth_cells,89930
sre_eco,timed_endpoints,119502
sre_eco,wire_length_um,1.29896e+06
sre_eco2,bench_cycles,35532
sre_eco2,bench_iteration_cycles,2092
sre_eco2,bench_lanes,64
sre_eco2,cell_area_um2,20602.2
sre_eco2,core_area_um2,83123.8
sre_eco2,die_area_um2,85702.7
sre_eco2,excepted_endpoints,16
sre_eco2,exceptions,8
sre_eco2,hold_slack_ns,0.00181
sre_eco2,iteration_cycles_at_64_lanes,2092
sre_eco2,max_delays_ns,12
sre_eco2,period_ns,0.66665
sre_eco2,power_mw,168.015
sre_eco2,setup_slack_ns,0.019729
sre_eco2,synth_cells,90422
sre_eco2,timed_endpoints,119542
sre_eco2,wire_length_um,1.31714e+06
