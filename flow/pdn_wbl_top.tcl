source [file join [file dirname [info script]] open.tcl]
source $flow_dir/supply.tcl

read_physical
read_db $result_dir/2_floorplan.odb
connect_supplies

# CORE GRID
# The grid ends on M7, whose straps are the supply pins. Vias between M6 and M7
# get a wider cut pitch, since pdngen's default arrays break the deck's V6 spacing.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# LANES
# The M7 straps cross the lanes and land on their M6 supply pins. The core's M6
# straps stop 1 um short of each lane's east and west edges: ending 0.1 um from
# the edge, they stood beside the chain-bus pins and left 131 router markers at
# three lane edges after 20 iterations (run top-r6).
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells wbl_lane -halo {1.0 0.0 1.0 0.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# REGISTER FILES
# Their supply pins are M4 bars across the 8.36 um macro. The core's M5 straps,
# 5.4 um apart, fell on a macro one or two of a net at a time, and pdngen drops
# the vias of a strap that lands on the bars' ends. Each macro gets M5 straps
# of its own in place of the core's, three of each net 2.7 um apart from 1 um
# inside its west edge, joined to its bars and to the core's M6 straps.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# STRAP ENDS AT THE LANE EDGES
# pdngen ends the core's M5 straps on the last rail of their net before a lane,
# 0.08 um below its south edge (VDD) and 0.15 um above its north edge (VSS),
# right beside the lanes' M4 and M5 edge pins. In run top-r16 every one of the
# 155 markers left by the detailed route stood beside such an end. Each of
# those ends is cut back to the previous rail of its net, and the via stack
# beyond the new end goes with its M3 and M4 pads. The rail keeps the vias in
# the channels between the lanes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.2 * $dbu)}]
set rail_pitch [expr {round(0.54 * $dbu)}]
set lanes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wbl_lane"} continue
  $inst getBBox
}]

proc via_bottom {via} {
  set definition [$via getTechVia]
  if {$definition eq "NULL"} {
    set definition [$via getBlockVia]
  }
  return [[$definition getBottomLayer] getName]
}

set ends {}
set stacks {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set boxes [$swire getWires]
    foreach box $boxes {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      foreach lane $lanes {
        if {$x0 < [$lane xMin] || $x1 > [$lane xMax]} continue
        if {[$lane yMin] - $y1 >= 0 && [$lane yMin] - $y1 <= $reach} {
          set new_y0 $y0
          set new_y1 [expr {$y1 - $rail_pitch}]
        } elseif {$y0 - [$lane yMax] >= 0 && $y0 - [$lane yMax] <= $reach} {
          set new_y0 [expr {$y0 + $rail_pitch}]
          set new_y1 $y1
        } else {
          continue
        }
        if {$new_y1 <= $new_y0} {
          error "pdn_wbl_top.tcl: the strap at x $x0 would vanish"
        }
        lappend ends [list $swire $box $new_y0 $new_y1]
        foreach via $boxes {
          if {[$via isVia]} {
            if {[via_bottom $via] ni {M2 M3 M4 M5}} continue
          } elseif {[[$via getTechLayer] getName] ni {M3 M4}} {
            continue
          }
          set x [expr {([$via xMin] + [$via xMax]) / 2}]
          set y [expr {([$via yMin] + [$via yMax]) / 2}]
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && ($y < $new_y0 || $y > $new_y1)} {
            lappend stacks $via
          }
        }
        break
      }
    }
  }
}

set stacks [lsort -unique $stacks]
foreach via $stacks {
  odb::dbSBox_destroy $via
}
foreach end $ends {
  lassign $end swire box new_y0 new_y1
  set layer [$box getTechLayer]
  set shape [$box getWireShapeType]
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $x0 $new_y0 $x1 $new_y1 $shape
}
set cut [llength $ends]
set removed [llength $stacks]
puts "strap ends: $cut M5 strap ends beside the lanes cut back one rail, $removed vias removed"
if {$cut == 0} {
  error "pdn_wbl_top.tcl: no M5 strap ends beside the lanes"
}

# RAILS WITHOUT STRAPS
# A followpin rail is fed by the via stacks of the M5 straps, 5.4 um apart.
# Where the grid leaves a stretch of rail without them (beside a lane edge
# whose strap ends were cut above, or beside a register file's halo, where
# pdngen builds no stack inside the macro grid and drops the one next to it),
# a cell there draws its current along that stretch of M1 and M2. Every part
# of a row whose rail lies more than rail_reach from the nearest stack becomes
# a placement blockage, where no blockage stands yet, and the taps inside go.
set rail_reach [expr {round(6.0 * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]
set existing [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# The parts of a to b in the row from y0 to y1 that no blockage covers
proc free_parts {boxes a b y0 y1} {
  set cuts {}
  foreach box $boxes {
    lassign $box x0 by0 x1 by1
    if {$by0 < $y1 && $by1 > $y0 && $x1 > $a && $x0 < $b} {
      lappend cuts [list $x0 $x1]
    }
  }
  set parts {}
  set start $a
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $start} {
      lappend parts [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $b} {
    lappend parts [list $start $b]
  }
  return $parts
}

set stretches {}
foreach net_name {VDD VSS} {
  set rails {}
  set stacks {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[via_bottom $box] eq "M2"} {
          lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set xs {}
    foreach stack $stacks {
      lassign $stack x y
      if {$y >= $y0 && $y <= $y1 && $x >= $x0 && $x <= $x1} {
        lappend xs $x
      }
    }
    set xs [lsort -integer $xs]
    # the stretches beyond reach of every stack
    set far {}
    if {$xs eq {}} {
      lappend far [list $x0 $x1]
    } else {
      lappend far [list $x0 [expr {[lindex $xs 0] - $rail_reach}]]
      lappend far [list [expr {[lindex $xs end] + $rail_reach}] $x1]
      foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        lappend far [list [expr {$a + $rail_reach}] [expr {$b - $rail_reach}]]
      }
    }
    set y [expr {($y0 + $y1) / 2}]
    foreach span $far {
      lassign $span a b
      if {$b <= $a} {
        continue
      }
      foreach {row_y0 row_y1} [list [expr {$y - $row_pitch}] $y $y [expr {$y + $row_pitch}]] {
        foreach part [free_parts $existing $a $b $row_y0 $row_y1] {
          lassign $part c d
          lappend stretches [list $c $row_y0 $d $row_y1]
        }
      }
    }
  }
}
foreach area $stretches {
  odb::dbBlockage_create $block {*}$area
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} {
    continue
  }
  set box [$inst getBBox]
  foreach area $stretches {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbInst_destroy $inst
      incr taps
      break
    }
  }
}
set length [expr {0.0}]
foreach area $stretches {
  set length [expr {$length + ([lindex $area 2] - [lindex $area 0]) / double($dbu)}]
}
puts [format "rails without straps: %d row parts (%.1f um of rows) kept free of cells, %d taps removed" \
  [llength $stretches] $length $taps]

check_supplies
write_db $result_dir/3_pdn.odb
