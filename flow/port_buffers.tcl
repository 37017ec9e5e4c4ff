# Every switching port meets a single buffer beside its pin, inputs that reach
# only lane pins too, since sign-off counts a lane as logic (424 such inputs
# were left bare in run top-r6). Clock ports keep their root muxes or the lane
# pin drivers that the tree stage adds.
set port_buffer_cell BUFx2_ASAP7_75t_R

proc clock_source_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc port_kind {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    return skip
  }
  if {[$bterm getName] in $::clock_ports || [$bterm getName] eq "scan_clk"} {
    return skip
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return buffered
  }
  return bare
}

proc buffer_ports_beside_pins {} {
  global port_buffer_cell
  set ::clock_ports [clock_source_ports]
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
