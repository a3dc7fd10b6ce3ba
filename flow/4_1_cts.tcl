# Inlet-RA clock tree

source flow/setup.tcl
read_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Move the unit clock gates next to their clock root
# Each unit's subtree then starts beside the root, like the tree of the
# ungated registers.
set unit_gates {}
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
    lappend unit_gates $name
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Fix them there, because the tree builder otherwise moves each gate to the
# middle of its registers.
foreach name $unit_gates {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "cts: unit clock gate %s at %.1f %.1f" $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Build the tree
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Registers that capture the read data of a macro
proc read_captures {inst} {
    set captures {}
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isSequential] && [$load findITerm CLK] ne "NULL"} {
                    dict set captures [$load getName] 1
                } elseif {![$master isBlock]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $captures]
}

proc clock_latency {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Balance the SRAM clock pins with their capturing registers
# The tree builder gives macro sinks a tree of their own, balanced only
# roughly with the registers that capture the read data, most of which sit
# behind a clock gate. An SRAM clock pin that runs early gets a chain of
# clock buffers that takes up the difference at the slow corner, in three
# rounds: one buffer to measure a stage, the rest of the chain, then a
# correction. A late pin is left alone, because it costs only read setup.
estimate_parasitics -placement
sta::worst_slack -max
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_name} {
        continue
    }
    set latencies [lmap flop [read_captures $inst] {clock_latency $flop/CLK}]
    if {![llength $latencies]} {
        error "no register captures the read data of [$inst getName]"
    }
    set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    foreach pin {clk0 clk1} {
        dict set sram_pins [$inst getName]/$pin [list $target [clock_latency [$inst getName]/$pin] 0]
    }
}
set delay_buffer sky130_fd_sc_hd__clkbuf_2
set stage_delay 0.0
set delay_stages 0
proc add_delay_stages {pin count} {
    global block delay_buffer delay_stages
    lassign [split $pin /] name pin_name
    set iterm [[$block findInst $name] findITerm $pin_name]
    set box [$iterm getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    for {set index 0} {$index < $count} {incr index} {
        incr delay_stages
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $pin] -location $location \
            -buffer_name sram_clock_delay_$delay_stages -net_name sram_clock_delay_net_$delay_stages
    }
}
foreach round {measure fill correct} {
    set changed 0
    dict for {pin state} $sram_pins {
        lassign $state target latency stages
        set gap [expr {$target - $latency}]
        if {$round eq "measure"} {
            set count [expr {$gap > 0.1 ? 1 : 0}]
        } elseif {$stage_delay > 0} {
            set count [expr {max(0, int(round($gap / $stage_delay)))}]
        } else {
            set count 0
        }
        if {$count > 0} {
            add_delay_stages $pin $count
            dict set sram_pins $pin [list $target $latency [expr {$stages + $count}]]
            incr changed
        }
    }
    if {!$changed} {
        continue
    }
    estimate_parasitics -placement
    sta::worst_slack -max
    set gains {}
    dict for {pin state} $sram_pins {
        lassign $state target latency stages
        set now [clock_latency $pin]
        if {$round eq "measure" && $stages == 1} {
            lappend gains [expr {$now - $latency}]
        }
        dict set sram_pins $pin [list $target $now $stages]
    }
    if {$round eq "measure" && [llength $gains]} {
        set stage_delay [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
        puts [format "cts: one %s stage adds %.3f ns at an SRAM clock pin" $delay_buffer $stage_delay]
    }
}
dict for {pin state} $sram_pins {
    lassign $state target latency stages
    puts [format "cts: %-30s latency %.3f ns, capture registers %.3f ns, %d delay stages" \
        $pin $latency $target $stages]
}

# Repair long clock wires and legalize the tree buffers
repair_clock_nets
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > $report_dir/4_1_cts_skew.txt

# Write the database for timing repair
# The constraints are read again in a fresh session, because re-reading them
# here after the tree is built crashes the timer.
write_db $flow_dir/4_1_cts.odb
puts "cts: wrote $flow_dir/4_1_cts.odb"
