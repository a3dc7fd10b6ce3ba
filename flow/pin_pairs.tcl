# Inlet-RA close SRAM pin pairs

# Each SRAM has data inputs whose met4 stubs lie 0.3 um from an unconnected
# read-data pin of port 0 (din0[11] beside dout0[3], din0[24] beside
# dout0[9]). The detailed route reaches some of these inputs through met4
# across the neighbour, on the two macros of the west inner column in every
# run from route_fifteenth to route_seventeenth, and no reroute has mended
# them. A pair is a connected, routed pin within 0.35 um of an unconnected
# one.
proc pin_box {iterm} {
    set box [$iterm getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc close_pin_pairs {} {
    set block [ord::get_db_block]
    set limit [expr {round(0.35 * [$block getDbUnitsPerMicron])}]
    set pairs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set open_pins {}
        set used_pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                lappend open_pins $iterm
            } elseif {[[$iterm getNet] getWire] ne "NULL"} {
                lappend used_pins $iterm
            }
        }
        foreach iterm $used_pins {
            lassign [pin_box $iterm] px0 py0 px1 py1
            foreach other $open_pins {
                lassign [pin_box $other] ox0 oy0 ox1 oy1
                if {$ox0 - $px1 < $limit && $px0 - $ox1 < $limit && $oy0 - $py1 < $limit && $py0 - $oy1 < $limit} {
                    lappend pairs [list $inst $iterm $other]
                }
            }
        }
    }
    return $pairs
}

# Window of a pair, 5 um round both pins
proc pair_window {pair} {
    lassign $pair inst iterm other
    set margin [expr {round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [pin_box $iterm] px0 py0 px1 py1
    lassign [pin_box $other] ox0 oy0 ox1 oy1
    return [list [expr {min($px0, $ox0) - $margin}] [expr {min($py0, $oy0) - $margin}] \
        [expr {max($px1, $ox1) + $margin}] [expr {max($py1, $oy1) + $margin}]]
}

# Count the router's markers in each pair's window
# The router's checker reads the database once per session, so a count
# after a wire edit needs a session of its own.
proc count_markers {pairs tag} {
    set counts {}
    set total 0
    set index 0
    foreach pair $pairs {
        set report $::report_dir/pins_${tag}_$index.rpt
        file delete $report
        drt::check_drc -box [pair_window $pair] -output_file $report
        if {![file exists $report]} {
            error "pins: the router's check wrote no report $report"
        }
        set channel [open $report]
        set count [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
        lassign $pair inst iterm other
        if {$count} {
            puts [format "pins: %s, %d markers at %s/%s beside %s" $tag $count [$inst getName] \
                [[$iterm getMTerm] getName] [[$other getMTerm] getName]]
        }
        lappend counts $count
        incr total $count
        incr index
    }
    puts "pins: $tag, $total markers at the close pins"
    return $counts
}
