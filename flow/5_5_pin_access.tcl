# Inlet-RA access to the close SRAM data pins

set ::clock_tree_built 1
source flow/setup.tcl

# Source
# The stage starts from the third timing ECO round, or from the stage that
# PIN_SOURCE names.
set pin_source [expr {[info exists ::env(PIN_SOURCE)] ? $::env(PIN_SOURCE) : "5_4_eco3"}]
if {$pin_source ni {5_4_eco3 5_4_eco 5_3_eco 5_route}} {
    error "pins: PIN_SOURCE must be 5_4_eco3, 5_4_eco, 5_3_eco or 5_route, not $pin_source"
}
read_stage $pin_source
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the close pin pairs and count the router's markers there
source flow/pin_pairs.tcl
set pairs [close_pin_pairs]
puts "pins: [llength $pairs] connected SRAM pins lie within 0.35 um of an unconnected one"
set_thread_count 4
set markers [count_markers $pairs before]

# Decode a wire into its paths
# Each path is its layer and wire type followed by its points and vias. A
# patch rectangle cannot be read back here, so a net with one is left as it
# is and counted.
proc decode_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            lappend paths [list [list [[$decoder getLayer] getName] [$decoder getWireType]]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lset paths end end+1 [list POINT {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lset paths end end+1 [list POINT_EXT {*}[$decoder getPoint_ext]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lset paths end end+1 [list VIA [[$decoder getTechVia] getName]]
        } else {
            return {}
        }
    }
    return $paths
}
proc path_points {path} {
    set points {}
    foreach op [lrange $path 1 end] {
        if {[lindex $op 0] in {POINT POINT_EXT}} {
            lappend points [lrange $op 1 2]
        }
    }
    return $points
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Write a net's paths as its new wire
proc encode_wire {net paths} {
    set tech [ord::get_db_tech]
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        lassign [lindex $path 0] layer type
        $encoder newPath [$tech findLayer $layer] $type
        foreach op [lrange $path 1 end] {
            switch [lindex $op 0] {
                POINT { $encoder addPoint [lindex $op 1] [lindex $op 2] }
                POINT_EXT { $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3] }
                VIA { $encoder addTechVia [$tech findVia [lindex $op 1]] }
            }
        }
    }
    $encoder end
}

# Reach each shorted pin along its own centre line
# A net whose met4 crosses the neighbour pin loses its met4 and its via3
# within 1.5 um of the macro edge. Its met3 then runs from where that via3
# stood to the pin's centre line, and along it to the router's own access
# point on the pin, where a via3 lands. The via's met4 pad lies inside the
# pin, which gives it the minimum area, and its met3 pad keeps 0.3 um from
# the macro's met3 obstruction, which starts 0.62 um inside the edge.
set half_width [expr {round(0.15 * $dbu)}]
set reach [expr {round(1.5 * $dbu)}]
set band [expr {round(0.5 * $dbu)}]
set mended 0
set left 0
foreach pair $pairs count $markers {
    if {!$count} {
        continue
    }
    lassign $pair inst iterm other
    set net [$iterm getNet]
    set name "[$net getName] at [$inst getName]/[[$iterm getMTerm] getName]"
    lassign [pin_box $iterm] px0 py0 px1 py1
    set neighbour [pin_box $other]
    set macro [$inst getBBox]
    if {$px1 - $px0 < $py1 - $py0} {
        error "pins: $name is not a stub on a vertical macro edge"
    }
    set west [expr {abs($px0 - [$macro xMin]) < abs($px1 - [$macro xMax])}]
    lassign $neighbour ox0 oy0 ox1 oy1
    if {$west} {
        set x_low [expr {[$macro xMin] - $reach}]
        set x_high [expr {max($px1, $ox1)}]
    } else {
        set x_low [expr {min($px0, $ox0)}]
        set x_high [expr {[$macro xMax] + $reach}]
    }
    set y_low [expr {min($py0, $oy0) - $band}]
    set y_high [expr {max($py1, $oy1) + $band}]
    set paths [decode_wire [$net getWire]]
    if {![llength $paths]} {
        puts "pins: $name has a patch rectangle, left as it is"
        incr left
        continue
    }

    # Find met4 over the neighbour, and the access point on the pin
    set shorted 0
    set access ""
    foreach path $paths {
        if {[lindex $path 0 0] ne "met4"} {
            continue
        }
        set points [path_points $path]
        foreach point $points {
            lassign $point x y
            if {$x > $px0 && $x < $px1 && $y >= $py0 && $y <= $py1} {
                set access $x
            }
        }
        if {[llength $points] != 2} {
            continue
        }
        lassign $points first second
        lassign $first ax ay
        lassign $second bx by
        set segment [list [expr {min($ax, $bx) - $half_width}] [expr {min($ay, $by) - $half_width}] \
            [expr {max($ax, $bx) + $half_width}] [expr {max($ay, $by) + $half_width}]]
        if {[overlaps $segment $neighbour]} {
            set shorted 1
        }
    }
    if {!$shorted} {
        continue
    }
    if {$access eq ""} {
        puts "pins: $name has no met4 access point on its pin, left as it is"
        incr left
        continue
    }

    # Drop the met4 and via3 near the pin
    set kept {}
    set vias {}
    foreach path $paths {
        set inside 1
        foreach point [path_points $path] {
            lassign $point x y
            if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
                set inside 0
            }
        }
        if {$inside && [lindex $path 0 0] eq "met4"} {
            continue
        }
        if {$inside && [lindex $path 0 0] eq "met3" && [lindex $path end] eq {VIA M3M4_PR}} {
            lappend vias [lindex [path_points $path] 0]
            continue
        }
        lappend kept $path
    }
    if {[llength $vias] != 1} {
        puts "pins: $name has [llength $vias] via3 near its pin, left as it is"
        incr left
        continue
    }

    # Run met3 to the pin's centre line and land a via3
    lassign [lindex $vias 0] via_x via_y
    set centre [expr {($py0 + $py1) / 2}]
    if {$via_y != $centre} {
        lappend kept [list {met3 ROUTED} [list POINT $via_x $via_y] [list POINT $via_x $centre]]
    }
    lappend kept [list {met3 ROUTED} [list POINT $via_x $centre] [list POINT $access $centre]]
    lappend kept [list {met3 ROUTED} [list POINT $access $centre] {VIA M3M4_PR}]
    encode_wire $net $kept
    puts [format "pins: %s reaches its pin on met3 at y %.3f um, via3 at x %.3f um" $name \
        [expr {$centre / double($dbu)}] [expr {$access / double($dbu)}]]
    incr mended
}
puts "pins: $mended nets mended, $left left as they were"

write_db $flow_dir/5_5_pin_access.odb
puts "pins: wrote $flow_dir/5_5_pin_access.odb"
