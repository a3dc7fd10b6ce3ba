# Inlet-RA detailed routing

source flow/setup.tcl
read_stage 5_1_groute

# Detailed routing on met1 to met4
detailed_route -output_drc $report_dir/5_route_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

write_db $flow_dir/5_route.odb
puts "droute: wrote $flow_dir/5_route.odb"
