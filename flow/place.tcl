source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

load_stage $result_dir/3_pdn.odb
set_dont_use $dont_use_cells
if {[file exists $flow_dir/place_$level.tcl]} {
  source $flow_dir/place_$level.tcl
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
global_connect
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "gpl"} {
  source $flow_dir/gpl_checks.tcl
  write_db $result_dir/4_gpl.odb
  exit
}
if {[info commands release_place_blockages] ne {}} {
  release_place_blockages
}

# PORT BUFFERS
source $flow_dir/port_buffers.tcl
buffer_ports_beside_pins

# REPAIR AND LEGALIZATION
# repair_design skips a net held by case analysis, which left scan_en driving
# every scan flop from the port. It is freed for the repair and held again.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 2.0 [join $tie_low /]
repair_tie_fanout -separation 2.0 [join $tie_high /]
set_placement_padding -global -left 1 -right 1
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage 4_place
report_design_area
write_db $result_dir/4_place.odb
