# Area of the top's east region, and of the cells and macros placed in it
proc east_region_use {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wbl_lane"} {
      set west [expr {max($west, [[$inst getBBox] xMax])}]
    }
  }
  if {$west == 0} {
    return {}
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isCore] || [$master getName] eq "fakeregfile_128x64") && [[$inst getBBox] xMin] >= $west} {
      set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return [list [expr {([$core xMax] - $west) * [$core dy] / 1e6}] $used]
}

# Worst and total negative slack per capture clock, in ps, over every endpoint
proc clock_slacks {delay} {
  set worst [dict create]
  set total [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property [get_property $path endpoint_clock] name]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock]} {
      dict set worst $clock $slack
      dict set total $clock 0.0
    }
    dict set worst $clock [expr {min([dict get $worst $clock], $slack)}]
    if {$slack < 0} {
      dict set total $clock [expr {[dict get $total $clock] + $slack}]
    }
  }
  return [list $worst $total]
}

proc report_stage {stage} {
  global result_dir
  set report $result_dir/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  lassign [clock_slacks max] setup_worst setup_total
  lassign [clock_slacks min] hold_worst hold_total
  set handle [open $result_dir/${stage}_summary.txt w]
  puts $handle [format "%-12s %10s %12s %10s %12s" clock setup_wns setup_tns hold_wns hold_tns]
  foreach clock [lsort [dict keys $setup_worst]] {
    set hold n/a
    set hold_sum n/a
    if {[dict exists $hold_worst $clock]} {
      set hold [format %.1f [dict get $hold_worst $clock]]
      set hold_sum [format %.1f [dict get $hold_total $clock]]
    }
    puts $handle [format "%-12s %10.1f %12.1f %10s %12s" $clock [dict get $setup_worst $clock] \
      [dict get $setup_total $clock] $hold $hold_sum]
  }
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
      incr cells
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  puts $handle [format "cells %d  cell_area %.1f um2  core_area %.1f um2  utilization %.1f%%" \
    $cells $area $core_area [expr {100.0 * $area / $core_area}]]
  set east [east_region_use]
  if {$east ne {}} {
    puts $handle [format "east region %.1f um2  cells and macros %.1f um2  utilization %.1f%%" \
      {*}$east [expr {100.0 * [lindex $east 1] / [lindex $east 0]}]]
  }
  close $handle
  puts [exec cat $result_dir/${stage}_summary.txt]
}

# Insertion delay and skew of each clock at its registers, per corner, in ps,
# and the clock arrival at the clock pins of hardened blocks and macros
proc report_clock_trees {stage} {
  global result_dir
  set handle [open $result_dir/${stage}_clocks.txt w]
  puts $handle [format "%-12s %-6s %6s %8s %8s %8s %8s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $handle [format "%-12s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match *clk* $name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$name"]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
          puts $handle [format "%-12s %-6s %s/%s arrival %.1f" $clock $corner [$inst getName] $name [expr {$time * 1e12}]]
        }
      }
    }
  }
  close $handle
  puts [exec cat $result_dir/${stage}_clocks.txt]
}
