suppress_message PPL 70

# Routing tracks of the pin layers, as make_tracks lays them: offset and pitch
set pin_tracks [dict create M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}]
set pin_widths [dict create M4 0.024 M5 0.024 M6 0.032 M7 0.032]

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names $name
    }
  }
  return [lsort -command compare_bits $names]
}

proc split_bit {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc compare_bits {first second} {
  lassign [split_bit $first] base_a bit_a
  lassign [split_bit $second] base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {$bit_a - $bit_b}]
}

proc snap_to_track {value layer} {
  global pin_tracks
  lassign [dict get $pin_tracks $layer] offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Places one pin on a die edge, centred on the nearest track of its layer
proc place_edge_pin {name edge position layer} {
  global pin_widths
  set die [[ord::get_db_block] getDieArea]
  set width [dict get $pin_widths $layer]
  set depth 0.192
  set position [snap_to_track $position $layer]
  switch $edge {
    south {
      set location [list $position [expr {[$die yMin] / 1000.0}]]
      set size [list $width $depth]
    }
    north {
      set location [list $position [expr {[$die yMax] / 1000.0}]]
      set size [list $width $depth]
    }
    west {
      set location [list [expr {[$die xMin] / 1000.0}] $position]
      set size [list $depth $width]
    }
    east {
      set location [list [expr {[$die xMax] / 1000.0}] $position]
      set size [list $depth $width]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  return $position
}

# Spreads pins evenly over a stretch of an edge, alternating the layers given
proc place_pin_row {names edge from to layers} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_edge_pin $name $edge [expr {$from + ($index + 0.5) * $step}] $layer
    incr index
  }
}
