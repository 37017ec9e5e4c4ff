# LANE CLOCK BALANCE
# Sourced by eco.tcl at the top, on the extracted routes, ahead of the setup
# swaps. The clock tree stage balances the lanes' core_clk pins on placement
# estimates (cts_balance_wbl_top.tcl). Routed, release 1.1's lane 1 pin came
# out 26 to 40 ps after the other lanes' behind four of that step's delay
# buffers, and its registers set core_clk's late end in the flat clock tree
# check (596.0 ps at SS, against the specification's 595 ps). Here each cell
# that drives only one lane's core_clk pin (the pin's driver and the chain in
# front of it) takes the next faster flavour, a cell at a time from the pin up,
# while that pin stands more than the tolerance after the median of the eight
# at SS. A flavour shares footprint and pins, so no wire moves, and the
# swaps go into the ECO's swap script with the others.
set lane_clock_tolerance 10.0
set lane_clock_faster {R L L SL}

proc lane_clock_arrival {pin} {
  sta::worst_slack_cmd max
  set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $corners core_clk SS]} {
    error "eco_clock_wbl_top.tcl: core_clk does not reach [get_full_name $pin] at SS"
  }
  return [expr {1e12 * [dict get $corners core_clk SS]}]
}

# The buffers and inverters that drive only this pin, nearest the pin first
proc lane_clock_chain {pin} {
  set chain {}
  set load $pin
  while 1 {
    set net [get_nets -quiet -of_objects $load]
    if {[llength $net] != 1} {
      break
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] != 1 || [llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects $drivers]
    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      break
    }
    lappend chain [get_full_name $cell]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    set load $inputs
  }
  return $chain
}

proc lane_clock_median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] : \
                  ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == wbl_lane"] -filter "name == core_clk"]
if {[llength $lane_clock_pins] != 8} {
  error "eco_clock_wbl_top.tcl: [llength $lane_clock_pins] lane core_clk pins, not 8"
}
# The median is read once: a swap moves only its own lane's pin.
set lane_clock_median [lane_clock_median [lmap pin $lane_clock_pins {lane_clock_arrival $pin}]]
set lane_clock_swaps 0
foreach pin $lane_clock_pins {
  set name [get_full_name $pin]
  set chain [lane_clock_chain $pin]
  set start [lane_clock_arrival $pin]
  while 1 {
    set median $lane_clock_median
    set arrival [lane_clock_arrival $pin]
    if {$arrival <= $median + $lane_clock_tolerance} {
      break
    }
    set swapped 0
    foreach cell_name $chain {
      set cell [get_cells $cell_name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [get_property $cell ref_name] -> stem flavour]} {
        continue
      }
      if {![dict exists $lane_clock_faster $flavour]} {
        continue
      }
      set target [get_lib_cells -quiet */$stem[dict get $lane_clock_faster $flavour]]
      if {[llength $target] == 0} {
        continue
      }
      replace_cell $cell [lindex $target 0]
      incr lane_clock_swaps
      set swapped 1
      break
    }
    if {!$swapped} {
      puts [format "lane clock balance: %s at %.1f ps, %.1f ps after the median, with no faster flavour left in its chain of %d" \
        $name $arrival [expr {$arrival - $median}] [llength $chain]]
      break
    }
  }
  puts [format "lane clock balance: %s from %.1f to %.1f ps at SS (chain of %d cells)" $name $start \
    [lane_clock_arrival $pin] [llength $chain]]
}
set arrivals [lmap pin $lane_clock_pins {lane_clock_arrival $pin}]
puts [format "lane clock balance: %d cells swapped, lane core_clk pins %.1f to %.1f ps at SS, median %.1f ps" \
  $lane_clock_swaps [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [lane_clock_median $arrivals]]

# CLOCK GATE ENABLES AND SETUP AHEAD OF THE DELAY CELLS
# The delay cell step (eco_hold.tcl) places its cells among the routed ones
# and routes again, which takes up to about 15 ps from setup paths beside
# them at the top, and it stops when setup ends below zero. So the top's
# setup paths are swapped to 20 ps here, before eco.tcl's own rounds at 5 ps.
# A clock gate's enable path starts on the tree's late end and ends at the
# gate near its root, and the gate's setup time (56 ps for ICGx1 R at SS)
# is the part that a flavour shortens most, so each gate whose enable is
# under the margin takes the next faster flavour first. The gate's output
# then rises a few ps earlier at its registers, which the setup and hold
# rounds that follow time.
source $flow_dir/swaps.tcl
set top_setup_margin 20.0
set top_hold_floor 10
set top_faster {R L L SL}
set gate_swaps 0
for {set round 0} {$round < 2} {incr round} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICGx[0-9p]+_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {$slack ne "" && $slack < $top_setup_margin && [dict exists $top_faster $flavour]} {
      lappend gates [$inst getName]
    }
  }
  foreach name $gates {
    set cell [get_cells $name]
    regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [get_property $cell ref_name] -> stem flavour
    replace_cell $cell [lindex [get_lib_cells */$stem[dict get $top_faster $flavour]] 0]
    incr gate_swaps
  }
  puts "clock gate enables, round $round: [llength $gates] gates under $top_setup_margin ps, swapped"
  if {![llength $gates]} {
    break
  }
}
puts "clock gate enables: $gate_swaps swaps"
for {set round 0} {$round < 20} {incr round} {
  lassign [swap_round max $top_setup_margin $top_faster $top_hold_floor min] endpoint_count swapped
  puts "top setup round $round: $endpoint_count endpoints under $top_setup_margin ps, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}

# A register that launches those paths takes the next faster flavour while
# its inputs keep the floor of hold. Its outputs may fall under the floor
# where every path under it ends at a scan input, since the delay cell step
# holds those; the delay cell on the scan branch then loads the register's
# output, which costs its functional paths some of what the flavour gave.
proc scan_only_hold {pin floor} {
  set paths [find_timing_paths -through $pin -path_delay min -slack_max $floor -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    if {![string match */SI [get_full_name [get_property $path endpoint]]]} {
      return 0
    }
  }
  return 1
}
set register_swaps 0
for {set round 0} {$round < 5} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $top_setup_margin -group_path_count 100000 \
    -endpoint_path_count 50 -unique_paths_to_endpoint]
  set starts {}
  foreach path $paths {
    set point [lindex [get_property $path points] 0]
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] == 1 && [get_full_name $cell] ni $starts} {
      lappend starts [get_full_name $cell]
    }
  }
  unset paths
  set swapped 0
  foreach name $starts {
    set cell [get_cells $name]
    if {![regexp {^(SDFHx[0-9]+_ASAP7_75t_)(SL|L|R)$} [get_property $cell ref_name] -> stem flavour] ||
        ![dict exists $top_faster $flavour]} {
      continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set input_slacks [lmap pin $inputs {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || [get_property $pin is_register_clock]} continue
      set slack
    }]
    if {[llength $input_slacks] && [tcl::mathfunc::min {*}$input_slacks] < $top_hold_floor} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set allowed 1
    foreach pin $outputs {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $top_hold_floor && ![scan_only_hold $pin $top_hold_floor]} {
        set allowed 0
      }
    }
    if {!$allowed} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$stem[dict get $top_faster $flavour]] 0]
    incr swapped
    incr register_swaps
  }
  puts "top setup registers, round $round: [llength $starts] launching cells under $top_setup_margin ps, $swapped registers swapped"
  if {!$swapped} {
    break
  }
}
