source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

# The functional trees are built, and scan_clk still reaches each root mux's
# scan gate and each lane pin on one bare net from its port. Its tree is built
# here in merged mode, where scan_clk is a clock beside the functional ones.
set ::env(SIGNOFF_MODE) merged
read_physical
read_corners {SS FF}
read_db $result_dir/5_1_cts_tree.odb
read_constraints 1
set_layers
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# LANE TRUNKS
# The functional tree hung the lane pins on its macro branch, and reached them
# 80 to 120 ps after the top's registers once the lanes' own insertion was
# counted. Each such clock's lane pins come off that branch onto a net of their
# own at the root mux, which gets its own tree below.
proc root_mux_output {clock} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^AO21} [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm Y]
    }
  }
  error "no root mux on $clock"
}

proc unloaded_clock_buffers {} {
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        set removed 1
        incr count
      }
    }
  }
  return $count
}

set trunk_nets {}
foreach clock $lane_trunk_clocks {
  set mux_output [root_mux_output $clock]
  set trunk [odb::dbNet_create $block ${clock}_lanes]
  $trunk setSigType CLOCK
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] ${clock}_lane_root]
  $root setLocation {*}[[$mux_output getInst] getLocation]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect [$mux_output getNet]
  [$root findITerm Y] connect $trunk
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wbl_lane"} {
      set iterm [$inst findITerm $clock]
      $iterm disconnect
      $iterm connect $trunk
    }
  }
  lappend trunk_nets ${clock}_lanes
  puts "$clock: lane pins moved to ${clock}_lanes, [unloaded_clock_buffers] buffers of the old branch removed"
}

# SCAN_CLK TREE
clock_tree_synthesis -clk_nets [concat scan_clk $trunk_nets] -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

# LANE PIN DRIVERS
# A leaf net that ends on a lane pin reached it at up to 195 ps of slew, so each
# lane clock pin gets a buffer of its own beside it.
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wbl_lane"} {
    continue
  }
  foreach pin $lane_clock_pins {
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {[$box yMax] / 1000.0 + 0.6}]
    insert_buffer -buffer_cell $lane_pin_driver -net [get_nets [[$iterm getNet] getName]] \
      -load_pins [get_pins [$iterm getName]] -location [list $x $y] -buffer_name lane_clock_driver
    lappend lane_pins [$iterm getName]
  }
}
if {$lane_pins ne {}} {
  foreach net [get_nets -of_objects [get_pins $lane_pins]] {
    [sta::sta_to_db_net $net] setSigType CLOCK
  }
  puts "lane clock pin drivers: [llength $lane_pins]"
}

# LANE BALANCE
# A lane's registers see a clock at its pin's arrival plus the view's own
# insertion. Each clock's lane pins are brought to the top registers' mean by
# delay buffers in front of the pins, or, where the lanes are late, in front
# of the top's scan gates (scan_clk only).
proc lane_insertion {pin} {
  set lib [get_property [lindex [get_libs wbl_lane_SS] 0] filename]
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {$start < 0 || ![regexp -start $start "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" \
        $text -> time]} {
      error "$lib has no $type on pin $pin"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc arrival_ps {iterm clock} {
  set corners [::clock_arrival::at_vertex [lindex [[get_pins [$iterm getName]] vertices] 0] rise 1]
  if {![dict exists $corners $clock SS]} {
    error "$clock does not reach [$iterm getName]"
  }
  return [expr {1e12 * [dict get $corners $clock SS]}]
}

proc register_mean_ps {clock} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend values [dict get $corners SS]
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc delay_in_front {iterm name} {
  global block clock_delay_cell
  set upstream [$iterm getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_cell] $name]
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
}

proc driver_input {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] findITerm A]
    }
  }
  error "no driver on [$iterm getName]"
}

# The scan_clk pins of the top's root mux gates
proc scan_gate_inputs {} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getName] eq "scan_clk"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "A2" || ![regexp {^AO21} [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        set gate_output [[[$iterm getInst] findITerm B] getNet]
        foreach other [$gate_output getITerms] {
          if {[$other isOutputSignal]} {
            lappend found [[$other getInst] findITerm B]
          }
        }
      }
    }
  }
  return $found
}

foreach clock $lane_balanced_to_registers {
  set pins {}
  foreach name $lane_pins {
    if {[string match */$clock $name]} {
      lappend pins [$block findITerm $name]
    }
  }
  set insertion [lane_insertion $clock]
  set count 0
  for {set round 0} {$round < 30} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [expr {[register_mean_ps $clock] - $insertion}]
    set early {}
    set late 0
    foreach iterm $pins {
      set arrival [arrival_ps $iterm $clock]
      if {$arrival < $target - $balance_tolerance / 2.0} {
        lappend early $iterm
      } elseif {$arrival > $target + $balance_tolerance / 2.0} {
        incr late
      }
    }
    if {$early ne {}} {
      foreach iterm $early {
        delay_in_front [driver_input $iterm] ${clock}_lane_delay_[incr count]
      }
    } elseif {$late > [llength $pins] / 2 && $clock eq "scan_clk"} {
      foreach iterm [scan_gate_inputs] {
        delay_in_front $iterm ${clock}_gate_delay_[incr count]
      }
    } else {
      break
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [lmap iterm $pins {arrival_ps $iterm $clock}]
  puts [format "%s: %d delay buffers, lane pins %.1f to %.1f ps against %.1f ps (registers' mean %.1f ps, lane insertion %.1f ps)" \
    $clock $count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[register_mean_ps $clock] - $insertion}] [register_mean_ps $clock] $insertion]
}

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_trees 5_1_cts_tree
write_db $result_dir/5_1_cts_scan.odb
