source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pins.tcl

read_physical
read_timing SS
read_verilog $result_dir/1_synth.v
link_design $level

# SCAN FLOPS
# dbInst swapMaster refuses masters with more terminals (ODB-0045), so each
# flop is rebuilt under its own name. SE goes to scan_en. Until the chains are
# stitched, SI is looped to the flop's own QN, which loads each output as a
# chain will. The asynchronous flops of the reset synchronizers stay plain.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> function flavour]} {
    continue
  }
  if {![dict exists $scan_twins $function]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $function]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped"

read_constraints

# OUTLINE
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $area
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

source $flow_dir/floorplan_$level.tcl

# PINS AND MACROS
source $flow_dir/pins_$level.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2.0 -halo_width_y $tap_halo_y
if {[info procs keep_macro_halos] ne ""} {
  keep_macro_halos
}

write_db $result_dir/2_floorplan.odb
write_verilog $result_dir/2_floorplan.v
