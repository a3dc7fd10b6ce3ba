# Inlet-RA timing repair after the clock tree

# Read the constraints with the built tree
# Port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source flow/setup.tcl
read_stage 4_1_cts
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_clock_skew > $report_dir/4_cts_skew.txt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $report_dir/4_cts_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $report_dir/4_cts_hold.txt
puts [format "cts: func, setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

write_db $flow_dir/4_cts.odb
puts "cts: wrote $flow_dir/4_cts.odb"
