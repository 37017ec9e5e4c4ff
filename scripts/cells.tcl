set slvt_limit 0.28
set lane_utilization 0.58
set east_utilization 0.52
set tolerance 0.02
set failures 0

proc fail {message} {
  puts "CELL CHECK FAILED: $message"
  exit 1
}

# Each database is read into a database of its own. A DEF, as the test cases give, is read with the kit's LEFs
# into the main one.
proc open_database {name} {
  global blocks
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "no [string tolower $name] ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
  }
  set path $::env($name)
  if {[dict exists $blocks $path]} {
    return [dict get $blocks $path]
  }
  if {[file extension $path] eq ".def"} {
    source [file join [file dirname [info script]] .. flow platform.tcl]
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_def $path
    set block [ord::get_db_block]
  } else {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
  }
  dict set blocks $path $block
  return $block
}
set blocks [dict create]

# Taps, fillers and decaps carry no logic and are left out of every count
proc logic_cell {master} {
  return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}
                && ![string match -nocase *TAPCELL* [$master getName]] && ![string match -nocase *DECAP* [$master getName]]
                && ![string match -nocase *FILLER* [$master getName]]}]
}

proc area_um2 {box} {
  return [expr {([$box xMax] - [$box xMin]) / 1000.0 * ([$box yMax] - [$box yMin]) / 1000.0}]
}

# STARTING UTILIZATION
# Cell area over core area at the floorplan, and for the top over its east region, which holds the top's own
# cells and macros east of the last lane. Either may lie within the tolerance of its plan.
proc judge_utilization {name used area planned} {
  global tolerance failures
  set utilization [expr {$used / $area}]
  set verdict [expr {abs($utilization - $planned) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "utilization %-17s %9.1f of %9.1f um2  %5.1f%%  plan %4.1f%% +- %.1f  %s" \
    $name $used $area [expr {100 * $utilization}] [expr {100 * $planned}] [expr {100 * $tolerance}] $verdict]
}

set lane_block [open_database LANE_FLOORPLAN]
set used 0.0
foreach inst [$lane_block getInsts] {
  if {[logic_cell [$inst getMaster]] || [[$inst getMaster] isBlock]} {
    set used [expr {$used + [area_um2 [$inst getBBox]]}]
  }
}
judge_utilization "wbl_lane core" $used [area_um2 [$lane_block getCoreArea]] $lane_utilization

set top_block [open_database TOP_FLOORPLAN]
set core [$top_block getCoreArea]
set east_edge [$core xMin]
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "wbl_lane"} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set used 0.0
foreach inst [$top_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "wbl_lane" && ([logic_cell $master] || [$master isBlock])} {
    set used [expr {$used + [area_um2 [$inst getBBox]]}]
  }
}
set east_area [expr {([$core xMax] - $east_edge) / 1000.0 * ([$core yMax] - [$core yMin]) / 1000.0}]
judge_utilization "wbl_top east region" $used $east_area $east_utilization

# SLVT SHARE
# Of the logic cells in the final layouts, the lane's counted once for each of the eight instances
proc flavour_counts {block} {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

lassign [flavour_counts [open_database LANE_FINAL]] lane_total lane_slvt
lassign [flavour_counts [open_database TOP_FINAL]] top_total top_slvt
set chip_total [expr {$top_total + 8 * $lane_total}]
set chip_slvt [expr {$top_slvt + 8 * $lane_slvt}]
foreach {name total slvt} [list wbl_lane $lane_total $lane_slvt wbl_top $top_total $top_slvt \
                             "top with 8 lanes" $chip_total $chip_slvt] {
  if {$total == 0} {
    fail "$name has no logic cells"
  }
  set share [expr {double($slvt) / $total}]
  set verdict [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "SLVT share %-18s %7d of %7d cells  %5.1f%%  limit %4.1f%%  %s" \
    $name $slvt $total [expr {100 * $share}] [expr {100 * $slvt_limit}] $verdict]
}

if {$failures} {
  fail "$failures figure(s) out of limits"
}
puts "CELL CHECK PASSED"
