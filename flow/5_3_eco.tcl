# Inlet-RA timing ECO on the routed database

set ::clock_tree_built 1
set ::flow_typical_corner 1
source flow/setup.tcl

# Source and stage
# The first round starts from the detailed route. A second round, run as
# stage 5_4_eco, starts from the first round's database with parasitics
# extracted from it, because the first round's own routes left new slew and
# capacitance misses (run route_fifteenth: a fanout-of-one net at 358 fF
# with 3.8 ns of slew on the worst path). A third round, stage 5_4_eco3,
# splits the nets that the second round leaves over their capacitance
# limit (run route_twentyfourth: four nets of about 100 to 120 fF).
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]
read_stage $eco_source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the parasitics extracted from the routed database
# They come from a session of their own for each corner, because extraction
# drops the router's patches from the database that it reads.
set eco_dir $flow_dir/[dict get {5_3_eco eco 5_4_eco eco2 5_4_eco3 eco3} $eco_stage]
read_spef -corner slow $eco_dir/inlet_ra_ss_100C_1v60.spef
read_spef -corner typical $eco_dir/inlet_ra_tt_025C_1v80.spef
read_spef -corner fast $eco_dir/inlet_ra_ff_n40C_1v95.spef
set before [report_stage_timing "eco, before"]

# Note every cell's master
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Buffer the macro inputs that still break the antenna ratio
# Diode repair does not mend a net into an SRAM input once the net has
# diodes elsewhere. In run route_sixteenth two read-address nets stayed at
# 2,937 and 17,596 against 400 on met4 after seven rounds. Each such pin gets
# a buffer in the strip beside the nearer long edge of its macro, level with
# the pin, so that the pin's own net is short and the long net ends at a cell
# input, which the repair below can give a diode. A buffer 15 um above a pin
# on the north edge found no row within reach (DPL-0036, run route_seventeenth).
# In the same run the reroute of the buffered nets, with 6 hold buffers,
# stuck at 60 violations, among them shorts along the channels between the
# macros and the die edge, so the buffers go in only with
# ECO_ANTENNA_BUFFERS=1.
global_route -start_incremental
check_antennas -report_file $report_dir/${eco_stage}_antennas_before.txt
set channel [open $report_dir/${eco_stage}_antennas_before.txt]
set violated {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
        set current [list $inst_name $pin_name]
    } elseif {[string match *VIOLATED* $line]} {
        dict set violated [join $current /] $current
    }
}
close $channel
set antenna_buffers 0
if {!([info exists ::env(ECO_ANTENNA_BUFFERS)] && $::env(ECO_ANTENNA_BUFFERS))} {
    puts "eco: antenna buffers left out"
    set violated {}
}
dict for {name current} $violated {
    lassign $current inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        continue
    }
    set pin_box [[$inst findITerm $pin_name] getBBox]
    set net_before [[$inst findITerm $pin_name] getNet]
    set macro_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [expr {15 * $dbu}]
    set margin [expr {20 * $dbu}]
    if {[$macro_box getDY] > [$macro_box getDX]} {
        set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x
            ? [$macro_box xMin] - $offset : [$macro_box xMax] + $offset}]
        set location [list $side [expr {min(max($y, [$macro_box yMin] + $margin), [$macro_box yMax] - $margin)}]]
    } else {
        set side [expr {$y - [$macro_box yMin] < [$macro_box yMax] - $y
            ? [$macro_box yMin] - $offset : [$macro_box yMax] + $offset}]
        set location [list [expr {min(max($x, [$macro_box xMin] + $margin), [$macro_box xMax] - $margin)}] $side]
    }
    set load [get_pins -quiet $inst_name/$pin_name]
    if {[llength $load] != 1} {
        error "eco: no single pin $inst_name/$pin_name to buffer"
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $load \
        -location [lmap value $location {expr {$value / double($dbu)}}] \
        -buffer_name antenna_buffer -net_name antenna_net
    if {[[[$inst findITerm $pin_name] getNet] getName] eq [$net_before getName]} {
        error "eco: $name is still on its net after buffering"
    }
    puts "eco: $name buffered against its antenna ratio"
    incr antenna_buffers
}
puts "eco: $antenna_buffers macro inputs buffered against their antenna ratio"

