source [file join [file dirname [info script]] .. flow open.tcl]

# One corner a session, as sign-off reads the constraints. The top's SDC
# measures the tree at the lane pins and reads the lane view's insertion, so
# its latencies hold for the loaded corner only.
set corner $::env(CORNER)
set ::env(SIGNOFF_MODE) $::env(MODE)
read_physical
read_timing $corner
read_db $result_dir/6_final.odb
set_layers
read_spef $result_dir/6_final.spef
read_constraints 1
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

write_sdc -no_timestamp -digits 6 $::env(OUTPUT)
