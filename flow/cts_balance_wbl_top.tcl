source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

read_physical
read_corners {SS FF}
read_db $result_dir/5_1_cts_scan.odb
read_constraints 1
set_layers
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# LANE CLOCK PINS
# A clock that reaches only the lanes is balanced at their pins, since every
# lane adds the same insertion behind its pin. Each lane pin that the tree
# reaches early gets a chain of delay buffers in front of it, until it comes
# within the tolerance of the latest at the slow corner.
proc lane_pin_arrivals {clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == wbl_lane"] -filter "direction == input"] {
    set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $corners $clock SS]} {
      dict set arrivals [sta::sta_to_db_pin $pin] [expr {1e12 * [dict get $corners $clock SS]}]
    }
  }
  return $arrivals
}

foreach clock $lane_balanced_clocks {
  set delay_master [[ord::get_db] findMaster $clock_delay_cell]
  set count 0
  for {set round 0} {$round < 12} {incr round} {
    set arrivals [lane_pin_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early [dict filter $arrivals script {pin arrival} {expr {$arrival < $latest - $balance_tolerance / 2.0}}]
    if {[dict size $early] == 0} {
      break
    }
    dict for {iterm arrival} $early {
      # The chain goes in front of the pin's own driver, which stays beside the pin
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match lane_clock_driver* [[$other getInst] getName]]} {
          set iterm [[$other getInst] findITerm A]
        }
      }
      set upstream [$iterm getNet]
      set net [odb::dbNet_create $block ${clock}_lane_delay_$count]
      $net setSigType CLOCK
      $iterm disconnect
      $iterm connect $net
      set buffer [odb::dbInst_create $block $delay_master ${clock}_lane_delay_buffer_$count]
      set box [$iterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      incr count
    }
  }
  set arrivals [lane_pin_arrivals $clock]
  puts [format "%s: %d delay buffers at the lane pins, arrival %.1f to %.1f ps" $clock $count \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
}

# EARLY REGISTERS
# A register that launches many long paths and ends few is moved to the
# earliest leaf net of its clock within reach, as far as the setup slack at its
# own inputs allows. The tree builder balances every register alike, and left
# rx_resync_reg, which starts most of the reassembler's long paths, 70 ps
# after the earliest leaf.
proc clock_arrival_at {pin clock} {
  set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e12 * [dict get $corners $clock SS]}]
}

# The cell that starts a clock net's branch above its buffers: a root mux or a
# clock gate. A register moves only to a leaf of its own branch.
proc branch_source {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

foreach {register clock} $early_registers {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set clock_pin [get_pins $register/CLK]
  set arrival [clock_arrival_at $clock_pin $clock]
  set input_slack [tcl::mathfunc::min {*}[lmap pin [get_pins [list $register/D $register/SI]] {get_property $pin slack_max}]]
  set inst [$block findInst [get_full_name [get_cells $register]]]
  set here [$inst getBBox]
  set reach [expr {40 * [$block getDbUnitsPerMicron]}]
  set best {}
  set best_arrival $arrival
  set source [branch_source [[$inst findITerm CLK] getNet]]
  foreach other [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
    set other_inst [[sta::sta_to_db_pin $other] getInst]
    set there [$other_inst getBBox]
    if {abs([$here xMin] - [$there xMin]) + abs([$here yMin] - [$there yMin]) > $reach} {
      continue
    }
    if {[branch_source [[sta::sta_to_db_pin $other] getNet]] ne $source} {
      continue
    }
    set other_arrival [clock_arrival_at $other $clock]
    if {$other_arrival < $best_arrival && $arrival - $other_arrival < $input_slack - 20} {
      set best $other
      set best_arrival $other_arrival
    }
  }
  if {$best ne {}} {
    set iterm [sta::sta_to_db_pin $clock_pin]
    set net [[sta::sta_to_db_pin $best] getNet]
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "%s: clock arrival %.1f ps, now on %s at %.1f ps, input setup slack %.1f ps" \
    $register $arrival [expr {$best eq {} ? "its own net" : [[[sta::sta_to_db_pin $best] getNet] getName]}] $best_arrival $input_slack]
}

# SETUP BY FLAVOUR
# The stock setup repair took about 25 s a move at the top, so the paths under
# the margin first take faster flavours here, where a swap costs milliseconds.
source $flow_dir/swaps.tcl
set_dont_use $dont_use_cells
for {set round 0} {$round < 8} {incr round} {
  # A swap drops the estimates of the nets around the cell.
  estimate_parasitics -placement
  lassign [swap_round max $swap_setup_margin {R L L SL} $swap_hold_floor min 1] endpoint_count swapped
  puts "setup round $round: $endpoint_count endpoints under $swap_setup_margin ps, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}
estimate_parasitics -placement
report_worst_slack -max

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_trees 5_1_cts_tree
write_db $result_dir/5_1_cts_balance.odb
