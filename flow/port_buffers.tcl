# Every switching port meets a single buffer beside its pin. Clock ports keep
# their root muxes, and an input that reaches only lane pins is left bare,
# since the lane buffers it behind its own pin.
set port_buffer_cell BUFx2_ASAP7_75t_R

proc port_kind {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    return skip
  }
  if {[llength [get_clocks -quiet [$bterm getName]]] > 0 || [$bterm getName] eq "scan_clk"} {
    return skip
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set blocks 1
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set blocks 0
      }
    }
    if {$blocks} {
      return skip
    }
  }
  if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return buffered
  }
  return bare
}

proc buffer_ports_beside_pins {} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[port_kind $bterm] ne "bare"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2)) / 1000.0}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2)) / 1000.0}]
    set net [get_nets [[$bterm getNet] getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $port_buffer_cell -net $net -location [list $x $y] -buffer_name port_buffer
    } else {
      insert_buffer -buffer_cell $port_buffer_cell -net $net -load_pins [get_ports [$bterm getName]] \
        -location [list $x $y] -buffer_name port_buffer
    }
    incr count
  }
  set bare {}
  foreach bterm [$block getBTerms] {
    if {[port_kind $bterm] eq "bare"} {
      lappend bare [$bterm getName]
    }
  }
  if {$bare ne {}} {
    error "ports still without a buffer: [lrange $bare 0 9]"
  }
  puts "port buffers: $count inserted beside their pins"
}
