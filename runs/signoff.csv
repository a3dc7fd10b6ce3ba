name,figure,value
inlet_ra,bench_busy_end_ns,323300
inlet_ra,bench_busy_start_ns,13000
inlet_ra,bench_fault_interval_cycles,2
inlet_ra,bench_idle_end_ns,329588
inlet_ra,bench_idle_start_ns,324588
inlet_ra,cell_area_um2,465831
inlet_ra,core_area_um2,5.65595e+06
inlet_ra,die_area_um2,5.71054e+06
inlet_ra,excepted_endpoints,484
inlet_ra,exceptions,11
inlet_ra,hold_slack_ns,0.034692
inlet_ra,max_delays_ns,12.5
inlet_ra,period_ns,12.5
inlet_ra,power_mw,97.1815
inlet_ra,setup_slack_ns,-0.181361
inlet_ra,synth_cells,35141
inlet_ra,timed_endpoints,27225
inlet_ra,wire_length_um,4.04481e+06
