# Inlet-RA constraints view

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
set view_dir $flow_dir/views
set mode $::env(MODE)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corners {ss_100C_1v60 ff_n40C_1v95}
set inputs [list $flow_dir/$stage.odb constraints/inlet_ra.$mode.sdc]
foreach corner $corners {
    lappend inputs $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    if {$parasitics eq "spef"} {
        lappend inputs $view_dir/inlet_ra_$corner.spef
    }
}
foreach input $inputs {
    if {![file exists $input]} {
        error "views: missing $input"
    }
}
file mkdir $view_dir
set_thread_count 4
read_db $flow_dir/$stage.odb

# Read both corners
# The port budgets refer to the register nearest the mean clock arrival, so
# it is chosen over both corners at once to let one file serve either.
define_corners {*}$corners
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [[$inst getMaster] getName] 1
    }
}
set sram_libs [lmap macro [dict keys $macros] {
    glob $kit/sky130_sram_macros/lib/${macro}_*.lib
}]
foreach corner $corners {
    read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach sram_lib $sram_libs {
        read_liberty -corner $corner $sram_lib
    }
}

# Annotate parasitics before the constraints
# Placement estimates serve a database that is not routed yet.
if {$parasitics eq "spef"} {
    foreach corner $corners {
        read_spef -corner $corner $view_dir/inlet_ra_$corner.spef
    }
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# Read and write the mode's constraints
# Clocks are propagated from the clock tree stage on.
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc constraints/inlet_ra.$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set sdc $view_dir/inlet_ra_$mode.sdc
write_sdc -no_timestamp $sdc

if {![file exists $sdc] || [file size $sdc] == 0} {
    error "views: $sdc was not written"
}
puts "views: wrote $sdc from $stage with $parasitics parasitics"
