# Inlet-RA clock tree

source flow/setup.tcl
read_stage 3_place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Move the unit clock gates next to their clock root
set root_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
        || ![regexp {^(u_gate_\w+|u_apb_regs\.u_bank_gate)\.u_cell$} $name]} {
        continue
    }
    set port [expr {[string match u_apb_regs.* $name] ? "clk_apb" : "clk_core"}]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {$port eq "clk_core" ? [[$block getCoreArea] yMin] : [[$block getCoreArea] yMax] - 5 * 2720}]
    $inst setLocation $x $y
    lappend root_cells $name
}
set unit_gates $root_cells

# Buffer each clock port beside its unit gates
# The root buffer drives the unit gates and one branch buffer for the
# ungated registers and fine gates, whose stage stands in for the unit
# gate's delay. Both are buf_16, because the tree builder skips a net that is
# driven by a cell from its own buffer list.
set tree_nets {}
set subtree_nets {}
foreach port {clk_core clk_apb} {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {$port eq "clk_core" ? [[$block getCoreArea] yMin] / $dbu + 5.44
        : [[$block getCoreArea] yMax] / $dbu - 8.16}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [get_nets $port] -location [list $x $y] \
        -buffer_name ${port}_root -net_name ${port}_root
    set root [[lindex [[$block findNet $port] getITerms] 0] getInst]
    set branch_pins {}
    foreach pin [get_pins -of_objects [get_nets [[[$root findITerm X] getNet] getName]] -filter "direction == input"] {
        if {[lsearch -exact $unit_gates [[[sta::sta_to_db_pin $pin] getInst] getName]] < 0} {
            lappend branch_pins $pin
        }
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $branch_pins -location [list [expr {$x + 10}] $y] \
        -buffer_name ${port}_branch -net_name ${port}_branch
    set branch [[lindex [[[$root findITerm X] getNet] getITerms] end] getInst]
    foreach iterm [[[$root findITerm X] getNet] getITerms] {
        if {[string match ${port}_branch* [[$iterm getInst] getName]]} {
            set branch [$iterm getInst]
        }
    }
    lappend tree_nets [[[$branch findITerm X] getNet] getName]
    lappend root_cells [$root getName] [$branch getName]
    if {$port eq "clk_core"} {
        lappend subtree_nets [[[$branch findITerm X] getNet] getName]
    }
}

# Buffer the fine clock gates
# A fine gate drives a small, compact group of registers itself. A larger
# group gets one buffer for each square of 80 um, with the gate moved to the
# middle of its registers, because the tree builder would put three levels of
# buffers even on a few dozen registers. Most squares hold four or five
# registers, which a clkbuf_4 drives within the clock slew limit. A clkbuf_8
# on each of them took 0.006 mm2 more of the spine.
set bucket_size [expr {80 * $dbu}]
proc fine_buffer_cell {sinks} {
    if {$sinks > 16} {
        return sky130_fd_sc_hd__clkbuf_16
    }
    return [expr {$sinks > 6 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
}
proc buffer_fine_gate {inst sinks} {
    global bucket_size dbu fine_buffers
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    if {[llength $sinks] <= 8 && $span <= $bucket_size} {
        return
    }
    set buckets {}
    foreach sink $sinks {
        lassign $sink pin x y
        dict lappend buckets [expr {$x / $bucket_size}],[expr {$y / $bucket_size}] $sink
    }
    dict for {key members} $buckets {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members] / double($dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / [llength $members] / double($dbu)}]
        insert_buffer -buffer_cell [fine_buffer_cell [llength $members]] -load_pins [lmap sink $members {lindex $sink 0}] \
            -location [list $x $y] -buffer_name fine_clock_buffer -net_name fine_clock_net
        incr fine_buffers
    }
}

# Split the spread fine gates of port registers
# A fine gate whose registers span more than 400 um gets a tree of its own.
# Where those registers include port registers, such as the intake's by the
# west pins with their neighbours in the logic, the tree put them 2 ns after
# the median register. Such a gate is copied instead once for each square of
# 300 um of its registers. Each copy takes the same clock, enable and test
# enable and stands among its own registers, so the branch tree reaches
# them all at one depth. Other spread gates keep their tree, because copies
# far from the logic that computes their enable missed the gating check by
# up to 2.8 ns (the deferral entries' write enables).
#
# The scan chains' last registers drive scan_out and count as port
# registers too. In run route_sixteenth the end of chain 2 stayed on its
# unit tree and was clocked 0.81 ns after the mean of the other port
# registers.
set port_registers {}
foreach cell [concat \
    [get_fanout -from [get_ports {flt_valid flt_data[*] rep_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] \
        -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports {flt_ready rep_valid rep_data[*] apb_prdata[*] apb_pready apb_pslverr scan_out[*]}] \
        -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $cell] 1
}
proc drives_port_register {sinks} {
    foreach sink $sinks {
        if {[dict exists $::port_registers [get_full_name [get_cells -of_objects [lindex $sink 0]]]]} {
            return 1
        }
    }
    return 0
}
set cluster_size [expr {300 * $dbu}]
set fine_gates 0
set fine_buffers 0
set gate_copies 0
set gates {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
        && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gates $inst
    }
}
set fine_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    if {[lsearch -exact $unit_gates [$inst getName]] >= 0} {
        lappend tree_nets [$net getName]
        if {![string match u_apb_regs.* [$inst getName]]} {
            lappend subtree_nets [$net getName]
        }
        continue
    }
    $inst swapMaster $fine_master
    incr fine_gates
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        lappend sinks [list $pin $x $y]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > 400 * $dbu && ![drives_port_register $sinks]} {
        lappend tree_nets [$net getName]
        continue
    }
    set split [expr {$span > 400 * $dbu}]
    set clusters {}
    foreach sink $sinks {
        lassign $sink pin x y
        set key [expr {$split ? "[expr {$x / $cluster_size}],[expr {$y / $cluster_size}]" : "all"}]
        dict lappend clusters $key $sink
    }
    set order [lsort -integer -decreasing -index 1 [lmap {key members} $clusters {list $key [llength $members]}]]
    set first 1
    foreach item $order {
        set sinks [dict get $clusters [lindex $item 0]]
        if {$first} {
            set first 0
            buffer_fine_gate $inst $sinks
            continue
        }
        set copy [odb::dbInst_create $block $fine_master [$inst getName]_copy$gate_copies]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block [$net getName]_copy$gate_copies]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $sinks {
            set iterm [sta::sta_to_db_pin [lindex $sink 0]]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setPlacementStatus PLACED
        incr gate_copies
        set sinks [lmap sink $sinks {list [get_pins [get_full_name [lindex $sink 0]]] [lindex $sink 1] [lindex $sink 2]}]
        buffer_fine_gate $copy $sinks
    }
}
puts "cts: $fine_gates fine clock gates with $gate_copies copies, $fine_buffers buffers below them, [llength $tree_nets] nets get a tree"

