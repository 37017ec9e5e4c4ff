# LANE ARRAY BLOCKAGE
# The top's logic is placed in the east region. The channels, the west strip
# and the north strip over the lanes stay free for ties, hold and clock buffers,
# so a hard blockage covers them during global placement only.
set block [ord::get_db_block]
set core [$block getCoreArea]
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wbl_lane"} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set lane_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $east_edge [$core yMax]]

# Timing-driven placement buffers long nets, and it leaves the repeaters of
# nets that run to the lanes (resets, straps, PHY outputs) in the east region.
# Once the blockage is gone, the repeater chains that feed a lane input, or
# that follow a lane output to another lane or a port, are removed, and
# repair_design buffers those nets again along their route. Lane 7's outputs
# into the top logic keep theirs.
proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc upstream_buffers {net} {
  set found {}
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![is_buffer $driver]} {
      break
    }
    lappend found [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

proc downstream_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend found [$inst getName] {*}[downstream_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc lane_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "wbl_lane"} {
      continue
    }
    set port [lindex [[[$inst findITerm rx_clk] getNet] getBTerms] 0]
    set last_lane [expr {[$port getName] eq "rx_clk\[7\]"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend buffers {*}[upstream_buffers $net]
      } elseif {[$iterm isOutputSignal]} {
        set chain [downstream_buffers $net]
        set to_port 0
        foreach name $chain {
          set output [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
          if {[llength [$output getBTerms]] > 0} {
            set to_port 1
          }
        }
        if {!$last_lane || $to_port} {
          lappend buffers {*}$chain
        }
      }
    }
  }
  return [lsort -unique $buffers]
}

proc release_place_blockages {} {
  odb::dbBlockage_destroy $::lane_blockage
  set names [lane_buffers]
  puts "removing [llength $names] buffers on nets to the lanes"
  if {$names ne {}} {
    remove_buffers {*}$names
  }
}
