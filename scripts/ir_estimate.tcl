# Static IR drop estimate of the top's grid on a stage's database, with
# OpenROAD's analyze_power_grid, ahead of sign-off's own check. Each lane
# draws its own run's workload power and each register file the
# specification's 1.5 mW; the cells draw what OpenSTA gives them at SS with
# every net toggling at ACTIVITY (a fraction of the clock rate), on placement
# estimates. The grid is fed over all of its M7 straps, which are its pins.
# Resistances are the platform's set_layer_rc values, not sign-off's, so the
# figures compare grids and placements with each other, not with the limit.
#
#   env LEVEL=wbl_top RESULT_DIR=... SDC_FILE=constraints/wbl_top.sdc THREADS=4 LANE_DIR=... \
#     IR_ODB=build/wbl_top/5_cts.odb IR_OUT=folder ACTIVITY=0.1 openroad -no_init -exit scripts/ir_estimate.tcl
#   python3 scripts/ir_hotspots.py folder
source [file join [file dirname [info script]] .. flow open.tcl]
foreach name {IR_ODB IR_OUT ACTIVITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ir_estimate.tcl: $name is not set"
  }
}
set lane_mw 7.86
set macro_mw 1.5
load_stage $::env(IR_ODB)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_power_activity -input -activity $::env(ACTIVITY)
set_power_activity -global -activity $::env(ACTIVITY)
set lanes 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "wbl_lane"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_mw * 1e-3}]
    incr lanes
  } elseif {$master eq "fakeregfile_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}]
    incr macros
  }
}
if {$lanes != 8 || $macros != 12} {
  error "ir_estimate.tcl: found $lanes lanes and $macros register files"
}
report_power
file mkdir $::env(IR_OUT)
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(IR_OUT)/$net.csv
}