# Give the port registers trunks of their own
# On the unit trees the port registers by the west and east pins are the
# farthest leaves, so they launched well after the logic they feed. Each
# group of them, by driving net and by side, is taken off its tree at the
# pin that sits on the unit or branch net and gets a chain of clkbuf_16 from
# the clock root up the spine and along the mid channel to a tap among its
# registers. A stage drives about 1 mm, because at ss a clkbuf_16 takes
# about 0.4 ns, while 1 mm of met3 adds under 20 ps. The tree builder
# leaves the chains alone, and a step below delays each chain to the median
# of the logic.
proc trunk_sink {iterm} {
    for {set depth 0} {$depth < 50} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        if {[lsearch -exact $::subtree_nets [$net getName]] >= 0} {
            return $iterm
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set next NULL
        foreach name {A CLK} {
            set term [$driver findITerm $name]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                set next $term
            }
        }
        if {$next eq "NULL"} {
            return NULL
        }
        set iterm $next
    }
    return NULL
}
set core_box [$block getCoreArea]
set third [expr {([$core_box xMax] - [$core_box xMin]) / 3}]
set trunk_groups {}
set trunk_registers {}
foreach name [dict keys $port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {![llength $pin]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *sdlclkp* [$master getName]]} {
        continue
    }
    set sink [trunk_sink $iterm]
    if {$sink eq "NULL"} {
        continue
    }
    set x [lindex [[$sink getInst] getLocation] 0]
    set side [expr {$x < [$core_box xMin] + $third ? "west" : ($x > [$core_box xMax] - $third ? "east" : "centre")}]
    set key [list [[$sink getNet] getName] $side]
    dict set trunk_groups $key [[$sink getInst] getName]/[[$sink getMTerm] getName] $sink
    dict lappend trunk_registers $key [get_full_name $pin]
}
set trunk_step [expr {1000 * $dbu}]
set trunk_cells {}
set trunk_gates {}
set trunks {}
dict for {key sinks} $trunk_groups {
    lassign $key net_name side
    set pins {}
    set xs {}
    set ys {}
    foreach sink [dict values $sinks] {
        foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
            if {[sta::sta_to_db_pin $pin] eq $sink} {
                lappend pins $pin
            }
        }
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[string match *sdlclkp* [[[$sink getInst] getMaster] getName]]} {
            dict set trunk_gates [[$sink getInst] getName] 1
        }
    }
    set tap_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set tap_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach term [[$block findNet $net_name] getITerms] {
        if {[$term isOutputSignal]} {
            lassign [[$term getInst] getLocation] root_x root_y
        }
    }

    # Place the tap, then the chain back to the root
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins \
        -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] \
        -buffer_name port_trunk_tap -net_name port_trunk_net
    foreach term [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set head [[$term getInst] getName]
        }
    }
    set tap $head
    dict set trunk_cells $head 1
    set rise [expr {abs($tap_y - $root_y)}]
    set length [expr {$rise + abs($tap_x - $root_x)}]
    set segments [expr {max(1, round($length / double($trunk_step)))}]
    set stages 0
    for {set segment [expr {$segments - 1}]} {$segment >= 0} {incr segment -1} {
        set distance [expr {$segment * $length / $segments}]
        if {$distance <= $rise} {
            set x $root_x
            set y [expr {$root_y + ($tap_y > $root_y ? $distance : -$distance)}]
        } else {
            set x [expr {$root_x + ($tap_x > $root_x ? 1 : -1) * ($distance - $rise)}]
            set y $tap_y
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $head/A] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name port_trunk_buffer -net_name port_trunk_net
        foreach term [[[[$block findInst $head] findITerm A] getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set head [[$term getInst] getName]
            }
        }
        dict set trunk_cells $head 1
        incr stages
    }
    dict set trunks $key [list $head $tap [dict get $trunk_registers $key]]
    puts [format "cts: port trunk %-24s %-6s %2d sinks, %3d port registers, %d stages over %.0f um to %.0f %.0f" \
        $net_name $side [llength $pins] [llength [dict get $trunk_registers $key]] [expr {$stages + 1}] \
        [expr {$length / double($dbu)}] [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
}
lappend root_cells {*}[dict keys $trunk_cells]

# Split each unit tree into registers and fine gates
# The tree builder takes the clock pin of a fine gate for one more sink, so
# the registers behind the gate arrive later than the registers on the same
# tree by the delay of the gate and its buffers. Each unit net therefore
# drives two trees from buf_16 roots of its own, one for the registers and
# one for the fine gates, and the earlier tree is delayed after the build.
set split_pairs {}
foreach name $subtree_nets {
    set gate_pins {}
    set register_pins {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[dict exists $trunk_cells [$inst getName]]} {
            continue
        }
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend gate_pins $pin
        } else {
            lappend register_pins $pin
        }
    }
    if {![llength $gate_pins] || ![llength $register_pins]} {
        continue
    }
    foreach term [[$block findNet $name] getITerms] {
        if {[$term isOutputSignal]} {
            lassign [[$term getInst] getLocation] x y
        }
    }
    set pair {}
    foreach {kind pins} [list register $register_pins gate $gate_pins] {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $pins \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${kind}_tree_root -net_name ${kind}_tree_net
        set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set root [[$term getInst] getName]
            }
        }
        lappend pair [$net getName] $root
        lappend root_cells $root
    }
    set index [lsearch -exact $tree_nets $name]
    set tree_nets [lreplace $tree_nets $index $index [lindex $pair 0] [lindex $pair 2]]
    dict set split_pairs $name $pair
}
puts "cts: [dict size $split_pairs] unit trees split into registers and fine gates"

