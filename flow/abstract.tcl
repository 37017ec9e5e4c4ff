source [file join [file dirname [info script]] open.tcl]

# One corner a session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
read_physical
read_timing $corner
read_db $result_dir/6_final.odb
set_layers

# The SDC leaves out the port drivers for a view, since write_timing_model would
# count them into every arc. The SPEF is read again after the SDC, whose
# set_load is otherwise timed wrongly.
set ::env(WBL_SDC_VIEW) 1
read_spef $result_dir/6_final.spef
read_constraints 1
set_propagated_clock [all_clocks]
read_spef $result_dir/6_final.spef

# TIMING VIEW
write_timing_model -library_name wbl_lane_$corner $result_dir/wbl_lane_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/wbl_lane.lef
}
