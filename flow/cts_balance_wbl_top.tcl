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

# CORE_CLK PADDING
# In run top-r7 the tree builder padded the lanes' branches of core_clk's port
# tree with delay buffers (eleven on lane 3's), balancing the lanes' own
# insertion against the top's tree behind its root mux. The lane balance of
# cts_scan.tcl then found the lanes late and put four delay buffers in front of
# the top's root mux, and cfg_clk took thirteen at its root to follow. Both
# sides carried about 200 ps of padding: core_clk reached 626.5 ps at SS through
# the hierarchy against 595. The padding comes out here, and the balances are
# made again on the unpadded trees.
proc port_tree_buffers {port} {
  set found {}
  set bterm [[ord::get_db_block] findBTerm $port]
  set nets [list [$bterm getNet]]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend found $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc bypass {inst} {
  set upstream [[$inst findITerm A] getNet]
  set downstream [[$inst findITerm Y] getNet]
  foreach iterm [$downstream getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $downstream
}

set removed 0
foreach inst [port_tree_buffers core_clk] {
  if {[string match delaybuf_* [$inst getName]] || [string match core_clk_balance_delay_* [$inst getName]]} {
    bypass $inst
    incr removed
  }
}
set cfg_removed 0
foreach inst [$block getInsts] {
  if {[string match cfg_clk_delay_buffer_* [$inst getName]]} {
    bypass $inst
    incr cfg_removed
  }
}
puts "core_clk padding: $removed delay buffers out of the port tree, $cfg_removed out of cfg_clk's root"

# CLOCK PORT NETS
# A clock port whose first load stands far from its pin drove that wire from
# the port alone: in release 1.0 the ptx_clk pin on the south edge reached
# clkbuf_0_ptx_clk 120 um away, at 124.5 ps of slew at SS on sign-off's
# parasitics (the root muxes' ports already have a buffer beside the pin, from
# cts.tcl). Such a port net gets a root buffer beside its pin, and the long net
# behind it is then split below like any other.
set port_reach 20
proc beside_port {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads [get_pins [$iterm getName]]
      set to [$iterm getBBox]
      set farthest [expr {max($farthest, abs([$to xMin] - [$box xMin]) + abs([$to yMin] - [$box yMin]))}]
    }
    set farthest_um [expr {$farthest / double([$block getDbUnitsPerMicron])}]
    if {$loads eq {} || $farthest_um <= $port_reach} {
      continue
    }
    lassign [beside_port $bterm] x y
    insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name [$bterm getName]_port_buffer
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
      }
    }
    puts [format "port %s: %d loads up to %.1f um from the pin, now behind a buffer beside it" \
      [$bterm getName] [llength $loads] $farthest_um]
  }
}

