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
# At the top each flit input needs about 100 ps of hold delay, and chains of
# eight BUFx2 did not fit beside the pins (run top-r6). HB4xp67 gives 2.5 times
# their delay for 1.4 times the area, so the top's hold repair may use the HB
# cells, which the platform's dont-use list bars elsewhere.
if {![info exists ::env(WBL_TRIAL_NO_HOLD)]} {
  if {$level eq "wbl_top"} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  }
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $dont_use_cells
}
# The repaired netlist before legalization, so that a failed legalization can
# be studied and restarted without another repair
write_db $result_dir/5_cts_repaired.odb
# At the top the hold and port buffers of the flit inputs pile up beside their
# pins, under the south macros, and padded they did not fit (DPL-0036 on 1,096
# cells in run top-r6). There they go without padding and may move up to
# 300 um along the rows and 60 um across.
set_placement_padding -global -left 1 -right 1
if {$level eq "wbl_top"} {
  set unpadded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(hold|port_buffer)} [$inst getName]]} {
      lappend unpadded [$inst getName]
    }
  }
  set_placement_padding -instances $unpadded -left 0 -right 0
}
# The lane's escape check and monitor settings handshake raised its
# utilization to about 60%, and with the default reach two repaired cells
# found no site (DPL-0036, run lane-r13).
detailed_placement -max_displacement {300 60}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 5_cts
report_clock_trees 5_cts
report_design_area
write_db $result_dir/5_cts.odb
