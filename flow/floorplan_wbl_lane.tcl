# The outline is fixed, since the top places eight lanes of this size and
# routes to their pins. It was sized once from the scan netlist's cell area at
# the planned utilization, and a netlist that changes later shows only as a
# different utilization.
set core_width [expr {$lane_width - 2 * $core_margin}]
set core_height [expr {$lane_height - 2 * $core_margin}]
set die_width $lane_width
set die_height $lane_height
set utilization [expr {[cell_area] / ($core_width * $core_height)}]
if {abs($utilization - $core_utilization) > 0.03} {
  error [format "lane utilization %.1f%% is more than 3 points from the planned %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
puts [format "lane outline %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
