source [file join [file dirname [info script]] open.tcl]

read_physical
read_timing SS
read_db $result_dir/5_3_eco.odb
set block [ord::get_db_block]
set_layers

# STRAP ENDS AT THE LANE EDGES
# The core's M5 straps in the strips under and over the lanes end on the last
# rail of their net before the lane, with their via stack 0.08 um below a
# lane's south edge (VDD) and 0.15 um above its north edge (VSS). The lanes'
# edge pins are reached on M4 and M5 right beside those ends, and in run
# top-r16 every one of the 155 markers that the detailed route left after 20
# iterations stood within 0.4 um of such an end. A strap end with a marker
# beside it is cut back to the previous rail of its net, and its last via
# stack goes. The rail keeps the vias of the other straps, 5.4 um apart.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.2 * $dbu)}]
set beside [expr {round(0.4 * $dbu)}]
set rail_pitch [expr {round(0.54 * $dbu)}]
set stack_depth [expr {round(0.06 * $dbu)}]

# The markers of a route report and the signal nets that they name
proc read_markers {report} {
  global dbu block
  set boxes {}
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    } elseif {[regexp {bbox} $line]} {
      error "eco_strap_ends_wbl_top.tcl: unparsed marker line: $line"
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "eco_strap_ends_wbl_top.tcl: no net $name in the marker line: $line"
        }
        if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  close $handle
  return [list $boxes $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

lassign [read_markers $result_dir/5_2_route_drc.rpt] markers marked_nets

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wbl_lane"} {
    lappend lanes [$inst getBBox]
  }
}
if {![llength $lanes]} {
  error "eco_strap_ends_wbl_top.tcl: no lane"
}

proc marker_beside {x0 x1 y} {
  global markers beside
  foreach marker $markers {
    lassign $marker mx0 my0 mx1 my1
    if {$mx1 >= $x0 - $beside && $mx0 <= $x1 + $beside && $my1 >= $y - $beside && $my0 <= $y + $beside} {
      return 1
    }
  }
  return 0
}

# Each end to cut: the strap, the side and the y of its end
set ends {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach lane $lanes {
        if {[$box xMin] < [$lane xMin] || [$box xMax] > [$lane xMax]} {
          continue
        }
        set below [expr {[$lane yMin] - [$box yMax]}]
        set above [expr {[$box yMin] - [$lane yMax]}]
        if {$below >= 0 && $below <= $reach && [marker_beside [$box xMin] [$box xMax] [$box yMax]]} {
          lappend ends [list $swire $box south [$box yMax]]
        } elseif {$above >= 0 && $above <= $reach && [marker_beside [$box xMin] [$box xMax] [$box yMin]]} {
          lappend ends [list $swire $box north [$box yMin]]
        }
      }
    }
  }
}

# The vias of one stack on a strap, within stack_depth of its end
proc end_stack {swire box side end} {
  global stack_depth
  set stack {}
  foreach via [$swire getWires] {
    if {![$via isVia]} {
      continue
    }
    set x [expr {([$via xMin] + [$via xMax]) / 2}]
    set y [expr {([$via yMin] + [$via yMax]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set depth [expr {$side eq "south" ? $end - $y : $y - $end}]
    if {$depth >= 0 && $depth <= $stack_depth} {
      lappend stack $via
    }
  }
  return $stack
}

set cut 0
set removed 0
foreach entry $ends {
  lassign $entry swire box side end
  # A few straps reach past their last via stack and are only cut back
  set stack [end_stack $swire $box $side $end]
  set new_end [expr {$side eq "south" ? $end - $rail_pitch : $end + $rail_pitch}]
  if {![llength [end_stack $swire $box $side $new_end]]} {
    error "eco_strap_ends_wbl_top.tcl: no via stack one rail back from the $side end of the strap at x [$box xMin]"
  }
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set shape [$box getWireShapeType]
  if {$side eq "south"} {
    set y1 $new_end
  } else {
    set y0 $new_end
  }
  if {$y1 <= $y0} {
    error "eco_strap_ends_wbl_top.tcl: the strap at x $x0 would vanish"
  }
  foreach via $stack {
    odb::dbSBox_destroy $via
    incr removed
  }
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
  incr cut
}
puts "strap ends: [llength $markers] markers, $cut strap ends cut back one rail, $removed vias removed"

# In run top-r16 a route over the old wires left 12 of the markers, M4 stubs
# under lane pins that stand right above a strap. The nets that the markers
# name are therefore routed from scratch.
if {$cut > 0} {
  destroy_wires $marked_nets
  puts "strap ends: the wires of [llength $marked_nets] marked nets destroyed"
}

if {[info exists ::env(STRAP_ENDS_DRY_RUN)]} {
  exit
}

# NON-DEFAULT RULES
# As in eco_hold.tcl, the clock nets' rule is taken off for the route and put
# back after it, since read back from a routed database the router marks them
# falsely.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled [list $net $rule]
    $net setNonDefaultRule NULL
  }
}

# DETAILED ROUTE
# In run top-r16 this route stopped on two scan-enable pins without an access
# point (DRT-1231), as the delay cell step's route can. The wires of the nets
# that it names are destroyed and the route runs again, and so are those of
# the nets named by markers that a route leaves, up to three routes in all.
set drc_report $result_dir/5_3_strap_ends_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -save_guide_updates -verbose 1 -droute_end_iter 20
  } message]
  set route_log [utl::teeStringEnd]
  set counts [lmap {- count} [regexp -all -inline {Number of violations = (\d+)} $route_log] {set count}]
  puts "strap ends: router markers by iteration: $counts"
  if {!$failed && [file exists $drc_report] && [file size $drc_report] > 0 && $attempt < 3} {
    set left [lindex [read_markers $drc_report] 1]
    destroy_wires $left
    puts "strap ends: markers left, routing again with the wires of [lmap net $left {$net getName}]"
    continue
  }
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![regexp {DRT-1231} $route_log]} {
    error "eco_strap_ends_wbl_top.tcl: detailed_route stopped ($message)"
  }
  set stuck {}
  foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $route_log] {
    foreach word [regexp -all -inline {[^\s,;()]+} $line] {
      if {[set iterm [$block findITerm $word]] ne "NULL"} {
        set net [$iterm getNet]
      } else {
        set net [$block findNet $word]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $stuck} {
        lappend stuck $net
      }
    }
  }
  if {$stuck eq {}} {
    error "eco_strap_ends_wbl_top.tcl: detailed_route stopped on DRT-1231 and named no net"
  }
  destroy_wires $stuck
  puts "strap ends: DRT-1231, routing again with the wires of [lmap net $stuck {$net getName}]"
}
foreach pair $ruled {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco_strap_ends_wbl_top.tcl: router markers are left, see $drc_report"
}
check_antennas
write_db $result_dir/5_3_eco.odb
