source [file join [file dirname [info script]] open.tcl]

# One corner a session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
read_physical
read_timing $corner

# EARLY VIEWS
# ABSTRACT_STAGE names an earlier database, timed on placement estimates, so
# that the top can start before the lane's detailed route ends. Its views go to
# VIEW_DIR and never stand in for the routed ones at sign-off.
set stage final
set view_dir $result_dir
if {[info exists ::env(ABSTRACT_STAGE)] && $::env(ABSTRACT_STAGE) ne ""} {
  set stage $::env(ABSTRACT_STAGE)
}
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} {
  set view_dir $::env(VIEW_DIR)
  file mkdir $view_dir
}

# The SDC leaves out the port drivers for a view, since write_timing_model would
# count them into every arc. The SPEF is read again after the SDC, whose
# set_load is otherwise timed wrongly. The merged mode gives the view its
# scan_clk arcs beside the functional ones, so that the top's shift mode times
# the lanes' scan outputs.
set ::env(WBL_SDC_VIEW) 1
set ::env(SIGNOFF_MODE) merged
if {$stage eq "final"} {
  read_db $result_dir/6_final.odb
  set_layers
  read_spef $result_dir/6_final.spef
  read_constraints 1
  set_propagated_clock [all_clocks]
  read_spef $result_dir/6_final.spef
} else {
  read_db $result_dir/$stage.odb
  set_layers
  set_wire_rc -clock -layer M5
  read_constraints 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
