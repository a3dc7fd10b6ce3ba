# Inlet-RA timing repair after the clock tree

# Read the constraints with the built tree
# Port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source flow/setup.tcl
read_stage 4_1_cts
estimate_parasitics -placement
set tree_timing [report_stage_timing "cts, before repair"]

# Repair setup, then hold at both corners
# Rebuffering stays out of the setup moves, as at placement.
repair_timing -setup -setup_margin 0.05 -max_passes 10 -sequence "unbuffer,sizeup,swap,clone,split"
repair_timing -hold -hold_margin 0.05

# Legalize
# The hold buffers crowd the spine, where a few registers found no site
# within the default reach.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1500 300}
check_placement -verbose
estimate_parasitics -placement
set repaired_timing [report_stage_timing "cts, after repair"]

# Reports
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set report [open $report_dir/4_cts_setup.txt w]
puts $report "Functional mode, propagated clocks, placement parasitics"
puts $report [format "Before repair: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast)" {*}$tree_timing]
puts $report [format "After repair:  setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast)" {*}$repaired_timing]
close $report
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 >> $report_dir/4_cts_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $report_dir/4_cts_hold.txt
report_clock_skew > $report_dir/4_cts_skew.txt

# SRAM read paths, with the latency of each end
set read_data [get_pins -of_objects [get_cells *.u_macro] -filter "direction == output"]
report_checks -corner slow -path_delay max -through $read_data -group_path_count 8 -endpoint_path_count 1 \
    -digits 3 > $report_dir/4_cts_sram_read.txt
report_checks -corner fast -path_delay min -through $read_data -group_path_count 8 -endpoint_path_count 1 \
    -digits 3 >> $report_dir/4_cts_sram_read.txt
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

write_db $flow_dir/4_cts.odb
puts "cts: wrote $flow_dir/4_cts.odb"