# REGISTER FILE CLOCK PINS
# cts.tcl gives each register file one buffer beside it, the leaf buffer's
# twin, for both clock pins: 50 fF on a BUFx8. The register files' clock came
# 35 ps after their leaf's flops in the flow's final report and at up to
# 609.6 ps at SS in the flat check of release 1.0, the late end of core_clk
# against the specification's 595. Each pin now has a root buffer of its own.
set macro_split 0
foreach inst [$block getInsts] {
  if {![string match macro_clock_buffer_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $cts_root_buffer]
  foreach iterm [lrange $pins 1 end] {
    set name [$inst getName]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
    set own [odb::dbNet_create $block ${name}_net]
    $own setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $own
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $own
    incr macro_split
  }
}
puts "register file clock pins: $macro_split more buffers, every buffer a $cts_root_buffer"

# REGISTERS ON BRANCH NETS
# The tree builder can hang a register on a branch net among the leaf buffers
# that the net drives. The long-net split below passes over every net with a
# register on it, as a leaf net, so such a branch is never judged: in release
# 1.4, rx_flit_data[33]_reg hung on clknet_1_0__leaf_u_rx_path.u_reassembler.beat_clk
# beside 15 leaf buffers strung 95 um from their driver, whose far inputs
# read 156.3 ps at SS on sign-off's parasitics and the register 152.4 ps at
# TT. A register on a net with more buffers than registers among its loads
# moves to the net of the nearest of those buffers that drives registers (a
# leaf buffer), so that the branch net drives buffers and gates only.
proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL" &&
                ![[[$iterm getInst] getMaster] isBlock]}]
}
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      return 1
    }
  }
  return 0
}
set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_register_clock $iterm]} {
      lappend registers $iterm
    } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {![llength $registers] || [llength $buffers] <= [llength $registers]} {
    continue
  }
  set leaves {}
  foreach inst $buffers {
    if {[drives_registers [[$inst findITerm Y] getNet]]} {
      lappend leaves $inst
    }
  }
  if {![llength $leaves]} {
    puts "branch net [$net getName]: [llength $registers] register(s) and no leaf buffer to take them"
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest {}
    foreach inst $leaves {
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inst]
      }
    }
    set leaf [lindex $nearest 1]
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
    puts [format "branch net %s: %s now on leaf buffer %s, %.1f um away" [$net getName] [[$iterm getInst] getName] \
      [$leaf getName] [expr {[lindex $nearest 0] / double([$block getDbUnitsPerMicron])}]]
    incr moved_registers
  }
}
puts "registers on branch nets: $moved_registers moved to a leaf buffer"

# LONG CLOCK NETS
# A tree net over buffers, gates or lane pins whose far end sees more than
# split_slew at SS on placement estimates is split. With four loads or more
# they are cut in two along their wider spread, each half behind a buffer at
# its centroid; with fewer, each load beyond split_reach gets a repeater half
# way along. In run top-r7 the reassembler's gated beat_clk and skid_clk trees
# had one branch level over up to 15 leaf buffers strung for 60 um along the
# strip under the south register files, and their far leaf buffers saw 130 ps.
proc split_net {net driver loads master} {
  global block split_reach
  set made 0
  if {[llength $loads] >= 4} {
    set xs [lmap iterm $loads {[[$iterm getInst] getBBox] xMin}]
    set ys [lmap iterm $loads {[[$iterm getInst] getBBox] yMin}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? "xMin" : "yMin"}]
    set sorted [lsort -command [list compare_at $axis] $loads]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  } else {
    # Measured between the pins, since a lane's own box starts far from its pin
    set groups {}
    set from [$driver getBBox]
    foreach iterm $loads {
      set to [$iterm getBBox]
      if {abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin]) > [ord::microns_to_dbu $split_reach]} {
        lappend groups [list $iterm]
      }
    }
  }
  foreach group $groups {
    if {[llength $loads] >= 4} {
      set x [expr {int([tcl::mathop::+ {*}[lmap iterm $group {[[$iterm getInst] getBBox] xMin}]] / [llength $group])}]
      set y [expr {int([tcl::mathop::+ {*}[lmap iterm $group {[[$iterm getInst] getBBox] yMin}]] / [llength $group])}]
    } else {
      set from [$driver getBBox]
      set to [[lindex $group 0] getBBox]
      set x [expr {([$from xMin] + [$to xMin]) / 2}]
      set y [expr {([$from yMin] + [$to yMin]) / 2}]
    }
    set name clock_split_[incr ::clock_splits]
    set buffer [odb::dbInst_create $block $master $name]
    set downstream [odb::dbNet_create $block ${name}_net]
    $downstream setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $downstream
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $downstream
    }
    incr made
  }
  return $made
}

proc compare_at {axis a b} {
  return [expr {[[[$a getInst] getBBox] $axis] - [[[$b getInst] getBBox] $axis]}]
}

