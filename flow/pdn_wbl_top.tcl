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
# Their supply pins are M4 bars across the macro, reached by the M5 straps.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid register_files -layers {M4 M5}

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

check_supplies
write_db $result_dir/3_pdn.odb
