# Inlet-RA power grid

source flow/setup.tcl
read_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Find the macros and their supply bars
# Turned 90 degrees, each macro has its met4 supply bars along its short
# edges, running east to west like met5.
set macros {}
set bars {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_name} {
        continue
    }
    lappend macros $inst
    foreach {pin net} {vccd1 VDD vssd1 VSS} {
        foreach shape [[$inst findITerm $pin] getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] eq "met4" && [$rect dx] > [$rect dy]} {
                dict set bars [list [$rect yMin] [$rect yMax]] $net
            }
        }
    }
}

# Standard-cell rails and met4 straps
# The met4 pitch is stretched so that a strap pair stands in the middle of
# each channel between an outer and an inner macro column, and the pairs
# stand about 690 um apart, all of them full height. At each rail a pair's
# via stacks take a met3 track and a met2 track, so the global-routing
# cells under a pair lose about a quarter of their horizontal capacity, and
# a pair in the mid channel drew a column of overflow wherever the logic
# was dense (x 909.5 um at a pitch of 138 um, 1,117 um at 345 um; trials in
# runs/route_eleventh.rst). The rails carry little current: at about
# 35 mW/mm2 of standard-cell power a rail 345 um from its strap drops about
# 1 mV.
set strap_width 1.6
set strap_spacing 1.8
set strap_target 690.0
set macro_edges {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend macro_edges [list [$box xMin] [$box xMax]]
}
set macro_edges [lsort -unique -integer -index 0 $macro_edges]
set west_strip [expr {([lindex $macro_edges 0 1] + [lindex $macro_edges 1 0]) / 2.0 / $dbu}]
set east_strip [expr {([lindex $macro_edges 2 1] + [lindex $macro_edges 3 0]) / 2.0 / $dbu}]
set strip_distance [expr {$east_strip - $west_strip}]
set met4_pitch [expr {round(100.0 * $strip_distance / round($strip_distance / $strap_target)) / 100.0}]
set pair_half [expr {($strap_width + $strap_spacing) / 2.0}]
set met4_offset [expr {fmod($west_strip - $core_x0 - $pair_half, $met4_pitch)}]
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing \
    -pitch $met4_pitch -offset [format %.3f $met4_offset]
puts [format "pdn: met4 pairs every %.2f um, centred on the strips at %.2f and %.2f um" \
    $met4_pitch $west_strip $east_strip]

# Met5 straps on the macro bars
# Each macro end has a ground bar and a power bar 3.4 um apart. Each such
# pair gets a pair of met5 straps, full width across the macro row, so that
# every macro supply pin reaches the grid.
set bar_list {}
dict for {span net} $bars {
    lassign $span y0 y1
    lappend bar_list [list [expr {($y0 + $y1) / 2.0 / $dbu}] $net]
}
set bar_list [lsort -real -index 0 $bar_list]
set bar_centres {}
foreach {lower upper} $bar_list {
    lassign $lower lower_y lower_net
    lassign $upper upper_y upper_net
    if {$upper_y - $lower_y > 5.0 || $lower_net eq $upper_net} {
        error "macro bars at $lower_y and $upper_y do not form a power and ground pair"
    }
    add_pdn_stripe -grid core -layer met5 -width $strap_width -number_of_straps 1 \
        -spacing [format %.3f [expr {$upper_y - $lower_y - $strap_width}]] \
        -offset [format %.3f [expr {$lower_y - $core_y0}]] -pitch 100 \
        -starts_with [expr {$lower_net eq "VDD" ? "POWER" : "GROUND"}] -extend_to_boundary
    lappend bar_centres $lower_y $upper_y
}

# Met5 straps elsewhere, both nets in turn
# The grid generator drops a strap that comes within one met5 pitch of
# another set, so regular straps keep 5 um from the bar straps.
set met5_pitch 13.6
set core_y1 [expr {double([$core yMax]) / $dbu}]
set nets {VDD VSS}
set regular_straps 0
set index 0
for {set y [expr {$core_y0 + $met5_pitch / 2}]} {$y < $core_y1 - $strap_width} {set y [expr {$y + $met5_pitch}]} {
    set net [lindex $nets [expr {$index % 2}]]
    incr index
    set clear 1
    foreach centre $bar_centres {
        if {abs($y - $centre) < 5.0} {
            set clear 0
        }
    }
    if {$clear} {
        add_pdn_stripe -grid core -layer met5 -width $strap_width -nets $net -number_of_straps 1 \
            -offset [format %.3f [expr {$y - $core_y0}]] -pitch 100 -extend_to_boundary
        incr regular_straps
    }
}
puts "pdn: [llength $bar_centres] met5 straps on macro bars, $regular_straps regular met5 straps"
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grid
# It adds no straps and only drops met4 to met5 vias where a strap lies on a
# bar. Its halo keeps the core straps 20 um clear of the macros.
define_pdn_grid -name sram -macro -cells $sram_name -halo {20 20 20 20} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# Count the macro bars that reach the grid
set missing 0
foreach inst $macros {
    set report [list [$inst getName]]
    foreach {pin connected total} [macro_supply_bars $inst] {
        lappend report "$pin $connected/$total bars"
        if {$connected < $total} {
            incr missing
        }
    }
    puts "pdn: [join $report {, }]"
}
if {$missing} {
    error "$missing macro supply pins do not reach the grid"
}

# Write feed points at both ends of every met5 strap
set sources [open $flow_dir/power_sources.toml w]
puts $sources "# Feed points at both ends of every met5 strap, written by flow/2_2_pdn.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] < [$box getDY]} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set inset [expr {[$box getDY] / 2.0 / $dbu}]
            lappend points [format {["met5", %.3f, %.3f]} [expr {double([$box xMin]) / $dbu + $inset}] $y]
            lappend points [format {["met5", %.3f, %.3f]} [expr {double([$box xMax]) / $dbu - $inset}] $y]
        }
    }
    puts $sources "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts "pdn: [llength $points] feed points on $net"
}
close $sources

write_db $flow_dir/2_2_pdn.odb
puts "pdn: wrote $flow_dir/2_2_pdn.odb"
