# Inlet-RA abstract and netlists

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
set view_dir $flow_dir/views
if {![file exists $flow_dir/$stage.odb]} {
    error "views: missing $flow_dir/$stage.odb"
}
file mkdir $view_dir
set_thread_count 4
read_db $flow_dir/$stage.odb

# Sort the masters by what a netlist needs
# Fill cells hold no devices and go from both netlists. Taps and decaps
# carry only supplies, so they stay in the LVS netlist alone.
set spacers {}
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {[$master getType] eq "CORE_SPACER"} {
            lappend spacers [$master getName]
            lappend physical [$master getName]
        } elseif {$signal_pins == 0} {
            lappend physical [$master getName]
        }
    }
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $view_dir/inlet_ra.lef

# Write the netlists
write_verilog -remove_cells $physical $view_dir/inlet_ra.v
write_verilog -include_pwr_gnd -remove_cells $spacers $view_dir/inlet_ra.pg.v

foreach view {inlet_ra.lef inlet_ra.v inlet_ra.pg.v} {
    if {![file exists $view_dir/$view] || [file size $view_dir/$view] == 0} {
        error "views: $view_dir/$view was not written"
    }
    puts "views: wrote $view_dir/$view from $stage"
}
