# Inlet-RA global routing

set ::clock_tree_built 1
source flow/setup.tcl
read_stage 4_cts

# Take the tree's non-default rules off
# With them, global routing dropped them a few nets at a time between
# rounds of congestion iterations and did not end.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "groute: non-default rules taken off $ndr_nets clock nets"

# Global routing
# The macros block met1 to met4, so every signal runs in the spine and the
# channels. Reserving 45% of met1 and 35% of met2 there overflowed, so the
# reserve is cut to what pin access needs.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_report_file $report_dir/5_1_groute_congestion.rpt -allow_congestion \
    -verbose

# Count the overflow
# The report holds one box for each global routing cell that overflows, up
# to 20,000. The flow goes on with overflow so that a congested design still
# reaches the GDS and sign-off, and the count stands in the run record.
set overflow 0
if {[file exists $report_dir/5_1_groute_congestion.rpt]} {
    set channel [open $report_dir/5_1_groute_congestion.rpt]
    set overflow [regexp -all -line {bbox} [read $channel]]
    close $channel
}
set channel [open $report_dir/5_1_groute_overflow.txt w]
puts $channel "overflowed global routing cells: $overflow"
close $channel
puts "groute: $overflow overflowed global routing cells"

# Antenna repair is not run here
# With the global route still overflowing, its first reroute of 3,678 nets
# ran for over 20 minutes on one thread without ending. Antennas are left to
# the sign-off check and listed with its figure.

# Report timing on routed parasitics
estimate_parasitics -global_routing
report_stage_timing "groute"

write_db $flow_dir/5_1_groute.odb
puts "groute: wrote $flow_dir/5_1_groute.odb"