# Give a unit net with trunks a root of its own for the rest
# A unit net that was not split still gets a tree, and the tree builder would
# take the trunks' first buffers for sinks at its leaves.
foreach name $tree_nets {
    set loads {}
    set trunk_loads 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        if {[dict exists $trunk_cells [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
            incr trunk_loads
        } else {
            lappend loads $pin
        }
    }
    if {!$trunk_loads || ![llength $loads]} {
        continue
    }
    foreach term [[$block findNet $name] getITerms] {
        if {[$term isOutputSignal]} {
            lassign [[$term getInst] getLocation] x y
        }
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name unit_tree_root -net_name unit_tree_net
    set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend root_cells [[$term getInst] getName]
        }
    }
    set index [lsearch -exact $tree_nets $name]
    set tree_nets [lreplace $tree_nets $index $index [$net getName]]
    puts "cts: unit net $name keeps $trunk_loads trunks, its tree starts at [$net getName]"
}

# Legalize, then fix the root cells
# The tree builder otherwise moves each unit gate to the middle of its
# registers.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1500 300}
foreach name $root_cells {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "cts: %s at %.1f %.1f" $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Build the tree on the unit and branch nets
set_wire_rc -clock -layers {met3 met4}
clock_tree_synthesis -clk_nets $tree_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -sink_clustering_enable
set_propagated_clock [all_clocks]

# Measure the tree as later stages do
# The balancing steps below aim at latencies, and every later stage reads
# clock wires with the platform's met3 values. With the builder's met3 and
# met4 mean kept, the median register read 4.931 ns here and 5.101 ns from
# the saved database (run route_ninth).
set_layers
estimate_parasitics -placement

# Split slow leaf nets
# A leaf net whose register clock pins see more than 0.18 ns of slew at the
# slow corner, about 125 ps at the typical one, gets one buffer for each
# square of 60 um of its registers, sized as below the fine gates. The
# margin to the 150 ps limit covers the routed wires (at 0.2 ns, 44 pins
# ended at up to 199 ps in run route_third). The split comes ahead of the
# balancing steps, so that they see the stage it adds.
set split_size [expr {60 * $dbu}]
set leaf_nets {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock] && [get_property $pin slew_max_rise] > 0.18} {
        dict set leaf_nets [[$iterm getNet] getName] 1
    }
}
set split_buffers 0
foreach name [dict keys $leaf_nets] {
    set buckets {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        dict lappend buckets [expr {$x / $split_size}],[expr {$y / $split_size}] [list $pin $x $y]
    }
    dict for {key members} $buckets {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] / double($dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members] / double($dbu)}]
        insert_buffer -buffer_cell [fine_buffer_cell [llength $members]] -load_pins [lmap member $members {lindex $member 0}] \
            -location [list $x $y] -buffer_name leaf_clock_buffer -net_name leaf_clock_net
        incr split_buffers
    }
}
estimate_parasitics -placement
puts "cts: [dict size $leaf_nets] slow leaf nets split by $split_buffers buffers"

