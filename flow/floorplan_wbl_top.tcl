set block [ord::get_db_block]

# LANES
# A lane's index is the bit of the rx_clk port that reaches it.
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wbl_lane"} {
    continue
  }
  set bterm [lindex [[[$inst findITerm rx_clk] getNet] getBTerms] 0]
  if {$bterm eq "" || ![regexp {^rx_clk\[(\d+)\]$} [$bterm getName] -> index]} {
    error "lane [$inst getName] is not on an rx_clk port"
  }
  dict set lanes $index $inst
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  error "lanes found: [dict keys $lanes]"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / 1000.0}]
set lane_height [expr {[$lane_master getHeight] / 1000.0}]

# MACROS
proc first_number {name} {
  regexp {(\d+)} $name -> number
  return $number
}
proc compare_numbers {first second} {
  return [expr {[first_number [$first getName]] - [first_number [$second getName]]}]
}
set deskew {}
set ingress {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {[string match $deskew_macros [$inst getName]]} {
    lappend deskew $inst
  } elseif {[string match $ingress_macros [$inst getName]]} {
    lappend ingress $inst
  } else {
    error "macro [$inst getName] is neither a deskew FIFO nor the ingress buffer"
  }
}
if {[llength $deskew] != 8 || [llength $ingress] != 4} {
  error "found [llength $deskew] deskew and [llength $ingress] ingress macros"
}
set deskew [lsort -command compare_numbers $deskew]
set ingress [lsort -command compare_numbers $ingress]
set macro_master [[lindex $deskew 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / 1000.0}]
set macro_height [expr {[$macro_master getHeight] / 1000.0}]

