source [file join [file dirname [info script]] .. flow platform.tcl]

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

proc fail {message} {
  global level mode corner
  puts "CLOCK SLEW CHECK FAILED: $level $mode $corner: $message"
  exit 1
}

proc need_file {name what} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "no $what ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
  }
  return $::env($name)
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level eq "wbl_top" && ![info exists ::env(NETLIST)]} {
  read_lef [need_file LANE_LEF "lane LEF view"]
}
# The sequential views' copies whose clock gates pass the clock with the scan
# enable held (flow/icg_views.tcl)
source [file join [file dirname [info script]] .. flow icg_views.tcl]
use_icg_views [file join [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}] icg_views]
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
if {$level eq "wbl_top" && ![info exists ::env(NETLIST)]} {
  read_liberty [need_file LANE_LIB "lane Liberty view at $corner"]
}

# The SDC's clock path limits are recorded as it is read
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend clock_path_limits $word
        break
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $level
  read_sdc $::env(SDC)
} else {
  read_db [need_file DATABASE "routed database"]
  read_sdc constraints/$level.sdc
  read_spef [need_file SPEF "parasitics at $corner"]
}
set_propagated_clock [all_clocks]

if {![llength $clock_path_limits]} {
  fail "the SDC sets no set_max_transition -clock_path, so there is no clock pin slew limit to check"
}
set limit [tcl::mathfunc::min {*}$clock_path_limits]

# CLOCK PINS
# Every pin that a clock reaches, tree buffers, gates and register clock pins alike
sta::worst_slack_cmd max
set checked 0
set over 0
set worst_slew 0.0
set worst_pin ""
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew > 1e20} continue
    incr checked
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 10} {
        puts [format "over the limit: %s %.1f ps" [get_full_name $pin] $slew]
      }
    }
  }
}
if {$checked == 0} {
  fail "no clock pin found"
}
puts [format "%-9s %-6s %-3s %7d clock pins, worst %.1f ps at %s, limit %.1f ps, %d over" \
  $level $mode $corner $checked $worst_slew $worst_pin $limit $over]
if {$over} {
  fail "$over clock pin(s) over $limit ps"
}
puts "CLOCK SLEW CHECK PASSED: $level $mode $corner"
