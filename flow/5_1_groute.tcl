# Inlet-RA global routing

source flow/setup.tcl
read_stage 4_cts
set_propagated_clock [all_clocks]

# Global routing
# Reserving more of the lower layers keeps detailed routing short beside
# the SRAM pins.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $report_dir/5_1_groute_congestion.rpt -verbose

# Repair antennas, with margin for the SRAM inputs
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Report timing on routed parasitics
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts [format "groute: func, setup WNS %.3f ns, hold WNS %.3f ns" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

write_db $flow_dir/5_1_groute.odb
puts "groute: wrote $flow_dir/5_1_groute.odb"
