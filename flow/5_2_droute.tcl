# Inlet-RA detailed routing

set ::clock_tree_built 1
source flow/setup.tcl
read_stage 5_1_groute

# Detailed routing on met1 to met4
# The router stops once no violation is left, and at the latest after round
# 24 of the first route and round 12 of each route after a repair.
# DROUTE_ITERATIONS and REPAIR_DROUTE_ITERATIONS set other last rounds. In
# trial d (run route_fourteenth's tree, the global-route stage of 6c1fcd4)
# the count fell to 35 by round 10 and 32 by round 12, stayed at 32 to
# round 40, then rose again to 128 to 198 from round 41 on, when the router
# rips up more widely; rounds after the 24th only cost time (a minute and a
# half each). It runs on 13 threads, pinned so that the route repeats
# exactly.
set route_defaults {DROUTE_ITERATIONS 24 REPAIR_DROUTE_ITERATIONS 12}
proc route_rounds {variable} {
    if {[info exists ::env($variable)]} {
        return [list -droute_end_iter $::env($variable)]
    }
    return [list -droute_end_iter [dict get $::route_defaults $variable]]
}
set antenna_limit [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 2}]
puts "droute: last rounds [lindex [route_rounds DROUTE_ITERATIONS] 1] and [lindex [route_rounds REPAIR_DROUTE_ITERATIONS] 1] after a repair, up to $antenna_limit rounds of antenna repair"
set_thread_count 13
detailed_route -output_drc $report_dir/5_route_drc.rpt {*}[route_rounds DROUTE_ITERATIONS] -verbose 1

# Repair antennas
# The SRAM views carry an antenna gate area on every input pin (a run-time
# copy of the LEF, flow/macros.tcl), so nets into them are judged too. Most
# diodes go in at global routing. Each round here inserts diodes beside the
# gates of the nets that still break the ratio, in the strips beside the
# macros where those are the gates, and routes the changed nets again.
set antenna_rounds 0
while {$antenna_rounds < $antenna_limit && [check_antennas]} {
    repair_antennas -ratio_margin 10 -allow_congestion
    detailed_route -output_drc $report_dir/5_route_drc.rpt {*}[route_rounds REPAIR_DROUTE_ITERATIONS] -verbose 1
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
