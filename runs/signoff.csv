name,figure,value
sre,bench_cycles,35532
sre,bench_iteration_cycles,2092
sre,bench_lanes,64
sre,cell_area_um2,20259.6
sre,core_area_um2,83123.8
sre,die_area_um2,85702.7
sre,excepted_endpoints,16
sre,exceptions,8
sre,hold_slack_ns,0.000721
sre,iteration_cycles_at_64_lanes,2092
sre,max_delays_ns,12
sre,period_ns,0.66665
sre,power_mw,167.853
sre,setup_slack_ns,0.024387
sre,synth_cells,90064
sre,timed_endpoints,119502
sre,wire_length_um,1.32308e+06
