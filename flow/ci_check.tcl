# Inlet-RA checks after global placement

source flow/setup.tcl
set mode $::env(MODE)
read_db $flow_dir/3_1_global_place.odb
set_layers
set block [ord::get_db_block]
set failures 0

# Read the mode's constraints and catch patterns that match nothing
utl::teeStringBegin
read_sdc constraints/inlet_ra.$mode.sdc
set messages [utl::teeStringEnd]
set unmatched 0
foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        incr unmatched
    }
}
puts "ci: $mode, $unmatched constraints that match nothing"
incr failures $unmatched

# Every endpoint constrained, every register clocked
tee -quiet -variable setup_report {check_setup -verbose}
set findings [regexp -all -line {^Warning: .*$} $setup_report]
foreach line [regexp -all -inline -line {^Warning: .*$} $setup_report] {
    puts "ci: $mode, $line"
}
puts "ci: $mode, $findings timing setup findings"
incr failures $findings

# Macros legal
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_name} {
        lappend macros $inst
    }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set problems {}
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {$x % 5 || $y % 5} {
        lappend problems "off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "not fixed"
    }
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90} && ![[$inst getMaster] getSymmetryR90]} {
        lappend problems "turned against its symmetry"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
            && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend problems "lies on row [$row getName]"
            break
        }
    }
    if {[llength $problems]} {
        puts "ci: macro [$inst getName] [join $problems {, }]"
        incr illegal
    }
}
puts "ci: [llength $macros] macros, $illegal placed illegally"
incr failures $illegal
if {[llength $macros] != 8} {
    incr failures
}

# Supply pins on their nets, and macro supply bars on the grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            puts "ci: supply pin [$inst getName]/[[$iterm getMTerm] getName] not on $wanted"
            incr unconnected
        }
    }
}
foreach inst $macros {
    foreach {pin connected total} [macro_supply_bars $inst] {
        if {$connected < $total} {
            puts "ci: [$inst getName]/$pin reaches the grid on $connected of $total bars"
            incr unconnected
        }
    }
}
puts "ci: $unconnected unconnected supply pins"
incr failures $unconnected

if {$failures} {
    puts "ci: $mode FAIL, $failures findings"
    exit 1
}
puts "ci: $mode PASS"
