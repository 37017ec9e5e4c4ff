source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

# Merged mode leaves scan_mode, scan_en and the scan ports free, so that
# repair_design buffers the new chain nets like any other.
set ::env(SIGNOFF_MODE) merged
load_stage $result_dir/4_place.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# FLOPS BY CLOCK
# A chain takes the flops of one functional clock, so that it stays on one
# tree in shift mode and needs no lockup latch.
set domain_flops [dict create]
set assigned [dict create]
dict for {clock bits} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[dict exists $assigned [$inst getName]]} {
      error "[$inst getName] is clocked by both [dict get $assigned [$inst getName]] and $clock"
    }
    dict set assigned [$inst getName] $clock
    lappend flops $inst
  }
  dict set domain_flops $clock $flops
}
set orphans {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $assigned [$inst getName]]} {
    lappend orphans [$inst getName]
  }
}
if {$orphans ne {}} {
  error "[llength $orphans] scan flops on no chain clock, first [lrange $orphans 0 4]"
}

# ORDER BY LOCATION
# Flops are taken in horizontal bands, alternately west to east and east to
# west, from the band nearest the chain's scan input. The band count keeps the
# hops within a band about as long as the steps between bands.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake_order {insts from_top} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x_max - $x_min, 1)}]
  set height [expr {max($y_max - $y_min, 1)}]
  set bands [expr {max(1, int(round(sqrt([llength $insts] * $height / (3.0 * $width)))))}]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    set band [expr {min($bands - 1, int(($y - $y_min) * $bands / $height))}]
    if {$from_top} {
      set band [expr {$bands - 1 - $band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# A chain never ends on a synchronizer's first stage, so the last flop is
# swapped with the nearest earlier one that is not.
proc move_stage_from_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index >= 0 && [string match *sync.stage1* [[lindex $chain $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set end [lindex $chain $last]
    set chain [lreplace $chain $last $last [lindex $chain $index]]
    set chain [lreplace $chain $index $index $end]
  }
  return $chain
}

# STITCHING
set and_master [[ord::get_db] findMaster $scan_and_cell]
set scan_mode_net [port_net scan_mode]
set core [$block getCoreArea]
set chain_file [open $result_dir/4_scan_chains.txt w]
puts $chain_file "# chain clock position flop; SI of each flop takes the QN of the one before"
dict for {clock bits} $scan_chains {
  set first_port [[$block findBTerm "scan_in\[[lindex $bits 0]\]"] getBBox]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set from_top [expr {([$first_port yMin] + [$first_port yMax]) / 2 > $core_middle}]
  set ordered [snake_order [dict get $domain_flops $clock] $from_top]
  set count [llength $bits]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set bit [lindex $bits $part]
    set chain [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set chain [move_stage_from_end $chain]

    # Scan input to the first flop, then each QN to the next SI
    set previous [port_net "scan_in\[$bit\]"]
    set position 0
    foreach flop $chain {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $chain_file "$bit $clock $position [$flop getName]"
      incr position
    }

    # The RTL ties scan_out low through a buffer. That driver is replaced by an
    # AND with scan_mode, so the port stays low in functional mode.
    set out_net [port_net "scan_out\[$bit\]"]
    set location {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set location [$driver getLocation]
        $iterm disconnect
        if {[regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
    }
    if {$location eq {}} {
      set port_box [[$block findBTerm "scan_out\[$bit\]"] getBBox]
      set location [list [expr {max([$core xMin], min([$core xMax] - 2000, [$port_box xMin]))}] \
        [expr {max([$core yMin], min([$core yMax] - 2000, [$port_box yMin]))}]]
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$bit]
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $scan_mode_net
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $out_net
    puts [format "scan chain %d on %s: %d flops, from %s to %s" $bit $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
close $chain_file

# Ties and buffers of the old scan_out drivers that are left without a load
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|TIE)} [[$inst getMaster] getName]] && [unloaded $inst]} {
      puts "removing unloaded [$inst getName]"
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# PORT BUFFERS
# The scan ports are joined only now, and each scan_out buffer of the placement
# went with the old driver.
source $flow_dir/port_buffers.tcl
buffer_ports_beside_pins

# REPAIR AND LEGALIZATION
global_connect
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_scan
report_design_area
write_db $result_dir/4_scan.odb