# The limits are set here rather than in wbl_top_layout.cfg, which keys the
# scan stage: the far-end slew in ps at SS for a net of four loads or more, and
# the reach in um of a net of fewer loads before a far load gets a repeater.
# Release 1.0 judged every net by its estimated slew against 70 ps, and the
# estimate fails on long nets: clkbuf_1_1_1_scan_clk/A, 63 um from its driver,
# read 31.5 ps on placement estimates and 93.1 ps on sign-off's parasitics at
# SS, clock_split_6/A (80 um) 52.2 and 111.1 ps, while nets of a few um read
# alike in both. Length alone does not tell them apart either:
# clkbuf_1_1_1_core_clk/A, on the same 63 um as the scan_clk net, read 62.2 ps.
# The nets of fewer loads behind the ports in length_only_ports, whose
# insertion has room, are judged by length alone; split_reach lies above the
# scan_clk chains' own 45 um (wbl_top_layout.cfg), which their pins' offsets
# and legalization stretch a little. The port trees of core_clk and cfg_clk
# carry insertion that stands within 10 ps of the specification's 595 ps
# through the hierarchy, and a repeater costs it: on length alone, a trial on
# release 1.0's trees split eleven core_clk nets and put the lanes' registers
# and the top's 48 ps later, and with the estimate over 45 ps as well, three
# nets and 12 to 18 ps. Their long nets of fewer loads whose estimate is over
# split_short_slew keep their length and get a stronger driver instead, which
# shortens their insertion. Nets behind a mux or a clock gate keep release
# 1.0's rule, the estimate against split_slew: their split nets of 63 to 92 um
# read 48.6 to 76.2 ps on sign-off's parasitics.
set split_slew 70
set split_short_slew 45
set split_reach 50
set strong_buffer BUFx24_ASAP7_75t_SL

# A load of the driver's further than split_reach
proc far_load {driver loads} {
  global split_reach
  set from [$driver getBBox]
  foreach iterm $loads {
    set to [$iterm getBBox]
    if {abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin]) > [ord::microns_to_dbu $split_reach]} {
      return 1
    }
  }
  return 0
}
set length_only_ports {scan_clk ptx_clk}

# The port that drives a net through buffers only, or "" behind a mux or gate
proc port_behind {net} {
  while 1 {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
set clock_splits 0
proc split_long_nets {} {
  global block split_slew split_short_slew length_only_ports cts_root_buffer strong_buffer
  set split_master [[ord::get_db] findMaster $cts_root_buffer]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set made 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver {}
      set loads {}
      set tree_net 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
          if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
            set tree_net 0
          }
        }
      }
      if {$driver eq {} || !$tree_net || $loads eq {} ||
          ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set worst 0.0
      foreach iterm $loads {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew ne "" && $slew < 1e10 && $slew > $worst} {
          set worst $slew
        }
      }
      set port [port_behind $net]
      if {[llength $loads] < 4 && $port ne "" && $port ni $length_only_ports && $worst > $split_short_slew &&
          [[[$driver getInst] getMaster] getName] ne $strong_buffer && [far_load $driver $loads]} {
        puts [format "round %d: %s, %d loads, %.1f ps at the far end, driver %s now a %s" $round [$net getName] \
          [llength $loads] $worst [[$driver getInst] getName] $strong_buffer]
        [$driver getInst] swapMaster [[ord::get_db] findMaster $strong_buffer]
        incr made
        continue
      }
      set short_net [expr {[llength $loads] < 4 && $port in $length_only_ports}]
      if {$short_net || $worst > $split_slew} {
        set count [split_net $net $driver $loads $split_master]
        if {$count} {
          puts [format "round %d: %s, %d loads, %.1f ps at the far end, %d buffers" $round [$net getName] [llength $loads] $worst $count]
          incr made $count
        }
      }
    }
    if {$made == 0} {
      break
    }
  }
  puts "long clock nets: $::clock_splits buffers so far over $split_slew ps at SS"
}
split_long_nets

# BALANCES AGAIN
# cfg_clk's root gets delay buffers until its mean insertion comes within the
# tolerance of core_clk's (as in cts.tcl), and the lanes' core_clk pins are set
# against the top's registers (as in cts_scan.tcl), on the new trees.
proc mean_latency {clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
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
  return [expr {1e12 * [dict get $corners $clock SS]}]
}

