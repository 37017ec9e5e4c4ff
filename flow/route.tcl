source [file join [file dirname [info script]] open.tcl]

read_physical
read_timing SS
read_db $result_dir/5_1_groute.odb
set_layers

# DETAILED ROUTE
# The layers come from set_routing_layers in set_layers. Run top-r5 still
# shed about 20 markers an iteration when it stopped after the 5th (148 left),
# so the top now runs up to 20 iterations, about 2 minutes each once the
# first few have passed.
set end_iteration [dict get {wbl_lane 64 wbl_top 20} $level]
detailed_route -output_drc $result_dir/5_2_route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $end_iteration
check_antennas
write_db $result_dir/5_2_route.odb
