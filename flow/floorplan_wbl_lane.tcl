# Width and height from the scan netlist's cell area at the planned utilization
set core_area [expr {[cell_area] / $core_utilization}]
set core_width [snap_up [expr {sqrt($core_area / $aspect_ratio)}] [expr {$site_width * 4}]]
set core_height [snap_up [expr {$core_area / $core_width}] [expr {$row_height * 2}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "lane outline %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
