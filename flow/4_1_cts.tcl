# Inlet-RA clock tree

source flow/setup.tcl
read_stage 3_place
estimate_parasitics -placement

# Build the tree
# The SRAM clock pins are sinks like any register, so they are balanced with
# the registers that capture their read data.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets

# Legalize the tree buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
report_clock_skew > $report_dir/4_1_cts_skew.txt

# Write the database for timing repair
# The constraints are read again in a fresh session, because re-reading them
# here after the tree is built crashes the timer.
write_db $flow_dir/4_1_cts.odb
puts "cts: wrote $flow_dir/4_1_cts.odb"