# Delay the capture clock of setup misses
# The worst setup misses at ss lose much of their slack to the clock, where
# the launch hangs on the ungated branch and the capture behind two gates
# (run route_nineteenth: 0.73 ns on the worst path). Each register that
# captures a miss gets one delay cell in front of its clock pin, the
# smallest that covers the miss, or else the largest that its own launch
# paths and the hold and removal checks at its inputs leave room for, each
# with 0.05 ns to spare. The scan data input is left out of that room,
# because the hold repair below mends it on the scan path, which has setup
# slack to spare in the shift mode and is not timed in the functional one
# (the scan input bound the worst register of trial n1 to 0.16 ns). Port
# registers, clock gates and SRAMs keep their clocks, so that port skew and
# the gated trees stay as built. The cell is a new leaf on a clock net, so
# the reroute below is as small as for a hold cell. Each cell is timed
# again once placed, and taken out where it left less than that room. A
# register can take a cell in each of three rounds.
set skew_limit [expr {[info exists ::env(ECO_USEFUL_SKEW)] ? $::env(ECO_USEFUL_SKEW) : 1}]
set skew_room 0.05
set skew_cells {sky130_fd_sc_hd__clkbuf_2 0.15 sky130_fd_sc_hd__clkdlybuf4s15_1 0.28 sky130_fd_sc_hd__clkdlybuf4s25_1 0.45}
proc register_room {inst_name} {
    set launch 1e9
    set hold 1e9
    foreach pin [get_pins -quiet $inst_name/*] {
        set name [get_property $pin lib_pin_name]
        if {$name in {CLK SCD}} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $launch} {
                set launch $slack
            }
        } else {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $hold} {
                set hold $slack
            }
        }
    }
    return [list $launch $hold]
}
# Registers on port paths
# Scan enable, test mode and the resets reach every flop (the resets through
# the synchronizers' clear arcs), so they do not count here.
set port_inputs [get_ports {flt_valid flt_data[*] rep_ready apb_* scan_in[*]} -filter "direction == input"]
set port_registers {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
        dict set port_registers [get_full_name $cell] 1
    }
}
puts "eco: [dict size $port_registers] registers on port paths keep their clocks"

# Registers that capture SRAM read data
# The latest of them sets the SRAM clock lead, which the plan bounds at
# 0.30 ns (DR11), and one delay cell on its clock can add 0.45 ns, so they
# keep their clocks too.
set sram_capture {}
foreach macro [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] {
    foreach cell [get_fanout -from [get_pins [get_full_name $macro]/dout*] -endpoints_only -only_cells -flat] {
        if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
            dict set sram_capture [get_full_name $cell] 1
        }
    }
}
puts "eco: [dict size $sram_capture] registers that capture SRAM read data keep their clocks"
set skewed {}
set rejected {}
for {set round 0} {$skew_limit && $round < 3} {incr round} {
    set inserted {}
    set misses {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1] {
        lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    foreach {pin_name slack} $misses {
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set inst_name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match *sdlclkp* $master] || [dict exists $port_registers $inst_name]
            || [dict exists $sram_capture $inst_name] || [$inst findITerm CLK] eq "NULL" || [dict exists $inserted $inst_name] || [dict exists $rejected $inst_name]} {
            continue
        }
        lassign [register_room $inst_name] launch hold
        set need [expr {-$slack + $skew_room}]
        set room [expr {min($launch, $hold) - $skew_room}]
        set cell ""
        foreach {candidate delay} $skew_cells {
            if {$delay <= $room} {
                set cell $candidate
                if {$delay >= $need} {
                    break
                }
            }
        }
        if {$cell eq ""} {
            continue
        }
        set box [$inst getBBox]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $inst_name/CLK] \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name skew_delay -net_name skew_delay_net
        set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        dict set inserted $inst_name [list [$driver getName] $slack]
    }
    if {![dict size $inserted]} {
        break
    }
    set kept 0
    dict for {inst_name entry} $inserted {
        lassign $entry cell_name slack_before
        lassign [register_room $inst_name] launch hold
        if {$launch < 0.0 || $hold < 0.02} {
            set cell [$block findInst $cell_name]
            set clock_pin [[$block findInst $inst_name] findITerm CLK]
            set skew_net [$clock_pin getNet]
            set clock_net [[$cell findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $clock_net
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $skew_net
            dict set rejected $inst_name 1
            puts [format "eco: %s keeps its clock, the delay cell left launch %.3f ns and hold %.3f ns" $inst_name $launch $hold]
        } else {
            incr kept
            dict set skewed $cell_name $inst_name
        }
    }
    puts "eco: round $round of the capture clock delays, $kept of [dict size $inserted] cells kept"
}
puts "eco: [dict size $skewed] capture clocks of setup misses delayed"
report_stage_timing "eco, after the clock delays"

# Repair slew and capacitance, then hold
# Slew repair runs only with ECO_REPAIR_DESIGN=1, which the flow sets in the
# second round. In the first round of run route_seventeenth it resized 75
# cells and inserted 10 buffers, and a reroute of their nets alone stuck at
# 807 violations, 744 of them shorts between a rerouted net and an unchanged
# one. After the first round's clock delays only a few long nets miss (run
# route_twentyfourth: 8 cells resized). Hold repair always runs.
set electrical_nets {}
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
    # Note the nets of the misses on the extracted parasitics
    # Repair times a net that it changed on estimates, which miss a route
    # far round its pins. In trial t3 on run route_twentyfourth, _39009_
    # drove 124 fF into a load 125 um away after repair had resized it, and
    # four such nets stayed over their limits at sign-off.
    report_check_types -max_slew -max_capacitance -violators -corner slow > $report_dir/${eco_stage}_electrical.txt
    set channel [open $report_dir/${eco_stage}_electrical.txt]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin] == 1} {
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set electrical_nets [$net getName] $net
                }
            }
        }
    }
    close $channel
    puts "eco: [dict size $electrical_nets] nets over the slew or capacitance limit"
    repair_design
} else {
    puts "eco: slew and capacitance repair left out"
}
# Split the nets that stay over their capacitance limit
# A driver that is the largest of its kind cannot be sized out of a miss,
# and repair does not buffer a net whose route, not its estimate, carries
# the load. Each such net gets a buffer beside its driver.
set split 0
if {[info exists ::env(ECO_SPLIT_NETS)] && $::env(ECO_SPLIT_NETS)} {
    report_check_types -max_capacitance -violators -corner slow > $report_dir/${eco_stage}_capacitance.txt
    set channel [open $report_dir/${eco_stage}_capacitance.txt]
    set drivers {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
                dict set drivers $pin_name 1
            }
        }
    }
    close $channel
    foreach pin_name [dict keys $drivers] {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        set net [$iterm getNet]
        set loads {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
            }
        }
        if {![llength $loads] || [llength [$net getBTerms]]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name cap_split -net_name cap_split_net
        puts "eco: $pin_name drives its [llength $loads] loads through a new buffer"
        incr split
    }
}
puts "eco: $split nets over capacitance split at their drivers"
set hold_cells [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd1_1 */sky130_fd_sc_hd__dlygate4sd3_1}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0.02 -max_passes 5

# Mend the hold misses that repair left
# Repair gives up on a few registers (RSZ-0064), most of them where the
# clock of the capture register comes well after that of the launch. Each
# gets a delay gate in front of its data pin, up to three, while its setup
# slack keeps a nanosecond.
set mended 0
for {set round 0} {$round < 3} {incr round} {
    set endpoints {}
    foreach corner {slow typical fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 -group_path_count 100 \
            -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin direction] eq "input" && [get_property $pin slack_max] > 1.0} {
                dict set endpoints [get_full_name $pin] 1
            }
        }
    }
    if {![dict size $endpoints]} {
        break
    }
    foreach name [dict keys $endpoints] {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set box [[$iterm getInst] getBBox]
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [get_pins $name] \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name hold_mend -net_name hold_mend_net
        incr mended
    }
}
puts "eco: $mended delay gates on hold misses that repair left"
set_dont_use $hold_cells

