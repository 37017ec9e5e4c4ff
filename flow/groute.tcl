source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

set ::env(SIGNOFF_MODE) merged
read_physical
read_corners {SS FF}
read_db $result_dir/5_cts.odb
set_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints 1
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# A level may change the settings in a file of its own.
set global_route_args {}
if {[file exists $flow_dir/groute_$level.tcl]} {
  source $flow_dir/groute_$level.tcl
}
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 2
global_route -congestion_iterations 30 -congestion_report_file $result_dir/5_1_groute_congestion.rpt -verbose \
  {*}$global_route_args
estimate_parasitics -global_routing
report_stage 5_1_groute_before_repair

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/5_1_groute_congestion_final.rpt
check_placement -verbose
global_connect

# ANTENNAS
repair_antennas -iterations 3
check_antennas

estimate_parasitics -global_routing
report_stage 5_1_groute
report_clock_trees 5_1_groute
report_design_area
write_db $result_dir/5_1_groute.odb
