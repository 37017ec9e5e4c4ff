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

# Each step's wall time goes to the log.
proc stamp {step} {
  puts "STAMP $step [clock format [clock seconds] -format %H:%M:%S]"
}

# TREE'S HOLD BUFFERS
# The tree's hold repair works on placement estimates and had padded some lane
# inputs by more than 100 ps that the global routes do not need (txb_in_data[89]
# held +117 ps in func and +111 ps in shift at FF behind three hold buffers),
# which cost the setup repair 68 ps. Where the level asks for it, those buffers
# go before the route, and hold is repaired again on the routes after setup.
if {[dict get {wbl_lane 1 wbl_top 0} $level]} {
  set hold_buffers [get_cells -quiet hold*]
  if {[llength $hold_buffers] > 0} {
    puts "removing [llength $hold_buffers] hold buffers of the tree's repair"
    remove_buffers {*}$hold_buffers
  }
}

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
stamp global_route
global_route -congestion_iterations 30 -congestion_report_file $result_dir/5_1_groute_congestion.rpt -verbose \
  {*}$global_route_args
estimate_parasitics -global_routing
report_stage 5_1_groute_before_repair
stamp repair_design

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
stamp repair_setup
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
stamp repair_hold
# A trial judged at placement or global route may leave hold to a later run
# The top's hold repair and legalization follow the tree repair's (cts_repair.tcl)
if {![info exists ::env(WBL_TRIAL_NO_HOLD)]} {
  if {$level eq "wbl_top"} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  }
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $dont_use_cells
}
set_placement_padding -global -left 1 -right 1
if {$level eq "wbl_top"} {
  set unpadded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(hold|port_buffer)} [$inst getName]]} {
      lappend unpadded [$inst getName]
    }
  }
  set_placement_padding -instances $unpadded -left 0 -right 0
  detailed_placement -max_displacement {300 60}
} else {
  detailed_placement
}
write_db $result_dir/5_1_groute_repaired.odb
stamp incremental_route
# The same settings as the first route: without them the incremental route
# iterates 50 times and may stop on overflow that the detailed router resolves.
global_route -end_incremental -congestion_iterations 30 \
  -congestion_report_file $result_dir/5_1_groute_congestion_final.rpt {*}$global_route_args
# Where no routes are left the repaired placement is routed again from the
# start, with the same settings. That route is not timing-driven: in run top-r4
# its slack updates kept one core busy for more than 25 minutes.
proc ensure_routes {step} {
  global result_dir global_route_args
  if {![grt::have_routes]} {
    stamp "full_route_after_$step"
    global_route -congestion_iterations 30 -congestion_report_file $result_dir/5_1_groute_congestion_final.rpt \
      -critical_nets_percentage 0 {*}$global_route_args
  }
}
ensure_routes repair
check_placement -verbose
global_connect

# ANTENNAS
# The kit has no diode cell, so the nets are only checked here. In run top-r4
# repair_antennas found nothing to repair and still left the global router
# without routes (EST-0005 at the next parasitic estimate).
stamp antennas
check_antennas

ensure_routes antennas
estimate_parasitics -global_routing
report_stage 5_1_groute
report_clock_trees 5_1_groute
report_design_area
write_db $result_dir/5_1_groute.odb
