# Inlet-RA detailed routing

set ::clock_tree_built 1
source flow/setup.tcl
read_stage 5_1_groute

# Detailed routing on met1 to met4
# The spine does not route clean at this density: each round of repair
# takes about 16 minutes and leaves nearly as many violations as it found
# (126,537, 122,068 and 120,621 in run route_third). The router therefore
# stops after the last round index DROUTE_ITERATIONS (1 unless set, so two
# rounds), and each route after a repair gets the rounds of
# REPAIR_DROUTE_ITERATIONS (0, one round). The violations left are counted
# below. It runs on 13 threads, pinned so that the route repeats exactly.
set droute_iterations [expr {[info exists ::env(DROUTE_ITERATIONS)] ? $::env(DROUTE_ITERATIONS) : 1}]
set repair_iterations [expr {[info exists ::env(REPAIR_DROUTE_ITERATIONS)] ? $::env(REPAIR_DROUTE_ITERATIONS) : 0}]
set antenna_limit [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 0}]
puts "droute: rounds 0 to $droute_iterations of routing, up to $antenna_limit rounds of antenna repair"
set_thread_count 13
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $droute_iterations -verbose 1

# Repair antennas
# The SRAM views carry an antenna gate area on every input pin (a run-time
# copy of the LEF, flow/macros.tcl), so nets into them are judged too. Each
# round inserts diodes beside the gates of the nets that break the ratio
# and routes the changed nets again. No round runs unless ANTENNA_ROUNDS is
# set: in run route_third the first round put 2,271 diodes on 578 nets, and
# legalization stopped on 14 that found no site in the spine (DPL-0036).
set antenna_rounds 0
while {$antenna_rounds < $antenna_limit && [check_antennas]} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $repair_iterations -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $report_dir/5_route_antennas.txt
puts "droute: $antenna_rounds rounds of antenna repair"

# Count the remaining violations
# The router's report lists at most 10,000 markers of each type, so a type
# that reaches that many is counted as at least that; the router's own
# count of the last round is in the log (DRT-0199).
set channel [open $report_dir/5_route_drc.rpt]
set types [regexp -all -line -inline {^\s*violation type: .*$} [read $channel]]
close $channel
set violations [llength $types]
set capped {}
foreach type [lsort -unique $types] {
    if {[llength [lsearch -all -exact $types $type]] >= 10000} {
        lappend capped [string trim [lindex [split $type :] 1]]
    }
}
if {[llength $capped]} {
    puts "droute: at least $violations violations left; the report stops at 10,000 of: [join $capped {, }]"
} else {
    puts "droute: $violations violations left"
}

# Timing of the route is reported by the timing ECO, from parasitics
# extracted in a session of their own for each corner. Extraction here, with
# both corners loaded, read setup 7.5 ns better than sign-off did on the
# same database (run route_second).
write_db $flow_dir/5_route.odb
puts "droute: wrote $flow_dir/5_route.odb"
