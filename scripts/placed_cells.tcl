set classes {logic flops "clock gates" "clock buffers" "buffers/inverters"}

proc fail {message} {
  puts "PLACED CELLS FAILED: $message"
  exit 1
}

# The database carries its own technology, cell and block libraries, so no LEF is read
proc open_database {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    fail "cannot read $path ($message)"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  return [$chip getBlock]
}

# CLASSES
# A buffer or inverter counts as a clock buffer when CTS has marked its input net as a clock, which also takes in
# the dummy loads that balance the tree.
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER" || [string match -nocase *FILLER* $name]} {
    return filler
  }
  if {[string match -nocase *DECAP* $name]} {
    return decap
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match -nocase *TAPCELL* $name] || [string match -nocase *ENDCAP* $name]} {
    return tap
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    return flops
  }
  if {[regexp {^ICG} $name]} {
    return "clock gates"
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return "clock buffers"
      }
    }
    return "buffers/inverters"
  }
  return logic
}

proc count_cells {block} {
  set counts [dict create]
  set unplaced 0
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set class [cell_class $inst]
    if {$class eq "block"} {
      dict incr blocks [[$inst getMaster] getName]
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    dict incr counts $class
  }

  set total 0
  foreach class $::classes {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    incr total $count
    puts [format "%-10s %-18s %8d" [$block getName] $class $count]
  }
  puts [format "%-10s %-18s %8d" [$block getName] "placed cells" $total]
  foreach class {tap filler decap} label {"taps" "fillers" "decaps"} {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    puts [format "%-10s %-18s %8d  not counted" [$block getName] $label $count]
  }
  dict for {name count} $blocks {
    puts [format "%-10s %-18s %8d  not counted" [$block getName] $name $count]
  }
  if {$unplaced} {
    puts [format "%-10s %-18s %8d  not counted" [$block getName] "unplaced cells" $unplaced]
  }
  if {$total == 0} {
    fail "[$block getName] has no placed standard cells"
  }
  return [list $total $blocks]
}

lassign [count_cells [open_database DATABASE]] top_total top_blocks

# BLOCK TOTAL
# Every lane instance in the top holds the same hardened lane, so the lane count comes from the top itself
if {[info exists ::env(LANE_DATABASE)] && $::env(LANE_DATABASE) ne ""} {
  set lane_block [open_database LANE_DATABASE]
  set lane_master [$lane_block getName]
  if {![dict exists $top_blocks $lane_master]} {
    fail "the top holds no instance of $lane_master"
  }
  set lanes [dict get $top_blocks $lane_master]
  lassign [count_cells $lane_block] lane_total
  puts [format "block total %d + %d x %d = %d placed cells" \
    $top_total $lanes $lane_total [expr {$top_total + $lanes * $lane_total}]]
}
puts "PLACED CELLS PASSED"
