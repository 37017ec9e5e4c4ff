source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

read_physical
read_corners {SS FF}
read_db $result_dir/5_3_eco.odb
set_layers

# FILL
# The placer fills next to each cell with a filler of the same implant, so
# every flavour in use needs its own.
set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLERxp5_ASAP7_75t_[dict get $vt_tag $vt] FILLER_ASAP7_75t_[dict get $vt_tag $vt]
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog $result_dir/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/6_final.spef

# TIMING
# One SPEF is read for each corner, since a single read leaves the fast
# corner on the slow values.
# The SPEF is read again after the SDC, whose set_load is otherwise timed
# wrongly.
proc read_parasitics {} {
  global result_dir
  read_spef -corner SS $result_dir/6_final.spef
  read_spef -corner FF $result_dir/6_final.spef
}
read_parasitics
read_constraints 1
set_propagated_clock [all_clocks]
read_parasitics
report_stage 6_final
report_clock_trees 6_final
report_design_area
