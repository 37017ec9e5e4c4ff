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

# SCAN_CLK TREE
clock_tree_synthesis -clk_nets scan_clk -root_buf $cts_root_buffer -buf_list $cts_buffers -dont_use_dummy_load
set_propagated_clock [all_clocks]

# LONG LEAVES
# The tree has a single level over its ten sinks, which lie across the whole
# die, so its two leaf nets ran about 300 um and reached the scan gates at
# 423 ps of slew against 320 (run top-r6). A sink further than
# scan_leaf_reach from its leaf buffer gets a chain of buffers of its own, the
# first beside the leaf buffer and then one every scan_leaf_reach toward it.
proc chain_to {net load reach master} {
  global block
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set from [$driver getBBox]
  set to [$load getBBox]
  set x0 [$from xMin]
  set y0 [$from yMin]
  set x1 [$to xMin]
  set y1 [$to yMin]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / $reach))}]
  set upstream $net
  for {set step 0} {$step < $count} {incr step} {
    # along the horizontal leg first, then the vertical one
    set along [expr {$length * $step / $count}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set name scan_clk_repeater_[incr ::scan_repeaters]
    set buffer [odb::dbInst_create $block $master $name]
    set downstream [odb::dbNet_create $block ${name}_net]
    $downstream setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $downstream
    set upstream $downstream
  }
  $load disconnect
  $load connect $upstream
  return $count
}

set scan_repeaters 0
if {[info exists scan_leaf_reach]} {
  set reach [ord::microns_to_dbu $scan_leaf_reach]
  set repeater_master [[ord::get_db] findMaster $lane_pin_driver]
  foreach net [$block getNets] {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf_*scan_clk [[$iterm getInst] getName]]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      continue
    }
    set far {}
    set a [$driver getBBox]
    foreach iterm [$net getITerms] {
      set b [$iterm getBBox]
      if {[$iterm isInputSignal] && abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin]) > $reach} {
        lappend far $iterm
      }
    }
    foreach iterm $far {
      chain_to $net $iterm $reach $repeater_master
    }
  }
  puts "scan_clk leaves: $scan_repeaters repeaters toward sinks further than $scan_leaf_reach um"
  estimate_parasitics -placement
}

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
foreach name $lane_pins {
  [[$block findITerm $name] getNet] setSigType CLOCK
}
puts "lane clock pin drivers: [llength $lane_pins]"

# LANE BALANCE
# The lanes hang on the tree of the clock's port net beside the top's root mux
# (or, for scan_clk, the muxes' scan gates), and a lane's registers see the
# clock at its pin's arrival plus the view's own insertion. First the early
# lane pins get delay buffers in front of their drivers until they come within
# the tolerance of the latest. Then whichever side is early, the lanes'
# registers or the top's, gets delay buffers in front of its entry pins.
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

# The root muxes that a clock port reaches through the buffers of its tree
proc port_muxes {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^AO21} $master]} {
        lappend found $iterm
      } elseif {[regexp {^BUF} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The pins where a clock enters the top's own tree: the root mux's clock pin,
# or for scan_clk each root mux's scan gate
proc top_entries {clock} {
  if {$clock ne "scan_clk"} {
    # cfg_clk follows core_clk's insertion, so its mux moves with core_clk's
    return [concat [port_muxes $clock] [port_muxes cfg_clk]]
  }
  set found {}
  foreach port {core_clk cfg_clk} {
    foreach iterm [port_muxes $port] {
      foreach other [[[[$iterm getInst] findITerm B] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend found [[$other getInst] findITerm B]
        }
      }
    }
  }
  return $found
}

# SCAN ROOT BALANCE
# Behind their scan gates the root muxes lead to trees of different depth, and
# cfg_clk's registers took scan_clk about 150 ps before core_clk's, so that
# every cfg-to-core path missed hold in capture. Each early scan gate gets delay
# buffers in front of it until its registers' mean arrival comes within the
# tolerance of the latest root's.
proc root_registers {mux} {
  set found {}
  set nets [list [[$mux findITerm Y] getNet]]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_roots {}
foreach port {core_clk cfg_clk} {
  if {[$block findBTerm $port] eq "NULL"} {
    continue
  }
  foreach iterm [port_muxes $port] {
    set mux [$iterm getInst]
    foreach other [[[$mux findITerm B] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend scan_roots [list [[$other getInst] findITerm B] [root_registers $mux]]
      }
    }
  }
}
set count 0
set half [expr {$balance_tolerance / 2.0}]
for {set round 0} {$round < 30 && [llength $scan_roots] > 1} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  foreach root $scan_roots {
    set values [lmap iterm [lindex $root 1] {arrival_ps $iterm scan_clk}]
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set latest [tcl::mathfunc::max {*}$means]
  puts "scan root means, round $round: [lmap mean $means {format %.1f $mean}] ps"
  set moved 0
  foreach root $scan_roots mean $means {
    if {$mean < $latest - $half} {
      delay_in_front [lindex $root 0] scan_clk_root_delay_[incr count]
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
puts "scan roots: $count delay buffers in front of the scan gates"

foreach clock $lane_balanced_to_registers {
  set pins {}
  foreach name $lane_pins {
    if {[string match */$clock $name]} {
      lappend pins [$block findITerm $name]
    }
  }
  set entries [top_entries $clock]
  if {$entries eq {}} {
    error "$clock: no entry into the top's tree found"
  }
  set insertion [lane_insertion $clock]
  set count 0
  set half [expr {$balance_tolerance / 2.0}]
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [lmap iterm $pins {arrival_ps $iterm $clock}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {[register_mean_ps $clock] - $insertion}]
    set early {}
    foreach iterm $pins arrival $arrivals {
      if {$arrival < $latest - $half} {
        lappend early $iterm
      }
    }
    if {$early ne {}} {
      set moved $early
    } elseif {$mean > $target + $half} {
      set moved $entries
    } elseif {$mean < $target - $half} {
      set moved $pins
    } else {
      break
    }
    foreach iterm $moved {
      if {[lsearch -exact $pins $iterm] >= 0} {
        set iterm [driver_input $iterm]
      }
      delay_in_front $iterm ${clock}_balance_delay_[incr count]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [lmap iterm $pins {arrival_ps $iterm $clock}]
  puts [format "%s: %d delay buffers, lane pins %.1f to %.1f ps, lane registers about %.1f ps, top registers' mean %.1f ps" \
    $clock $count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $insertion}] [register_mean_ps $clock]]
}

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_trees 5_1_cts_tree
write_db $result_dir/5_1_cts_scan.odb
