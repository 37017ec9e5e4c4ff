source [file join [file dirname [info script]] open.tcl]

read_physical
read_timing SS
read_db $result_dir/5_1_groute.odb
set_layers

# DETAILED ROUTE
# The layers come from set_routing_layers in set_layers. At the top the markers
# stood between 1,635 and 1,298 from the 3rd to the 9th iteration, about 50
# fewer an iteration at 4 to 6 minutes each (run top-r4), so the top stops
# after the 5th and leaves the rest to the report.
set end_iteration [dict get {wbl_lane 64 wbl_top 5} $level]
detailed_route -output_drc $result_dir/5_2_route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $end_iteration
check_antennas
write_db $result_dir/5_2_route.odb
