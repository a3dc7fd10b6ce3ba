name,figure,value
inlet_ra,bench_busy_end_ns,321225
inlet_ra,bench_busy_start_ns,13000
inlet_ra,bench_fault_interval_cycles,2
inlet_ra,bench_idle_end_ns,327513
inlet_ra,bench_idle_start_ns,322513
inlet_ra,cell_area_um2,404145
inlet_ra,core_area_um2,3.31269e+06
inlet_ra,die_area_um2,3.35943e+06
inlet_ra,excepted_endpoints,484
inlet_ra,exceptions,11
inlet_ra,hold_slack_ns,0.048563
inlet_ra,max_delays_ns,12.5
inlet_ra,period_ns,12.5
inlet_ra,power_mw,94.2307
inlet_ra,setup_slack_ns,-5.31676
inlet_ra,synth_cells,33504
inlet_ra,timed_endpoints,27542
inlet_ra,wire_length_um,3.05585e+06
