source [file join [file dirname [info script]] .. flow platform.tcl]

set skew_limit 150.0
set delay_limit 700.0
set corner $::env(CORNER)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

proc fail {message} {
  puts "GRAY BUS CHECK FAILED: $message"
  exit 1
}

# DESIGN
# The routed lane with sign-off's parasitics; the whole block flat, with each lane's parasitics read under its
# instance; or a netlist timed without wires (NETLIST and SDC)
proc need_files {names why} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      fail "no [string tolower $name] ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}]): $why"
    }
  }
}

foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
if {[info exists ::env(TOP_SPEF)]} {
  need_files {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} "the block's and the lane's final netlists and parasitics are needed"
  set lane_count 8
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design wbl_top
  read_spef $::env(TOP_SPEF)
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    read_spef -path "g_lane\[$lane\].u_lane" $::env(LANE_SPEF)
  }
  read_sdc constraints/wbl_top.sdc
} else {
  set lane_count 1
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[info exists ::env(LANE_DATABASE)]} {
    need_files {LANE_DATABASE LANE_SPEF TOP_NETLIST} "the routed lane and top and the sign-off parasitics are needed"
    read_db $::env(LANE_DATABASE)
    read_sdc constraints/wbl_lane.sdc
    read_spef $::env(LANE_SPEF)
  } else {
    read_verilog $::env(NETLIST)
    link_design wbl_lane
    read_sdc $::env(SDC)
  }
}
set_propagated_clock [all_clocks]

# BUSES
# Each pointer synchronizer's first stage, grouped by bus, in every lane
set buses [dict create]
foreach inst [get_cells -quiet -hierarchical {u_*_buffer.u_*_pointer_sync.stage1*}] {
  set name [get_full_name $inst]
  if {![regexp {^(.*)\.stage1\[(\d+)\]} $name -> bus bit]} {
    fail "first stage $name has no bit index"
  }
  dict set buses $bus $bit $inst
}
if {[dict size $buses] != 4 * $lane_count} {
  fail "found [dict size $buses] Gray pointer buses, and $lane_count lane(s) have [expr {4 * $lane_count}] ([join [dict keys $buses] {, }])"
}

# ARRIVALS
# Skew is the spread of the bits' latest arrivals at their first stages, counted from the launching clock edge at
# the clock port. Delay runs from the launch flop's clock pin to the first stage's data pin.
set failures 0
puts [format "%-56s %6s %4s %9s %9s" bus corner bits "skew ps" "delay ps"]
foreach bus [lsort -dictionary [dict keys $buses]] {
  set bits [dict get $buses $bus]
  set arrivals {}
  set delays {}
  dict for {bit inst} $bits {
    set data [get_pins [get_full_name $inst]/D]
    set path_ends [find_timing_paths -to $data -path_delay max -unique_paths_to_endpoint -group_path_count 1]
    if {[llength $path_ends] != 1} {
      fail "no timed path reaches [get_full_name $data]"
    }
    set path [[lindex $path_ends 0] path]
    set launch ""
    foreach pin [$path pins] {
      if {[get_property $pin is_register_clock]} {
        set launch $pin
        break
      }
    }
    if {$launch eq ""} {
      fail "the path to [get_full_name $data] starts at no register"
    }
    set arrival [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
    set launch_arrival [get_property $launch arrival_max_rise]
    lappend arrivals $arrival
    lappend delays [expr {$arrival - $launch_arrival}]
  }
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set delay [tcl::mathfunc::max {*}$delays]
  set verdict PASS
  if {$skew >= $skew_limit || $delay >= $delay_limit} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-56s %6s %4d %9.1f %9.1f %s" $bus $corner [dict size $bits] $skew $delay $verdict]
}

# LANE INSTANCES
# The lane is hardened once, and the top places eight instances of that one layout, so the figures of a lane
# alone hold for every lane.
if {$lane_count == 1 && [info exists ::env(TOP_NETLIST)]} {
  if {![file exists $::env(TOP_NETLIST)]} {
    fail "no top netlist $::env(TOP_NETLIST)"
  }
  set handle [open $::env(TOP_NETLIST)]
  set lanes [regexp -all -line {^\s*wbl_lane\s+\S+\s*\(} [read $handle]]
  close $handle
  if {$lanes != 8} {
    fail "the top netlist has $lanes instances of wbl_lane, and the figures stand for eight"
  }
  puts "all 8 lanes of the top are instances of this wbl_lane layout"
}
if {$failures} {
  fail "$failures bus(es) over $skew_limit ps of skew or $delay_limit ps of delay at $corner"
}
puts "GRAY BUS CHECK PASSED: [dict size $buses] buses in $lane_count lane(s) at $corner, skew under $skew_limit ps and delay under $delay_limit ps"