# Repair setup by sizing and pin swaps
# Setup repair resizes some 480 cells, whose 1,300 nets are routed again. A
# reroute of those nets alone stuck at 4,705 shorts in the west half of the
# mid channel in run route_seventeenth, and cost more slack than the repair
# gained in route_fifteenth (-2.454 ns before, -3.730 ns at sign-off), so
# the repair runs only with ECO_SETUP_REPAIR=1. A third round with it on
# run route_twentyfourth read -0.197 ns at sign-off against -0.181 ns
# without it (trial t4).
if {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin 0.0 -max_passes 5 -sequence "sizeup,swap"
} else {
    puts "eco: setup repair left out"
}

# Legalize only the new and resized cells
# Cells that the repair left alone are locked, so that their wires stay.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {200 40}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Check placement without the tie cells' padding
# The antenna repair after detailed routing places its diodes without that
# padding, and four tie cells of the SRAM inputs had a diode beside them in
# run route_fifteenth, which failed the padding check here (DPL-0011).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
puts "eco: [llength $changed] new or resized cells"

# Reroute the nets of the changed cells
# The incremental route destroys the wires of the nets that the repairs
# touched and frees their tracks, so only the wires that it leaves are
# destroyed here. A wire destroyed before it stays counted as blockage. On
# run route_eighteenth's routed database that took the guides of the 1,293
# changed nets from 369 mm to 485 mm, and one net from 269 um to 3,126 um
# round the SRAMs, where the route that frees the wires gives 342 mm.
set changed_nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
global_route -end_incremental -resistance_aware -allow_congestion
set left 0
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr left
    }
}
puts "eco: [dict size $changed_nets] changed nets routed again, $left of them with wires left by the incremental route"

