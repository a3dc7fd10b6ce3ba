# Inlet-RA fill and final views

set ::clock_tree_built 1
source flow/setup.tcl

# The final database starts from the pin stage, or from the stage that
# FINAL_SOURCE names (make FINAL_SOURCE=5_route)
set final_source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_5_pin_access"}]
if {$final_source ni {5_5_pin_access 5_4_eco3 5_4_eco 5_3_eco 5_route}} {
    error "finish: FINAL_SOURCE must be 5_5_pin_access, 5_4_eco3, 5_4_eco, 5_3_eco or 5_route, not $final_source"
}
puts "finish: from $final_source"
read_stage $final_source

# Fill the rows and the metal
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
density_fill -rules $platform_dir/fill.json
check_placement -verbose

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
puts "finish: wrote $flow_dir/6_final.odb"
