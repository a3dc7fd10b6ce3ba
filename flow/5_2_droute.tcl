# Inlet-RA detailed routing

set ::clock_tree_built 1
source flow/setup.tcl
read_stage 5_1_groute

# Detailed routing on met1 to met4
# The router stops after 8 rounds of repair, so that a congested design
# ends in a bounded time. The violations left are counted below.
set_thread_count 8
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 8 -verbose 1

# Count the remaining violations
set channel [open $report_dir/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "droute: $violations violations left"

write_db $flow_dir/5_route.odb
puts "droute: wrote $flow_dir/5_route.odb"

# Report timing on extracted parasitics
# The database is written first, because extraction drops the router's
# patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing "droute"