# cfg_clk follows core_clk. Its mux is found as cts.tcl finds it.
set cfg_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks cfg_clk] sources] 0]]] getNet]
set cfg_mux {}
foreach iterm [$cfg_net getITerms] {
  if {[$iterm isInputSignal]} {
    set cfg_mux [$iterm getInst]
  }
}
proc cfg_root_delay {mux count} {
  global block clock_delay_cell
  set root_net [[$mux findITerm Y] getNet]
  set net [odb::dbNet_create $block cfg_clk_delay_$count]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_cell] cfg_clk_delay_buffer_$count]
  $buffer setLocation {*}[$mux getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
}

# The lanes' core_clk pins, each behind its driver, against the top's entries
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wbl_lane"} {
    lappend lane_pins [$inst findITerm core_clk]
  }
}
set entries [concat [port_muxes core_clk] [port_muxes cfg_clk]]
set insertion [lane_insertion core_clk]
set half [expr {$balance_tolerance / 2.0}]
set lane_count 0
set cfg_count 0
for {set round 0} {$round < 40} {incr round} {
  set arrivals [lmap iterm $lane_pins {arrival_ps $iterm core_clk}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set lane_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {[mean_latency core_clk] - $insertion}]
  set moved {}
  foreach iterm $lane_pins arrival $arrivals {
    if {$arrival < $latest - $half} {
      lappend moved $iterm
    }
  }
  if {$moved eq {}} {
    if {$lane_mean > $target + $half} {
      set moved $entries
    } elseif {$lane_mean < $target - $half} {
      set moved $lane_pins
    } else {
      break
    }
  }
  foreach iterm $moved {
    if {[lsearch -exact $lane_pins $iterm] >= 0} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set iterm [[$other getInst] findITerm A]
        }
      }
    }
    delay_in_front $iterm core_clk_rebalance_delay_[incr lane_count]
  }
}
while {[mean_latency cfg_clk] < [mean_latency core_clk] - $balance_tolerance && $cfg_count < 40} {
  cfg_root_delay $cfg_mux [incr cfg_count]
}
set arrivals [lmap iterm $lane_pins {arrival_ps $iterm core_clk}]
puts [format "core_clk: %d delay buffers, lane pins %.1f to %.1f ps, lane registers about %.1f ps, top registers' mean %.1f ps" \
  $lane_count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $insertion}] [mean_latency core_clk]]
puts [format "cfg_clk: %d delay buffers at the root, mean insertion %.1f ps against %.1f ps of core_clk" \
  $cfg_count [mean_latency cfg_clk] [mean_latency core_clk]]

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

# WEAK DRIVERS ON LONG CLOCK NETS
# The balances' delay cells sit where they were made, at a root mux or in front
# of a pin, and the last of a chain may drive the wire that the mux's tree
# builder left: in release 1.0 cfg_clk's last root delay cell drove 62 um to the
# next and read 90.9 ps at its own output and 94.0 ps at the far end at SS
# (88.1 ps on placement estimates). A delay cell or small buffer that drives a
# clock net whose far end is over the split limit on estimates becomes a root
# buffer, and long nets are split again.
set upsized 0
estimate_parasitics -placement
sta::worst_slack_cmd max
set strong [[ord::get_db] findMaster $cts_root_buffer]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew ne "" && $slew < 1e10 && $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$driver eq {} || $worst <= $split_slew || ![regexp {^BUFx[24]_} [[$driver getMaster] getName]]} {
    continue
  }
  puts [format "%s (%s) drives %s at %.1f ps at the far end: now a %s" [$driver getName] \
    [[$driver getMaster] getName] [$net getName] $worst $cts_root_buffer]
  $driver swapMaster $strong
  incr upsized
}
puts "weak clock drivers: $upsized now $cts_root_buffer"
split_long_nets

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