# Route the nets of the electrical misses again
# Their wires go, so that the straight guides below apply to those that run
# far round their pins.
set electrical_rerouted 0
dict for {name net} $electrical_nets {
    if {[dict exists $changed_nets $name]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set changed_nets $name $net
    incr electrical_rerouted
}
puts "eco: $electrical_rerouted more nets of electrical misses routed again"

# Route every net again globally before a full reroute
# In trial r1 the incremental route took a changed net of the worst path
# from 264 um to 3,084 um of wire (541 fF, 8.4 ns of slew). A global route of every net, with the layer adjustments of the
# global-route stage, gives the detailed route fresh guides.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "changed"}]
if {$reroute eq "all"} {
    set_global_routing_layer_adjustment met1 0.5
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
    global_route -resistance_aware -allow_congestion -congestion_report_file $report_dir/${eco_stage}_congestion.rpt
}

# Guide detoured nets straight over their pins
# The incremental route takes a few changed nets far round the busy corners
# of the SRAMs. In run route_sixteenth a 143 um connection on the worst path
# went 2.5 mm round the entry store's north SRAM on met1 and met2 (361 fF,
# 3.9 ns of slew), and the next round routed it the same way. A net of up to
# four pins whose guides span more than three times its pins, and 100 um
# more, gets one guide on li1 to met4 over its pins' bounding box instead,
# unless that box reaches more than 10 um into a macro, and the detailed
# route finds its path inside it. Most detours go round the busy west half
# of the mid channel, so only the worst few are taken straight through it.
# With every net over twice its pins taken straight (37 nets, up to 1.1 mm
# of pins), the route of run route_seventeenth's first attempt stuck at
# 4,367 shorts there.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set tech [ord::get_db_tech]
set gcell [expr {int(6.9 * $dbu)}]
set die [$block getDieArea]
set straightened 0
dict for {name net} $changed_nets {
    set guides [$net getGuides]
    if {![llength $guides]} {
        continue
    }
    set pins [$net getTermBBox]
    set x0 [$pins xMin]
    set y0 [$pins yMin]
    set x1 [$pins xMax]
    set y1 [$pins yMax]
    set pin_span [expr {$x1 - $x0 + $y1 - $y0}]
    set gx0 $x0
    set gy0 $y0
    set gx1 $x1
    set gy1 $y1
    foreach guide $guides {
        set box [$guide getBox]
        set gx0 [expr {min($gx0, [$box xMin])}]
        set gy0 [expr {min($gy0, [$box yMin])}]
        set gx1 [expr {max($gx1, [$box xMax])}]
        set gy1 [expr {max($gy1, [$box yMax])}]
    }
    set guide_span [expr {$gx1 - $gx0 + $gy1 - $gy0}]
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pin_count > 4 || $guide_span <= 3 * $pin_span || $guide_span <= $pin_span + 100 * $dbu} {
        continue
    }
    set bx0 [expr {max([$die xMin], $x0 - $gcell)}]
    set by0 [expr {max([$die yMin], $y0 - $gcell)}]
    set bx1 [expr {min([$die xMax], $x1 + $gcell)}]
    set by1 [expr {min([$die yMax], $y1 + $gcell)}]
    set blocked 0
    foreach macro $macro_boxes {
        lassign [lmap value $macro step {1 1 -1 -1} {expr {$value + $step * 10 * $dbu}}] mx0 my0 mx1 my1
        if {$bx0 < $mx1 && $mx0 < $bx1 && $by0 < $my1 && $my0 < $by1} {
            set blocked 1
        }
    }
    if {$blocked} {
        puts [format "eco: %s keeps its guides over %.0f um, since its pins lie across a macro" $name \
            [expr {$guide_span / double($dbu)}]]
        continue
    }
    foreach guide $guides {
        odb::dbGuide_destroy $guide
    }
    set rect [odb::new_Rect $bx0 $by0 $bx1 $by1]
    foreach {layer via_layer} {li1 met1 met1 met2 met2 met3 met3 met4 met4 met4} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0
    }
    puts [format "eco: %s guided straight, %.0f um of guides for %.0f um of pins" $name \
        [expr {$guide_span / double($dbu)}] [expr {$pin_span / double($dbu)}]]
    incr straightened
}
puts "eco: $straightened detoured nets guided straight"