# Median clock latency of the registers below each unit gate and below the
# branch of the ungated registers, the port trunks left out
proc subtree_medians {subtree_nets} {
    set latencies {}
    foreach pin [all_registers -clock_pins -clock clk_core] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL" && [lsearch -exact $subtree_nets [$net getName]] < 0} {
            set driver NULL
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq "NULL" || [dict exists $::trunk_cells [$driver getName]]} {
                set net NULL
                break
            }
            set next NULL
            foreach term [$driver getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"
                    && [[$term getMTerm] getName] in {A CLK}} {
                    set next [$term getNet]
                }
            }
            set net $next
        }
        if {$net ne "NULL"} {
            dict lappend latencies [$net getName] [get_property $pin arrival_max_rise]
        }
    }
    set medians {}
    dict for {name values} $latencies {
        set values [lsort -real $values]
        dict set medians $name [lindex $values [expr {[llength $values] / 2}]]
    }
    return $medians
}

# Delay the early fine-gated groups
# The fine gates of one unit stand at different depths of its gate tree and
# drive groups of different size, so their groups spread widely. A group
# more than 0.2 ns before the median fine-gated register of its unit gets a
# driver below its gate, then clkbuf_2 stages in front of that driver while
# it is more than 0.15 ns early. The stages sit behind the fine gate and
# run only while it is open.
proc gated_registers {name} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *sdlclkp* [$master getName]]} {
            continue
        }
        if {[$master isSequential]} {
            lappend pins $pin
        } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend pins {*}[gated_registers [[[$inst findITerm X] getNet] getName]]
        }
    }
    return $pins
}
proc median_latency {pins} {
    set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [lindex $values [expr {[llength $values] / 2}]]
}
set core_pins {}
foreach pin [all_registers -clock_pins -clock clk_core] {
    dict set core_pins [get_full_name $pin] 1
}
set fine_groups {}
set unit_pins {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
        || [lsearch -exact $unit_gates [$inst getName]] >= 0 || [dict exists $trunk_gates [$inst getName]]
        || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        continue
    }
    set pins [gated_registers [[[$inst findITerm GCLK] getNet] getName]]
    if {![llength $pins] || ![dict exists $core_pins [get_full_name [lindex $pins 0]]]} {
        continue
    }
    set unit [lindex [split [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getName] .] 0]
    dict set fine_groups [$inst getName] [list $unit $pins]
    dict lappend unit_pins $unit {*}$pins
}
set unit_targets {}
dict for {unit pins} $unit_pins {
    dict set unit_targets $unit [median_latency $pins]
}
set group_state {}
set group_stages 0
foreach round {driver measure fill fill} {
    set before {}
    dict for {name group} $fine_groups {
        lassign $group unit pins
        set latency [median_latency $pins]
        set gap [expr {[dict get $unit_targets $unit] - $latency}]
        if {$round eq "driver"} {
            set count [expr {$gap > 0.2 ? 1 : 0}]
        } elseif {![dict exists $group_state $name]} {
            set count 0
        } elseif {$round eq "measure"} {
            set count [expr {$gap > 0.15 ? 1 : 0}]
        } else {
            set gain [lindex [dict get $group_state $name] 1]
            set count [expr {$gain > 0 && $gap > 0.1 ? int(round($gap / $gain)) : 0}]
        }
        if {$count <= 0} {
            continue
        }
        set gate [$block findInst $name]
        lassign [$gate getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {$round eq "driver"} {
            set loads [get_pins -of_objects [get_nets [[[$gate findITerm GCLK] getNet] getName]] -filter "direction == input"]
            insert_buffer -buffer_cell [fine_buffer_cell [llength $loads]] -load_pins $loads -location $location \
                -buffer_name group_clock_driver -net_name group_clock_net
            foreach term [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [[$term getInst] getName]
                }
            }
            dict set group_state $name [list $driver 0.0]
        } else {
            set driver [lindex [dict get $group_state $name] 0]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins $driver/A] -location $location \
                    -buffer_name group_clock_delay -net_name group_clock_delay_net
            }
        }
        incr group_stages $count
        dict set before $name [list $latency $count]
    }
    if {![dict size $before]} {
        break
    }
    estimate_parasitics -placement
    if {$round eq "measure"} {
        dict for {name change} $before {
            lassign $change latency count
            set gain [expr {([median_latency [lindex [dict get $fine_groups $name] 1]] - $latency) / $count}]
            dict set group_state $name [list [lindex [dict get $group_state $name] 0] $gain]
        }
    }
}
dict for {unit target} $unit_targets {
    set latencies {}
    dict for {name group} $fine_groups {
        if {[lindex $group 0] eq $unit} {
            lappend latencies [median_latency [lindex $group 1]]
        }
    }
    puts [format "cts: unit %-20s %3d fine-gated groups, medians %.3f to %.3f ns, target %.3f ns" $unit \
        [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $target]
}
puts "cts: $group_stages cells below early fine gates"

# Delay each register tree to the fine-gated registers of its unit
# The early tree of each pair gets clkbuf_2 stages in front of its root
# until the medians of both come within half a stage. Both trees sit behind
# the unit gate, except on the branch of the ungated registers.
set split_nets {}
dict for {name pair} $split_pairs {
    lappend split_nets [lindex $pair 0] [lindex $pair 2]
}
set split_stages 0
set split_gains {}
foreach round {measure fill fill fill} {
    set medians [subtree_medians $split_nets]
    set added {}
    dict for {name pair} $split_pairs {
        lassign $pair register_net register_root gate_net gate_root
        if {![dict exists $medians $register_net] || ![dict exists $medians $gate_net]} {
            continue
        }
        set gap [expr {[dict get $medians $gate_net] - [dict get $medians $register_net]}]
        set root [expr {$gap > 0 ? $register_root : $gate_root}]
        set gap [expr {abs($gap)}]
        if {$round eq "measure"} {
            set count [expr {$gap > 0.15 ? 1 : 0}]
        } else {
            set gain [expr {[dict exists $split_gains $root] ? [dict get $split_gains $root] : 0}]
            set count [expr {$gain > 0 && $gap > 0.1 ? int(round($gap / $gain)) : 0}]
        }
        if {$count <= 0} {
            continue
        }
        lassign [[$block findInst $root] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins $root/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name unit_tree_delay -net_name unit_tree_delay_net
        }
        incr split_stages $count
        dict set added $root [list [expr {$root eq $register_root ? $register_net : $gate_net}] $count]
    }
    if {![dict size $added]} {
        break
    }
    estimate_parasitics -placement
    set after [subtree_medians $split_nets]
    dict for {root change} $added {
        lassign $change net count
        dict set split_gains $root [expr {([dict get $after $net] - [dict get $medians $net]) / $count}]
    }
}
set medians [subtree_medians $split_nets]
dict for {name pair} $split_pairs {
    lassign $pair register_net register_root gate_net gate_root
    if {![dict exists $medians $register_net] || ![dict exists $medians $gate_net]} {
        puts "cts: unit $name has no registers on one of its trees"
        continue
    }
    puts [format "cts: unit %-24s registers %.3f ns, fine-gated registers %.3f ns" $name \
        [dict get $medians $register_net] [dict get $medians $gate_net]]
}
puts "cts: $split_stages delay stages in front of early register and gate trees"

# Delay the early subtrees
# A subtree whose registers are clocked well before those of the deepest unit
# gets delay cells in front of its top buffer. Below a unit gate they are
# gated with the unit, and only the branch of the ungated registers adds cells
# that run while the block idles. The delay cell is a small clock buffer: a
# clkdlybuf4s25_1 in front of a subtree's top buffer added about 1.5 ns at
# ss, so subtrees 0.36 ns early ended 1.2 ns late (run route_seventh).
set subtree_delay_cell sky130_fd_sc_hd__clkbuf_2
set subtree_stages 0
set medians [subtree_medians $subtree_nets]
set target [tcl::mathfunc::max {*}[dict values $medians]]
dict for {name median} $medians {
    puts [format "cts: subtree %-24s median latency %.3f ns before balancing" $name $median]
}
set gains {}
foreach round {measure fill fill fill} {
    set added {}
    dict for {name median} $medians {
        set gap [expr {$target - $median}]
        if {$round eq "measure"} {
            set count [expr {$gap > 0.15 ? 1 : 0}]
        } else {
            set gain [expr {[dict exists $gains $name] ? [dict get $gains $name] : 0}]
            set count [expr {$gain > 0 && $gap > 0.15 ? int(round($gap / $gain)) : 0}]
        }
        if {$count <= 0} {
            continue
        }
        # Keep the port trunks off the delay stages, since the trunks get
        # their own delay below.
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
            if {![dict exists $trunk_cells [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
                lappend loads $pin
            }
        }
        lassign [[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $subtree_delay_cell -load_pins $loads \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name subtree_clock_delay -net_name subtree_clock_delay_net
        }
        incr subtree_stages $count
        dict set added $name $count
    }
    estimate_parasitics -placement
    set before $medians
    set medians [subtree_medians $subtree_nets]
    dict for {name count} $added {
        dict set gains $name [expr {([dict get $medians $name] - [dict get $before $name]) / $count}]
    }
}
dict for {name median} $medians {
    puts [format "cts: subtree %-24s median latency %.3f ns, target %.3f ns" $name $median $target]
}
puts "cts: $subtree_stages delay stages at the top of early subtrees"

# Delay each port trunk to the median of its logic
# Input port registers launch into long paths, and output port registers
# capture from the logic and launch to their pins. Both are aimed 0.1 ns
# ahead of the median register that they feed or that feeds them, so that
# no path through a port register loses time to the clock. The clkbuf_2
# stages go in front of the first trunk buffer, where one stage moves every
# register on the trunk.
set port_logic {}
set port_names {}
foreach trunk [dict values $trunks] {
    foreach name [lindex $trunk 2] {
        dict set port_names [get_full_name [get_cells -of_objects [get_pins $name]]] 1
    }
}
foreach cell [dict keys $port_names] {
    set near [get_fanout -from [get_pins -of_objects [get_cells $cell] -filter "direction == output"] \
        -endpoints_only -only_cells -flat]
    set data_pin [get_pins -quiet $cell/D]
    if {[llength $data_pin]} {
        lappend near {*}[get_fanin -to $data_pin -startpoints_only -only_cells -flat]
    }
    foreach other $near {
        set name [get_full_name $other]
        set clock_pin [get_pins -quiet $name/CLK]
        if {![llength $clock_pin] || [dict exists $port_names $name] || ![dict exists $core_pins [get_full_name $clock_pin]]} {
            continue
        }
        set master [[[sta::sta_to_db_pin $clock_pin] getInst] getMaster]
        if {![$master isBlock] && ![string match *sdlclkp* [$master getName]]} {
            dict set port_logic [get_full_name $clock_pin] 1
        }
    }
}
set logic_median [median_latency [get_pins [dict keys $port_logic]]]
set port_target [expr {$logic_median - 0.1}]
puts [format "cts: %d registers feed or are fed by the port registers, median %.3f ns, port target %.3f ns" \
    [dict size $port_logic] $logic_median $port_target]
proc trunk_latency {pins} {
    set latency 0.0
    foreach pin $pins {
        set latency [expr {max($latency, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    return $latency
}
set trunk_stages 0
set trunk_gains {}
foreach round {measure fill fill} {
    set added {}
    dict for {key trunk} $trunks {
        lassign $trunk head tap pins
        set latency [trunk_latency $pins]
        set gap [expr {$port_target - $latency}]
        if {$round eq "measure"} {
            set count [expr {$gap > 0.15 ? 1 : 0}]
        } else {
            set gain [expr {[dict exists $trunk_gains $key] ? [dict get $trunk_gains $key] : 0}]
            set count [expr {$gain > 0 && $gap > 0.5 * $gain ? int(round($gap / $gain)) : 0}]
        }
        if {$count <= 0} {
            continue
        }
        lassign [[$block findInst $head] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins $head/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name port_trunk_delay -net_name port_trunk_delay_net
        }
        incr trunk_stages $count
        dict set added $key [list $latency $count]
    }
    if {![dict size $added]} {
        break
    }
    estimate_parasitics -placement
    dict for {key change} $added {
        lassign $change before count
        dict set trunk_gains $key [expr {([trunk_latency [lindex [dict get $trunks $key] 2]] - $before) / $count}]
    }
}
dict for {key trunk} $trunks {
    puts [format "cts: port trunk %-24s %-6s latest port register %.3f ns, target %.3f ns" \
        {*}$key [trunk_latency [lindex $trunk 2]] $port_target]
}
puts "cts: $trunk_stages delay stages in front of the port trunks"

# Delay early leaf nets
# Registers that hang straight off a unit's tree run well ahead of those
# behind fine gates. A leaf net whose registers all arrive more than 1 ns
# before the median gets a clkbuf_16 beside them and delay cells in front of
# it. SRAM clock pins on such a net are left to the step below, and nets that
# also feed a clock gate are left alone.
set latencies {}
set leaf_latest {}
foreach pin [all_registers -clock_pins -clock clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set latency [get_property $pin arrival_max_rise]
    lappend latencies $latency
    set name [[$iterm getNet] getName]
    if {![dict exists $leaf_latest $name] || $latency > [dict get $leaf_latest $name]} {
        dict set leaf_latest $name $latency
    }
}
set median [lindex [lsort -real $latencies] [expr {[llength $latencies] / 2}]]
set early_stages 0
dict for {name latest} $leaf_latest {
    set count [expr {int(($median - 0.5 - $latest) / 0.5)}]
    if {$latest > $median - 1.0 || $count < 1} {
        continue
    }
    set loads {}
    set xs {}
    set ys {}
    set gated 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            set gated 1
        } elseif {![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            lappend loads $pin
            lappend xs $x
            lappend ys $y
        }
    }
    if {$gated} {
        continue
    }
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads -location $location \
        -buffer_name early_clock_driver -net_name early_clock_net
    foreach term [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_1 -load_pins [get_pins [$driver getName]/A] \
            -location $location -buffer_name early_clock_delay -net_name early_clock_delay_net
    }
    incr early_stages [expr {$count + 1}]
    puts [format "cts: leaf %s, %d registers at %.3f ns or earlier, %d delay stages" $name [llength $loads] $latest $count]
}
estimate_parasitics -placement
puts [format "cts: median register latency %.3f ns, %d cells on early leaf nets" $median $early_stages]

# Balance the port registers
# Sign-off holds the registers on port paths within 0.5 ns of their mean
# clock arrival at ss. They sit by their pins at the block's edges, below
# different gates, so the tree reaches some groups of them far earlier than
# others. The port registers of each leaf net that runs early are split onto
# a clock buffer of their own, with delay cells in front of it, until they
# come within 0.15 ns of their target. On clk_core that is the trunks'
# target, and on clk_apb the median register of the clock.
set port_groups {}
foreach {clock inputs outputs} [list \
    clk_core {flt_valid flt_data[*] rep_ready} {flt_ready rep_valid rep_data[*] scan_out[0] scan_out[1] scan_out[2]
        scan_out[3] scan_out[4] scan_out[5] scan_out[6]} \
    clk_apb {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}] {
    set latencies {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend latencies [get_property $pin arrival_max_rise]
        }
    }
    set target [lindex [lsort -real $latencies] [expr {[llength $latencies] / 2}]]
    if {$clock eq "clk_core"} {
        set target $port_target
    }
    set cells [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] \
        [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat]]
    set groups {}
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] ne "CLK" || ![$master isSequential]
                || [string match *sdlclkp* [$master getName]]} {
                continue
            }
            dict set groups [[$iterm getNet] getName] [get_full_name $pin] 1
        }
    }

    # Raise the target to 0.3 ns before the latest port register
    # Sign-off measures the spread around the mean of the port registers
    # themselves. A trunk whose chain alone is longer than the target
    # reaches its registers after it, and no delay cell makes them earlier.
    set median $target
    set latest 0.0
    dict for {name pins} $groups {
        foreach pin [dict keys $pins] {
            set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
        }
    }
    set target [expr {max($median, $latest - 0.3)}]
    dict for {name pins} $groups {
        dict set port_groups $clock/$name [list [dict keys $pins] $target]
    }
    puts [format "cts: %d port registers of %s on %d leaf nets, aimed at %.3f ns, target %.3f ns" \
        [llength [join [lmap value [dict values $groups] {dict keys $value}]]] $clock [dict size $groups] $median $target]
}
proc group_latency {pins} {
    set latency 0.0
    foreach pin $pins {
        set latency [expr {max($latency, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    return $latency
}
dict for {key group} $port_groups {
    lassign $group pins target
    puts [format "cts: port group %-40s %3d registers at %.3f ns before balancing" $key [llength $pins] [group_latency $pins]]
}
set port_stages 0
set port_state {}
for {set round 0} {$round < 6} {incr round} {
    set changed 0
    dict for {key group} $port_groups {
        lassign $group pins target
        set latency [group_latency $pins]
        if {$latency >= $target - 0.15} {
            continue
        }
        lassign [expr {[dict exists $port_state $key] ? [dict get $port_state $key] : {"" 0.0}}] driver gain
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
        if {$driver eq ""} {
            # Size the driver for the group's spread as well as its count
            # A clkbuf_4 on two intake registers 220 um apart gave 160 ps of
            # clock slew at tt in run route_sixteenth.
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set cell [fine_buffer_cell [llength $pins]]
            if {$span > 100 * $dbu && $cell eq "sky130_fd_sc_hd__clkbuf_4"} {
                set cell sky130_fd_sc_hd__clkbuf_8
            }
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
                -location $location -buffer_name port_clock_driver -net_name port_clock_net
            foreach term [[[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet] getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [[$term getInst] getName]
                }
            }
            set count 0
        } elseif {$gain > 0} {
            set count [expr {int(round(($target - $latency) / $gain))}]
        } else {
            set count [expr {$target - $latency > 0.3 ? 1 : 0}]
        }
        if {$count <= 0 && [dict exists $port_state $key]} {
            continue
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_1 -load_pins [get_pins $driver/A] \
                -location $location -buffer_name port_clock_delay -net_name port_clock_delay_net
        }
        incr port_stages $count
        dict set port_state $key [list $driver $gain $latency $count]
        incr changed
    }
    if {!$changed} {
        break
    }

    # Measure the delay of one stage in each group
    estimate_parasitics -placement
    dict for {key state} $port_state {
        lassign $state driver gain before count
        if {$count ne "" && $count > 0} {
            set gain [expr {([group_latency [lindex [dict get $port_groups $key] 0]] - $before) / $count}]
        }
        dict set port_state $key [list $driver $gain]
    }
}
dict for {key group} $port_groups {
    lassign $group pins target
    puts [format "cts: port group %-40s %3d registers at %.3f ns, target %.3f ns" \
        $key [llength $pins] [group_latency $pins] $target]
}
puts "cts: $port_stages delay stages in front of early port registers"

# Latest register that captures the read data of each SRAM
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_name} {
        continue
    }
    set name [$inst getName]
    set latest ""
    foreach cell [get_fanout -from [get_pins $name/dout1*] -endpoints_only -only_cells -flat] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin]} {
            set latency [get_property $clock_pin arrival_max_rise]
            if {$latest eq "" || $latency > $latest} {
                set latest $latency
            }
        }
    }
    if {$latest eq ""} {
        error "no register captures the read data of $name"
    }
    foreach pin {clk0 clk1} {
        dict set sram_pins $name/$pin [list $latest 0 0.0]
    }
}