# OUTLINE
# Lane origins sit on a 0.192 um grid, so that the lanes' M4 to M7 pins fall on
# the top's tracks. The east region holds the top's cells and macros at its
# planned utilization, and is widened where a logic band would be under 10 um.
set pin_grid 0.192
set lane_y [snap_up [expr {$core_margin + $south_strip}] $pin_grid]
set core_height [snap_up [expr {$lane_y + $lane_height + $north_strip - $core_margin}] [expr {2 * $row_height}]]
set lane_x {}
for {set index 0} {$index < 8} {incr index} {
  lappend lane_x [snap_up [expr {$core_margin + $west_strip + $index * ($lane_width + $channel_width)}] $pin_grid]
}
set east_x [expr {[lindex $lane_x 7] + $lane_width}]
set macro_area [expr {12 * $macro_width * $macro_height}]
set east_area [expr {([cell_area] + $macro_area) / $east_utilization}]
set east_width [expr {$east_area / $core_height}]
set backs [expr {2 * $back_gap}]
set free_width [expr {$east_width - 6 * $macro_width - $backs}]
dict for {band share} $band_share {
  set free_width [expr {max($free_width, [dict get $band_minimum $band] / $share)}]
}
set east_width [snap_up [expr {$free_width + 6 * $macro_width + $backs}] [expr {4 * $site_width}]]
set free_width [expr {$east_width - 6 * $macro_width - $backs}]
set die_width [expr {$east_x + $east_width + $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "top outline %.3f x %.3f um (%.1f um2), east region %.3f um wide, lanes %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $east_width $lane_width $lane_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

for {set index 0} {$index < 8} {incr index} {
  place_macro -macro_name [[dict get $lanes $index] getName] -location [list [lindex $lane_x $index] $lane_y] -orientation R0
}

# MACRO COLUMNS
# Six columns of two, one macro near the core's north edge and one near its
# south edge, leave a channel of about 44 um across the middle of the east region for
# the horizontal traffic: the txb bus from the striper to lane 7 and the deskew
# FIFOs' read data into the reassembler. From west to east: the bus band where
# lane 7's buses enter, deskew FIFOs 0-1 facing east and 2-3 facing west onto
# the first deskew band, FIFOs 4-5 facing east and 6-7 facing west onto the
# second, ingress macros 0-1 facing east and 2-3 facing west onto the striper
# band, and a narrow edge band. Columns with their backs together stand a gap
# apart that holds only wires. The macros' pins are on their west edge in R0
# and on their east edge in MY.
# Rows stay free under the south macros and over the north ones for the flit
# and AXI pins' port and hold buffers: with the macros flush with the core's
# edges, 968 cells found no place in the south-east corner (run top-s1).
set north_y [expr {floor(($core_margin + $core_height - $macro_height - $north_rows) / 0.048) * 0.048}]
set south_y [snap_up [expr {$core_margin + $south_rows}] 0.048]
set layout {
  bus         band
  deskew      column
  deskew_low  band
  deskew      column
  back        gap
  deskew      column
  deskew_high band
  deskew      column
  back        gap
  ingress     column
  striper     band
  ingress     column
  edge        band
}
set x $east_x
set columns {}
foreach {name kind} $layout {
  if {$kind eq "band"} {
    set x [expr {$x + [dict get $band_share $name] * $free_width}]
  } elseif {$kind eq "gap"} {
    set x [expr {$x + $back_gap}]
  } elseif {$kind eq "column"} {
    set x [snap_up $x [expr {4 * $site_width}]]
    lappend columns $x
    set x [expr {$x + $macro_width}]
  }
}
set placement [list \
  [lindex $deskew 0] 0 $north_y MY [lindex $deskew 1] 0 $south_y MY \
  [lindex $deskew 2] 1 $north_y R0 [lindex $deskew 3] 1 $south_y R0 \
  [lindex $deskew 4] 2 $north_y MY [lindex $deskew 5] 2 $south_y MY \
  [lindex $deskew 6] 3 $north_y R0 [lindex $deskew 7] 3 $south_y R0 \
  [lindex $ingress 0] 4 $north_y MY [lindex $ingress 1] 4 $south_y MY \
  [lindex $ingress 2] 5 $north_y R0 [lindex $ingress 3] 5 $south_y R0]
foreach {inst column y orientation} $placement {
  place_macro -macro_name [$inst getName] -location [list [lindex $columns $column] $y] -orientation $orientation
}
dict for {band share} $band_share {
  puts [format "band %-12s %.2f um" $band [expr {$share * $free_width}]]
}
puts "macro columns at $columns, middle channel [format %.2f [expr {$north_y - $south_y - $macro_height}]] um high"

# MACRO HALOS
# The taps leave rows on right above and below every block, so each register
# file's halo becomes a placement blockage, and the taps that fell inside it go.
proc keep_macro_halos {} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $macro_halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set box [$inst getBBox]
    set area [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
      [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
    odb::dbBlockage_create $block {*}$area
    lappend boxes $area
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::tap_cell} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "register file halos: [llength $boxes] blockages, $removed taps removed"
  fill_row_taps $boxes
}

# ROW TAPS
# The checkerboard taps of the rows that the halos cut fell inside the register
# file columns, so six rows above each macro row's halo edge kept taps only at
# the core's ends: a cell 67 um from its row's tap and 30 n-wells with none
# (run top-r6). Each row's free stretch between macros and halos gets a tap at
# its start and then one every tap_reach along it, wherever the stock taps
# leave a point further than tap_reach from a tap of the same row.
set tap_reach 20.0
proc fill_row_taps {halos} {
  global tap_reach
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tap_cell]
  set tap_width [$master getWidth]
  set reach [ord::microns_to_dbu $tap_reach]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set blocked [concat $blocked $halos]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_cell} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [$box xMin]
    }
  }
  set added 0
  set narrow 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set origin [$box xMin]
    set site [[$row getSite] getWidth]
    set cuts {}
    foreach area $blocked {
      lassign $area bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y0 && $bx1 > [$box xMin] && $bx0 < [$box xMax]} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set cuts [lsort -integer -index 0 $cuts]
    set segments {}
    set start [$box xMin]
    foreach cut $cuts {
      lassign $cut cx0 cx1
      if {$cx0 > $start} {
        lappend segments [list $start $cx0]
      }
      set start [expr {max($start, $cx1)}]
    }
    if {$start < [$box xMax]} {
      lappend segments [list $start [$box xMax]]
    }
    set row_taps [expr {[dict exists $taps $y0] ? [lsort -integer [dict get $taps $y0]] : {}}]
    foreach segment $segments {
      lassign $segment a b
      # whole sites only
      set a [expr {$origin + int(ceil(double($a - $origin) / $site)) * $site}]
      set b [expr {$origin + int(floor(double($b - $origin) / $site)) * $site}]
      if {$b - $a < $tap_width} {
        if {$b > $a} {
          incr narrow
        }
        continue
      }
      set inside {}
      foreach x $row_taps {
        if {$x >= $a && $x + $tap_width <= $b} {
          lappend inside $x
        }
      }
      # Walk the stretch: the first point not yet within reach of a tap gets one
      set point $a
      while {$point < $b} {
        set covering {}
        foreach x $inside {
          if {abs($x - $point) <= $reach} {
            set covering $x
          }
        }
        if {$covering ne {}} {
          set point [expr {$covering + $reach + $site}]
          continue
        }
        set x [expr {min($point + $reach - $tap_width, $b - $tap_width)}]
        set x [expr {$origin + int(floor(double($x - $origin) / $site)) * $site}]
        set x [expr {max($x, $a)}]
        set tap [odb::dbInst_create $block $master TAP_ROW_[incr added]]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y0
        $tap setPlacementStatus LOCKED
        lappend inside $x
        set inside [lsort -integer $inside]
        set point [expr {$x + $reach + $site}]
      }
    }
  }
  puts "row taps: $added added where a stretch lacked one, $narrow stretches narrower than a tap left bare"
}
