# Inlet-RA parasitics

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$flow_dir/views"}]
set corner $::env(CORNER)

# Take the kit's RC rules of the corner
# The slow corner is extracted with maximum RC, the typical corner (for the
# idle power script) with nominal RC and the fast corner with minimum RC, as
# sign-off extracts them.
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
foreach input [list $flow_dir/$stage.odb $rules] {
    if {![file exists $input]} {
        error "views: missing $input"
    }
}
file mkdir $view_dir
set_thread_count 4
read_db $flow_dir/$stage.odb

# Extract and write the corner's SPEF
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
set spef $view_dir/inlet_ra_$corner.spef
write_spef $spef

if {![file exists $spef] || [file size $spef] == 0} {
    error "views: $spef was not written"
}
puts "views: wrote $spef from $stage with $rc RC"
