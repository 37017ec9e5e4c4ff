source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

# The ECO changes only threshold-voltage flavours. ASAP7's flavours of a cell
# share its footprint and pins, so every wire stays as routed. A first try with
# hold buffers and incremental routing left the router with 900,000 markers in
# its first pass.
set ::env(SIGNOFF_MODE) merged
read_physical
read_corners {SS FF}
read_db $result_dir/5_2_route.odb
set_layers

# PARASITICS
# The SPEF is read again after the SDC, whose set_load is otherwise timed
# wrongly.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/5_3_eco_before.spef
proc read_parasitics {} {
  global result_dir
  read_spef -corner SS $result_dir/5_3_eco_before.spef
  read_spef -corner FF $result_dir/5_3_eco_before.spef
}
read_parasitics
read_constraints 1
set_propagated_clock [all_clocks]
read_parasitics
set_dont_use $dont_use_cells
report_stage 5_3_eco_before

# SETUP
# The swaps are made here rather than by repair_timing, whose own flavour swap
# left the wires of the swapped cell's nets open in the GDS. The global router
# must be open for a swap, whose callback marks the nets for it. Nothing is
# rerouted.
global_route -start_incremental
set eco_setup_margin 5
set hold_floor 10
set faster_flavour {R L L SL}
proc swap_round {delay margin flavours floor floor_delay} {
  set paths [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]

  # The paths are read into names first, since a slack query can free the
  # path objects, and candidates are swapped after the round.
  set path_cells {}
  foreach path $paths {
    set capture [lmap cell [get_cells -quiet -of_objects [get_property $path endpoint]] {get_full_name $cell}]
    set cells {}
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $inst] == 1 && [get_full_name $inst] ni $capture && [get_full_name $inst] ni $cells} {
        lappend cells [get_full_name $inst]
      }
    }
    lappend path_cells $cells
  }
  set candidates [dict create]
  foreach cells $path_cells {
    foreach name $cells {
      set inst [get_cells $name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [get_property $inst ref_name] -> stem flavour]} {
        continue
      }
      if {![dict exists $flavours $flavour]} {
        continue
      }
      set target [get_lib_cells -quiet */$stem[dict get $flavours $flavour]]
      if {[llength $target] == 0} {
        continue
      }
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      set other_slack [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_$floor_delay}]]
      if {$other_slack < $floor} {
        continue
      }
      dict set candidates $name [get_name [lindex $target 0]]
      break
    }
  }
  set endpoint_count [llength $paths]
  unset paths
  dict for {name cell} $candidates {
    puts "ECO: $name to $cell"
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
  }
  return [list $endpoint_count [dict size $candidates]]
}

# Cells on a long path take the next faster flavour, as long as their own hold
# slack stays above the floor.
for {set round 0} {$round < 6} {incr round} {
  lassign [swap_round max $eco_setup_margin $faster_flavour $hold_floor min] endpoint_count swapped
  puts "ECO setup round $round: $endpoint_count endpoints under $eco_setup_margin ps, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}

# HOLD
# Cells on a short path take the next slower flavour, as long as their own
# setup slack stays above the floor. Flat timing at the top reads hold inside a
# lane a few ps worse than the lane alone, so the lane keeps that margin.
set eco_hold_margin [dict get {wbl_lane 5 wbl_top 3} $level]
set setup_floor 40
set slower_flavour {SL L L R}
set swaps 0
for {set round 0} {$round < 6} {incr round} {
  lassign [swap_round min $eco_hold_margin $slower_flavour $setup_floor max] endpoint_count swapped
  incr swaps $swapped
  puts "ECO hold round $round: $endpoint_count endpoints under $eco_hold_margin ps, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}
puts "ECO: $swaps cells swapped to a slower flavour for hold"

check_placement -verbose
report_stage 5_3_eco
write_db $result_dir/5_3_eco.odb
