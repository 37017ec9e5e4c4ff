source [file join [file dirname [info script]] open.tcl]

read_physical
read_db $result_dir/5_2_route.odb

# SWAPS
set block [ord::get_db_block]
set handle [open $result_dir/5_3_eco_swaps.tcl]
set count 0
while {[gets $handle line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply.tcl: no instance $name or master $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $handle
puts "ECO: $count cells swapped"

check_placement -verbose
write_db $result_dir/5_3_eco.odb
