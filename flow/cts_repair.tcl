source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

# Merged mode keeps scan_en and scan_mode free, so that hold repair sees the
# shift paths beside the functional ones. The SDC is read once the tree is
# built, so that its port budgets count from the mean arrival on the tree.
set ::env(SIGNOFF_MODE) merged
read_physical
read_corners {SS FF}
# The last database of the tree's sessions
if {[file exists $flow_dir/cts_balance_$level.tcl]} {
  read_db $result_dir/5_1_cts_balance.odb
} else {
  read_db $result_dir/5_1_cts_scan.odb
}
set_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints 1
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_stage 5_cts_before_repair

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# A trial judged at placement or global route may leave hold to a later run
if {![info exists ::env(WBL_TRIAL_NO_HOLD)]} {
  repair_timing -hold -hold_margin $hold_margin
}
# The repaired netlist before legalization, so that a failed legalization can
# be studied and restarted without another repair
write_db $result_dir/5_cts_repaired.odb
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 5_cts
report_clock_trees 5_cts
report_design_area
write_db $result_dir/5_cts.odb