# Route every net again from its guides
# With ECO_REROUTE=all the wires of every routed signal and clock net are
# destroyed and the guides kept, so that the detailed route starts afresh
# with the rounds of a first route. In run route_seventeenth the reroute of
# the changed nets alone stuck at 807 violations after slew repair (744 of
# them shorts between a rerouted net and an unchanged one) and at 4,367
# after setup repair, where the first route of the same guides had closed
# to 26. Nets without guides keep their wires.
if {$reroute eq "all"} {
    set cleared 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        if {![llength [$net getGuides]]} {
            incr kept
            continue
        }
        odb::dbWire_destroy $wire
        incr cleared
    }
    puts "eco: wires of $cleared nets destroyed for a route from the guides, $kept nets without guides keep theirs"
} elseif {$reroute ne "changed"} {
    error "eco: ECO_REROUTE is '$reroute', not 'all' or 'changed'"
}

# Route the nets that cross the changes again
# The kept wires fill the tracks where the changes lie, and the router only
# rips up the nets of each marker inside their own guides. On run
# route_eighteenth's routed database a reroute of the 1,293 changed nets
# alone stuck at 4,482 violations with the detoured guides and at 6,475 with
# straight ones. Every net whose guides share a routing cell with the guides
# of a net without wires therefore loses its wires too and keeps its
# guides. There, 27,042 nets were routed again and the route fell to 24
# violations, 13 of them at the SRAM pins. The step runs with
# ECO_CROSSING_REROUTE=1, which the slew and setup repairs want; the flow's
# hold-only rounds change too few nets to need it.
if {$reroute eq "changed" && [info exists ::env(ECO_CROSSING_REROUTE)] && $::env(ECO_CROSSING_REROUTE)} {
    set cells {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            for {set x [expr {[$box xMin] / $gcell}]} {$x <= ([$box xMax] - 1) / $gcell} {incr x} {
                for {set y [expr {[$box yMin] / $gcell}]} {$y <= ([$box yMax] - 1) / $gcell} {incr y} {
                    dict set cells $x,$y 1
                }
            }
        }
    }
    set crossing {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set shared 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            for {set x [expr {[$box xMin] / $gcell}]} {!$shared && $x <= ([$box xMax] - 1) / $gcell} {incr x} {
                for {set y [expr {[$box yMin] / $gcell}]} {$y <= ([$box yMax] - 1) / $gcell} {incr y} {
                    if {[dict exists $cells $x,$y]} {
                        set shared 1
                        break
                    }
                }
            }
            if {$shared} {
                break
            }
        }
        if {$shared} {
            lappend crossing $net
        }
    }
    foreach net $crossing {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [dict size $cells] routing cells under the changed nets, wires of [llength $crossing] nets crossing them destroyed"
}

