source [file join [file dirname [info script]] open.tcl]

read_physical
read_timing SS
read_db $result_dir/5_1_groute.odb
set_layers

# DETAILED ROUTE
# The layers come from set_routing_layers in set_layers.
detailed_route -output_drc $result_dir/5_2_route_drc.rpt -save_guide_updates -verbose 1
check_antennas
write_db $result_dir/5_2_route.odb
