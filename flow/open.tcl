set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set result_dir $::env(RESULT_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.cfg
if {[file exists $flow_dir/${level}_layout.cfg]} {
  source $flow_dir/${level}_layout.cfg
}
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# A lane abstract, when the top reads it
set block_lefs {}
set block_libs {}
if {[info exists ::env(LANE_DIR)] && $::env(LANE_DIR) ne ""} {
  set block_lefs [list $::env(LANE_DIR)/wbl_lane.lef]
  set block_libs [dict create SS $::env(LANE_DIR)/wbl_lane_SS.lib TT $::env(LANE_DIR)/wbl_lane_TT.lib \
    FF $::env(LANE_DIR)/wbl_lane_FF.lib]
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
}

proc read_timing {corner} {
  global macro_libs block_libs
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  if {[dict exists $block_libs $corner]} {
    read_liberty [dict get $block_libs $corner]
  }
}

# Slow and fast corners in one session, for the tree and the repairs
proc read_corners {corners} {
  global macro_libs block_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    if {[dict exists $block_libs $corner]} {
      read_liberty -corner $corner [dict get $block_libs $corner]
    }
  }
}

# The SDC reads its mode from the environment. A command in it that matches
# nothing is only a warning in OpenSTA, so it is counted here and stops the run.
proc read_constraints {{tree_built 0}} {
  global level
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  set ::clock_tree_built $tree_built
  set sdc $::env(SDC_FILE)
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set sdc_log [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  puts -nonewline $sdc_log
  set misses [regexp -all -line {(not found|no valid objects|matched no)} $sdc_log]
  if {$misses > 0} {
    error "$sdc: $misses warning(s) of constraints that match nothing"
  }
  if {$level eq "wbl_top"} {
    # The macros have a typical view only
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
  }
}

proc set_layers {} {
  global min_routing_layer max_routing_layer platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

proc load_stage {odb} {
  read_physical
  read_timing SS
  read_db $odb
  read_constraints
  set_layers
}
