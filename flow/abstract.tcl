source [file join [file dirname [info script]] open.tcl]

set corner $::env(CORNER)
read_physical
read_timing $corner
read_db $result_dir/4_place.odb

# The SDC leaves out the port drivers for a view, since write_timing_model would
# count them into every arc.
set ::env(WBL_SDC_VIEW) 1
read_constraints
set_layers

# CLOCK TREES
# The placed lane has no clock buffers yet, and its unbuffered clock nets would
# give the view several nanoseconds of insertion delay. Trees are built in this
# session only, so that the view carries a realistic latency.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name wbl_lane_$corner $result_dir/wbl_lane_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/wbl_lane.lef
}
