# Inlet-RA repair and detailed placement

source flow/setup.tcl
read_stage 3_1_global_place
set block [ord::get_db_block]
estimate_parasitics -placement

# Report timing at the slow corner in functional mode
proc report_place_timing {tag} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set wns [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    puts [format "place: %s, func at ss_100C_1v60, WNS %.3f ns, TNS %.3f ns" $tag $wns $tns]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    return [list $wns $tns]
}
set global_timing [report_place_timing "after global placement"]

# Buffer the ports
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# Keep the largest buffers out of placement repair
# Repair met timing here, but chose buf_12 and buf_16 for most long nets,
# which took spine area that the clock tree and routing need.
set_dont_use {sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_16}

# Build buffer trees on the nets of more than 32 loads
# Design repair alone strings these nets (reset, scan enable, the lookup
# selects) into chains of 20 buffers that miss the reset recovery check.
# Gain buffering of every net instead added 5,289 buffers and 0.12 mm2 of
# cells, which the spine cannot route. Only these nets get a tree, first
# from the resizer's rebuffering. The nets are named first, because a
# rebuffered net loses the buffers that were on it, and their nets with them.
#
# WIDE_NET_TREES=square removes a tree that comes out more than three
# buffers deep and builds it again by squares: one buffer for each 100 um
# square of loads, grouped again on squares three times as wide until the
# driver has 16 loads at most. It shortened the intake's lookup select
# (seven buf_8 in series, 3.8 ns at ss), but its 2,694 buffers crowded the
# west half of the mid channel, and global routing overflowed there (84
# routing cells after the first setup repair, against 10 with the
# resizer's trees on the same placement), so it is off by default.
proc load_tree_cell {loads} {
    return [expr {$loads > 8 ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]
}
proc build_load_tree {driver} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set size [expr {100 * $dbu}]
    set added 0
    for {set level 0} {$level < 4} {incr level} {
        set net [get_nets -of_objects $driver]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] <= 16} {
            break
        }
        set buckets {}
        foreach pin $loads {
            set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend buckets [expr {$x / $size}],[expr {$y / $size}] [list $pin $x $y]
        }
        dict for {key members} $buckets {
            if {[llength $members] < 2} {
                continue
            }
            set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] / double($dbu)}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members] / double($dbu)}]
            insert_buffer -buffer_cell [load_tree_cell [llength $members]] \
                -load_pins [lmap member $members {lindex $member 0}] -location [list $x $y] \
                -buffer_name load_tree -net_name load_tree_net
            incr added
        }
        set size [expr {$size * 3}]
    }
    return $added
}
set wide_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 32} {
        continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if {[llength $drivers] == 1 && ![sta::is_clock [lindex $drivers 0]]} {
        lappend wide_drivers [get_full_name [lindex $drivers 0]]
    }
}

# Buffers below a driver, with the depth of the deepest load
proc buffer_tree {driver} {
    set buffers {}
    set depth 0
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
            set output [get_pins [$inst getName]/X]
            lassign [buffer_tree $output] below below_depth
            lappend buffers [$inst getName] {*}$below
            set depth [expr {max($depth, $below_depth + 1)}]
        }
    }
    return [list $buffers $depth]
}
set chained 0
set tree_buffers 0
set square_trees [expr {[info exists ::env(WIDE_NET_TREES)] && $::env(WIDE_NET_TREES) eq "square"}]
foreach name $wide_drivers {
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 1} {
        continue
    }
    rsz::fully_rebuffer $driver
    lassign [buffer_tree $driver] buffers depth
    if {$depth > 3 && [llength $buffers] && $square_trees} {
        remove_buffers {*}$buffers
        incr tree_buffers [build_load_tree $driver]
        incr chained
    }
}
puts "place: buffer trees on [llength $wide_drivers] nets, $chained of them over three buffers deep built again by square with $tree_buffers buffers"

# Put a pin cell beside every SRAM input
source flow/pin_cells.tcl
puts "place: [insert_pin_cells $block] pin cells beside SRAM inputs"

# Repair slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Legalize with a wider reach
# The APB registers crowd the top of the spine, where one flop found no site
# within the default reach.
detailed_placement -max_displacement {1500 300}

# Repair setup with ideal clocks
# Rebuffering is left out of the move sequence. On the deferral lookup it
# strung 40 buf_1 in series on one local net (8.7 ns of delay). Without it
# the slowest path is the logic itself. The margin keeps part of what the
# tree and the routes take later: repair to zero margin read -0.003 ns
# here and -2.511 ns at sign-off in run route_eighteenth.
set setup_margin [expr {[info exists ::env(PLACE_SETUP_MARGIN)] ? $::env(PLACE_SETUP_MARGIN) : 0.5}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes 10 -sequence "unbuffer,sizeup,swap,clone,split"

# Repair the slew that cloning leaves, then setup again
# A cloned gate drives the original's loads from a new place, and one such
# nand4 was left at 1.9 ns of slew, 0.8 ns past the limit.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes 5 -sequence "unbuffer,sizeup,swap"

# Legalize
legalize_clear_of_strips $block
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
set detail_timing [report_place_timing "after detailed placement"]

# Reports
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set report [open $report_dir/3_place_timing.txt w]
puts $report "Functional mode at ss_100C_1v60 (slow corner), ideal clocks, placement parasitics"
puts $report [format "After global placement:   WNS %.3f ns, TNS %.3f ns" {*}$global_timing]
puts $report [format "After detailed placement: WNS %.3f ns, TNS %.3f ns" {*}$detail_timing]
close $report
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 >> $report_dir/3_place_timing.txt
report_check_types -corner slow -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/3_place_electrical.txt
report_design_area > $report_dir/3_place_area.txt
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

write_db $flow_dir/3_place.odb
write_verilog $flow_dir/3_place.v
write_def $flow_dir/3_place.def
puts "place: wrote $flow_dir/3_place.odb"
