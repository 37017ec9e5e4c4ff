# FLAVOUR SWAPS
# The worst slack of the other side through a cell's data pins. A register's
# data inputs count as well as its outputs, since a slower flavour also has a
# longer setup time: in release 1.3's first top ECO the hold round, which read
# only the outputs, swapped twelve u_regs.core_read_value registers to R and
# took their cfg_clk paths from +5 to -10.4 ps.
proc other_slack {inst delay} {
  set slacks {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output} || [get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_$delay]
    if {$slack ne ""} {
      lappend slacks $slack
    }
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# One round over the paths under the margin: the first cell of each path (or
# every cell, with every set) that has a flavour named in the map and keeps the
# floor of slack on the other side takes the flavour that the map gives.
# ASAP7's flavours of a cell share footprint and pins.
proc swap_round {delay margin flavours floor floor_delay {every 0}} {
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
      if {[other_slack $inst $floor_delay] < $floor} {
        continue
      }
      dict set candidates $name [get_name [lindex $target 0]]
      if {!$every} {
        break
      }
    }
  }
  set endpoint_count [llength $paths]
  unset paths
  dict for {name cell} $candidates {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
  }
  return [list $endpoint_count [dict size $candidates]]
}

# One round over the pins above a slew limit: the driver of each such net
# takes the flavour that the map gives, as long as the slack on the other side
# of its outputs keeps the floor. A faster flavour drives harder with the same
# footprint, so no wire moves.
proc slew_round {limit flavours floor floor_delay} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $slew
    }
  }
  set candidates [dict create]
  dict for {name slew} $drivers {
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
    if {[other_slack $inst $floor_delay] < $floor} {
      continue
    }
    dict set candidates $name [get_name [lindex $target 0]]
  }
  dict for {name cell} $candidates {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
  }
  return [list [dict size $drivers] [dict size $candidates]]
}
