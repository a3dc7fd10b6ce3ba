# Inlet-RA timing model

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
set view_dir $flow_dir/views
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set spef $view_dir/inlet_ra_$corner.spef
set inputs [list $flow_dir/$stage.odb $cell_lib constraints/inlet_ra.$mode.sdc]
if {$parasitics eq "spef"} {
    lappend inputs $spef
}
foreach input $inputs {
    if {![file exists $input]} {
        error "views: missing $input"
    }
}
file mkdir $view_dir
set_thread_count 4
read_db $flow_dir/$stage.odb

# Read one corner only
# With both corners loaded, write_timing_model gives the fast model the slow
# corner's clock-to-output, which hides hold misses at the chip level.
read_liberty $cell_lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [[$inst getMaster] getName] 1
    }
}
foreach macro [dict keys $macros] {
    # The SRAM release has a typical view only, which stands in here.
    set sram_libs [glob -nocomplain $kit/sky130_sram_macros/lib/${macro}_*.lib]
    if {[llength $sram_libs] != 1} {
        error "views: expected one Liberty view of $macro, found [llength $sram_libs]"
    }
    read_liberty [lindex $sram_libs 0]
}

# Annotate parasitics
# Placement estimates serve a database that is not routed yet.
if {$parasitics eq "spef"} {
    read_spef $spef
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# Skip the drive cells
# write_timing_model adds the clock port's driving cell to every arc, so the
# sign-off constraints' drive cells are left out of this session only.
rename set_driving_cell ""
proc set_driving_cell {args} {}

# Read the mode's constraints
# Clocks are propagated from the clock tree stage on.
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc constraints/inlet_ra.$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Write the model
set model $view_dir/inlet_ra_${mode}_$corner.lib
write_timing_model -library_name inlet_ra_${mode}_$corner -cell_name inlet_ra $model

if {![file exists $model] || [file size $model] == 0} {
    error "views: $model was not written"
}
puts "views: wrote $model from $stage with $parasitics parasitics"
