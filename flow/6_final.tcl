# Inlet-RA fill and final views

set ::clock_tree_built 1
source flow/setup.tcl
read_stage 5_3_eco

# Fill the rows and the metal
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
density_fill -rules $platform_dir/fill.json
check_placement -verbose

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
puts "finish: wrote $flow_dir/6_final.odb"