# Route the changes on met1 to met4
# With the rounds of a route after a repair, and the threads of the
# detailed route. A detailed route of a database read back from disk stops
# (DRT-1231) at a standard-cell pin for which pin access found no access
# point, even where the pin's net is already routed (trial e, on run
# route_fifteenth's routed database). The net of each such pin is routed
# again, one pin at a time.
proc route_with_access {args} {
    for {set attempt 0} {$attempt < 10} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
            error $message
        }
        set slash [string last / $pin_name]
        set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        puts "eco: $pin_name has no access point, so [$net getName] is routed again"
        odb::dbWire_destroy [$net getWire]
    }
    error "eco: pins still without access point after $attempt routes"
}
set droute_rounds [list -droute_end_iter [expr {[info exists ::env(REPAIR_DROUTE_ITERATIONS)]
    ? $::env(REPAIR_DROUTE_ITERATIONS) : 12}]]
set first_rounds $droute_rounds
if {$reroute eq "all"} {
    set first_rounds [list -droute_end_iter [expr {[info exists ::env(DROUTE_ITERATIONS)]
        ? $::env(DROUTE_ITERATIONS) : 24}]]
}
set antenna_limit [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 2}]
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 13}]
route_with_access -output_drc $report_dir/${eco_stage}_drc.rpt {*}$first_rounds -verbose 1

# Repair the antennas of the rerouted nets
set antenna_rounds 0
while {$antenna_rounds < $antenna_limit && [check_antennas]} {
    repair_antennas -ratio_margin 10 -allow_congestion
    route_with_access -output_drc $report_dir/${eco_stage}_drc.rpt {*}$droute_rounds -verbose 1
    incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $report_dir/${eco_stage}_antennas.txt]
puts "eco: $antenna_rounds rounds of antenna repair, $antenna_nets nets over the antenna ratio left"

# The router's report lists at most 10,000 markers of each type, so a type
# that reaches that many is counted as at least that; the router's own
# count of the last round is in the log (DRT-0199).
set channel [open $report_dir/${eco_stage}_drc.rpt]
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
    puts "eco: at least $violations violations left; the report stops at 10,000 of: [join $capped {, }]"
} else {
    puts "eco: $violations violations left"
}

write_db $flow_dir/$eco_stage.odb
puts "eco: wrote $flow_dir/$eco_stage.odb"
puts [format "eco, before: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast)" {*}$before]
