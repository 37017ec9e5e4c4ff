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
set lane_y [snap_up $core_margin $pin_grid]
set core_height [snap_up [expr {$lane_y + $lane_height + $north_strip - $core_margin}] [expr {2 * $row_height}]]
set lane_x {}
for {set index 0} {$index < 8} {incr index} {
  lappend lane_x [snap_up [expr {$core_margin + $west_strip + $index * ($lane_width + $channel_width)}] $pin_grid]
}
set east_x [expr {[lindex $lane_x 7] + $lane_width}]
set macro_area [expr {12 * $macro_width * $macro_height}]
set east_area [expr {([cell_area] + $macro_area) / $east_utilization}]
set east_width [expr {$east_area / $core_height}]
set band_share [dict create bus 0.20 deskew 0.20 reassembly 0.24 striper 0.24 edge 0.12]
set band_minimum 10.0
set free_width [expr {$east_width - 4 * $macro_width}]
foreach band {bus deskew reassembly striper} {
  set free_width [expr {max($free_width, $band_minimum / [dict get $band_share $band])}]
}
set east_width [snap_up [expr {$free_width + 4 * $macro_width}] [expr {4 * $site_width}]]
set free_width [expr {$east_width - 4 * $macro_width}]
set die_width [expr {$east_x + $east_width + $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "top outline %.3f x %.3f um, east region %.3f um wide, lanes %.3f x %.3f um" \
  $die_width $die_height $east_width $lane_width $lane_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

for {set index 0} {$index < 8} {incr index} {
  place_macro -macro_name [[dict get $lanes $index] getName] -location [list [lindex $lane_x $index] $lane_y] -orientation R0
}

# MACRO COLUMNS
# From west to east: the bus band where lane 7's buses enter, deskew FIFOs 0-2
# facing east, deskew FIFOs 3-5 facing east onto the reassembler band, deskew
# FIFOs 6-7 facing west onto the same band with ingress macro 0 below them
# facing east, the striper band, and ingress macros 1-3 facing west onto it.
# The macros' pins are on their west edge in R0 and on their east edge in MY.
set gap [expr {($core_height - 3 * $macro_height) / 4}]
set slot_y {}
for {set slot 0} {$slot < 3} {incr slot} {
  lappend slot_y [snap_up [expr {$core_margin + $gap + $slot * ($macro_height + $gap)}] 0.048]
}
set x $east_x
set columns {}
foreach band {bus deskew reassembly striper} {
  set x [expr {$x + [dict get $band_share $band] * $free_width}]
  lappend columns [snap_up $x [expr {4 * $site_width}]]
  set x [expr {$x + $macro_width}]
}
set placement [list \
  [lindex $deskew 0] 0 0 MY [lindex $deskew 1] 0 1 MY [lindex $deskew 2] 0 2 MY \
  [lindex $deskew 3] 1 0 MY [lindex $deskew 4] 1 1 MY [lindex $deskew 5] 1 2 MY \
  [lindex $ingress 0] 2 0 MY [lindex $deskew 6] 2 1 R0 [lindex $deskew 7] 2 2 R0 \
  [lindex $ingress 1] 3 0 R0 [lindex $ingress 2] 3 1 R0 [lindex $ingress 3] 3 2 R0]
foreach {inst column slot orientation} $placement {
  place_macro -macro_name [$inst getName] -location [list [lindex $columns $column] [lindex $slot_y $slot]] \
    -orientation $orientation
}
foreach band {bus deskew reassembly striper edge} {
  puts [format "band %-10s %.2f um" $band [expr {[dict get $band_share $band] * $free_width}]]
}
