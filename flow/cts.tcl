source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

# The tree is built in functional mode, where each root mux passes its
# functional clock. Timing repair follows in cts_repair.tcl, in a session of
# its own with the port budgets measured on the tree.
read_physical
read_corners {SS FF}
read_db $result_dir/4_scan.odb
read_constraints
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, nearly three times M5
set_wire_rc -clock -layer M5

# CLOCK ROOT MUXES
# Synthesis maps each root mux to AO21x1, which drove the lane's core tree with
# a 180 ps slew and 104 ps of delay. It is upsized before the tree is built.
set mux_master [[ord::get_db] findMaster $clock_mux_cell]
set root_muxes {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^AO21x1_} [[$inst getMaster] getName]]} {
        $inst swapMaster $mux_master
        puts "clock root mux [$inst getName] of [get_name $clock] is now $clock_mux_cell"
        lappend root_muxes [list $inst $bterm]
      }
    }
  }
}

# Each root mux stands beside its clock pin, and the placer had left some far
# from it: the port net then reached the mux with a 107 ps slew. Every mux
# also gets a scan_clk gate of its own beside it, in place of one gate shared
# over the level, so that scan_clk reaches each mux on a short net from the
# tree built for it after this one.
proc beside_pin {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}
set scan_gates [dict create]
foreach entry $root_muxes {
  lassign $entry mux bterm
  $mux setLocation {*}[beside_pin $bterm]
  $mux setPlacementStatus PLACED
  set scan_input [$mux findITerm B]
  set scan_net [$scan_input getNet]
  set gate {}
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq {} || ![regexp {^AND2} [[$gate getMaster] getName]]} {
    error "root mux [$mux getName] has no scan_clk gate on its B pin"
  }
  if {[dict exists $scan_gates [$gate getName]]} {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_[$mux getName]]
    foreach pin {A B} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$scan_net getName]_[$mux getName]]
    [$copy findITerm Y] connect $net
    $scan_input disconnect
    $scan_input connect $net
    set gate $copy
  }
  dict set scan_gates [$gate getName] 1
  $gate setLocation {*}[$mux getLocation]
  $gate setPlacementStatus PLACED
  puts "root mux [$mux getName] and scan gate [$gate getName] beside [$bterm getName]"
}

# REGISTER FILE CLOCKS
# The tree builder would put the register files on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins come off the tree and are
# hung on the nearest leaf net of the flops that shared their clock net.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set flops {}
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [[$sink getInst] findITerm SI] ne "NULL"} {
        lappend flops [$sink getInst]
      }
    }
    lappend macro_clocks [list $iterm $net $flops]
    $iterm disconnect
  }
}

# TREES
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -repair_clock_nets

# CLOCK PIN BUFFERS
# The tree builder moves each root mux to the middle of its tree, which left
# the port net 40 to 75 um long and the mux's clock pin at up to 125 ps of
# slew (run lane-r7), and the scan gate's net to it as long. A root buffer
# beside the pin drives the port net instead, and the scan gate moves to the
# mux.
foreach entry $root_muxes {
  lassign $entry mux bterm
  set pin_net [$bterm getNet]
  set loads {}
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  lassign [beside_pin $bterm] x y
  insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$pin_net getName]] -load_pins $loads \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name [$bterm getName]_pin_buffer
  foreach iterm [$pin_net getITerms] {
    [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
  }

  # The scan gate follows its mux, since the scan_clk tree is built to it later
  foreach iterm [[[$mux findITerm B] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setLocation {*}[$mux getLocation]
    }
  }
}

proc distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])}]
}

# A register file hung on a leaf net loaded it so that the leaf's flops saw up
# to 121 ps of clock slew at the typical corner against 60 (88 pins, run
# top-r6). Each register file now gets a buffer of its own beside its clock
# pins, a twin of that leaf's buffer on the same parent net, so that it sits at
# the leaf's depth with its own short net.
set macro_buffers [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm net flops
  set target $net
  set nearest {}
  foreach flop $flops {
    if {$nearest eq {} || [distance $flop [$iterm getInst]] < [distance $nearest [$iterm getInst]]} {
      set nearest $flop
    }
  }
  if {$nearest ne {}} {
    set target [[$nearest findITerm CLK] getNet]
  }
  set leaf_driver {}
  foreach other [$target getITerms] {
    if {[$other isOutputSignal] && [regexp {^BUF} [[[$other getInst] getMaster] getName]]} {
      set leaf_driver [$other getInst]
    }
  }
  set macro [$iterm getInst]
  if {$leaf_driver eq {}} {
    $iterm connect $target
    puts "[$macro getName]/[[$iterm getMTerm] getName] on [$target getName] (its driver is no buffer)"
    continue
  }
  set key "[$macro getName] [$target getName]"
  if {![dict exists $macro_buffers $key]} {
    set pin_box [$iterm getBBox]
    set macro_box [$macro getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set clear [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set x [expr {[$macro_box xMin] - $clear - [[$leaf_driver getMaster] getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $clear}]
    }
    set index [dict size $macro_buffers]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] macro_clock_buffer_$index]
    set macro_net [odb::dbNet_create $block macro_clock_net_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $macro_net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $key $macro_net
  }
  set macro_net [dict get $macro_buffers $key]
  $iterm connect $macro_net
  puts "[$macro getName]/[[$iterm getMTerm] getName] on [$macro_net getName], beside [$target getName]"
}

# CLOCKS BALANCED TO ANOTHER
# A clock divided outside and timed both ways against its source clock gets a
# chain of buffers at its root, one at a time, until its mean insertion at the
# slow corner comes within the tolerance of the source clock's.
set_propagated_clock [all_clocks]
proc mean_latency {clock} {
  estimate_parasitics -placement
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend values [dict get $corners SS]
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}

dict for {clock reference} $balanced_clocks {
  set port_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
  set mux {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set mux [$iterm getInst]
    }
  }
  set root_net [[$mux findITerm Y] getNet]
  set delay_master [[ord::get_db] findMaster $clock_delay_cell]
  set target [expr {[mean_latency $reference] - $balance_tolerance}]
  set count 0
  while {[mean_latency $clock] < $target && $count < 40} {
    set net [odb::dbNet_create $block ${clock}_delay_$count]
    $net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set buffer [odb::dbInst_create $block $delay_master ${clock}_delay_buffer_$count]
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    incr count
  }
  puts [format "%s: %d delay buffers at the root, mean insertion %.1f ps against %.1f ps of %s" \
    $clock $count [mean_latency $clock] [expr {$target + $balance_tolerance}] $reference]
}

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_trees 5_1_cts_tree
write_db $result_dir/5_1_cts_tree.odb