# Delay each SRAM clock pin to its latest capture register
# A leading pin first gets a clkbuf_16 beside it, which keeps the pin's slew
# low and measures a stage. Delay cells for the rest of the lead go in front
# of that buffer. A pin may end up to one stage late, which costs only read
# setup. The target lead is small, because routing added about 0.2 ns to
# the lead at ss (0.370 ns against 0.15 at placement in run route_third).
set delay_cell sky130_fd_sc_hd__clkdlybuf4s25_1
set lead_target 0.05
set delay_stages 0
for {set round 0} {$round < 6} {incr round} {
    set changed 0
    dict for {pin state} $sram_pins {
        lassign $state latest stages gain
        set latency [get_property [get_pins $pin] arrival_max_rise]
        set lead [expr {$latest - $latency}]
        if {$lead <= $lead_target} {
            continue
        }
        set count [expr {$gain > 0 ? max(1, int(($lead - $lead_target) / $gain)) : 1}]
        lassign [split $pin /] name pin_name
        set iterm [[$block findInst $name] findITerm $pin_name]
        set box [$iterm getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        if {$stages == 0} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $pin] -location $location \
                -buffer_name sram_clock_driver -net_name sram_clock_pin_net
            incr count -1
        }
        foreach term [[$iterm getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver [[$term getInst] getName]
            }
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $driver/A] -location $location \
                -buffer_name sram_clock_delay -net_name sram_clock_delay_net
        }
        incr count [expr {$stages == 0 ? 1 : 0}]
        set measured [expr {$stages == 0 ? 0 : $count}]
        incr delay_stages $count
        dict set sram_pins $pin [list $latest [expr {$stages + $count}] $gain $latency $measured]
        incr changed
    }
    if {!$changed} {
        break
    }

    # Measure the delay of one stage at each pin
    estimate_parasitics -placement
    dict for {pin state} $sram_pins {
        lassign $state latest stages gain before added
        if {$added ne "" && $added > 0} {
            set gain [expr {([get_property [get_pins $pin] arrival_max_rise] - $before) / $added}]
        }
        dict set sram_pins $pin [list $latest $stages $gain]
    }
}
dict for {pin state} $sram_pins {
    lassign $state latest stages
    puts [format "cts: %-30s latency %.3f ns, latest capture register %.3f ns, %d delay stages" \
        $pin [get_property [get_pins $pin] arrival_max_rise] $latest $stages]
}

# Repair long clock wires and legalize the tree buffers
repair_clock_nets
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1500 300}
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > $report_dir/4_1_cts_skew.txt

# Write the database for timing repair
# The constraints are read again in a fresh session, because re-reading them
# here after the tree is built crashes the timer.
write_db $flow_dir/4_1_cts.odb
puts "cts: wrote $flow_dir/4_1_cts.odb"
