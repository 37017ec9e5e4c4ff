set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set placed {}

# PHY PINS UNDER EACH LANE
# Each top port is placed straight under the lane pin that it feeds.
dict for {index lane} $lanes {
  set origin_x [lindex $lane_x $index]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set pin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[$pin_box yMin] != 0} {
      continue
    }
    set layer [[$pin_box getTechLayer] getName]
    set x [expr {$origin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
    foreach bterm [$net getBTerms] {
      place_edge_pin [$bterm getName] south $x $layer
      lappend placed [$bterm getName]
    }
  }
}

# PHY TRANSMIT CLOCK IN THE CHANNEL BETWEEN LANES 3 AND 4
set channel_x [expr {([lindex $lane_x 3] + $lane_width + [lindex $lane_x 4]) / 2}]
place_pin_row {ptx_clk ptx_rst_n} south [expr {$channel_x - 1.0}] [expr {$channel_x + 1.0}] {M5}
lappend placed ptx_clk ptx_rst_n

# FLIT PORTS AT THE EAST END OF THE SOUTH EDGE
# The receive flits leave under the deskew bands, where the reassembler sits,
# and the transmit flits enter under the ingress columns and the striper band.
set split_x [expr {[lindex $columns 4] - 2.0}]
set rx_flit {}
foreach pattern {rx_flit_valid rx_flit_ready rx_flit_data*} {
  lappend rx_flit {*}[port_names $pattern]
}
set tx_flit {}
foreach pattern {tx_flit_valid tx_flit_ready tx_flit_data*} {
  lappend tx_flit {*}[port_names $pattern]
}
place_pin_row $rx_flit south [expr {$east_x + 2.0}] $split_x {M5 M7}
place_pin_row $tx_flit south $split_x [expr {$die_width - 2.0}] {M5 M7}
lappend placed {*}$rx_flit {*}$tx_flit

# NORTH EDGE
# Each lane's scan bits stand over the lane, the clocks and scan controls over
# the channel nearest the middle, and the register port, the other clocks and
# the resets over the east region.
for {set index 0} {$index < 8} {incr index} {
  set names {}
  foreach chain {0 1 2} {
    set bit [expr {4 + 3 * $index + $chain}]
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set center [expr {[lindex $lane_x $index] + $lane_width / 2}]
  place_pin_row $names north [expr {$center - 3.0}] [expr {$center + 3.0}] {M5}
  lappend placed {*}$names
}
set middle {scan_clk scan_mode scan_en core_clk}
set middle_x 0
for {set index 0} {$index < 7} {incr index} {
  set channel_x [expr {[lindex $lane_x $index] + $lane_width + $channel_width / 2}]
  if {abs($channel_x - $die_width / 2) < abs($middle_x - $die_width / 2)} {
    set middle_x $channel_x
  }
}
place_pin_row $middle north [expr {$middle_x - 2.0}] [expr {$middle_x + 2.0}] {M5}
lappend placed {*}$middle
set east {}
foreach pattern {cfg_clk cfg_rst_n core_rst_n} {
  lappend east {*}[port_names $pattern]
}
foreach bit {0 1 2 3} {
  lappend east "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend east {*}[port_names s_axi_*]
place_pin_row $east north [expr {$east_x + 2.0}] [expr {$die_width - 2.0}] {M5 M7}
lappend placed {*}$east

set missing {}
foreach name [port_names *] {
  if {[lsearch -exact $placed $name] < 0} {
    lappend missing $name
  }
}
if {$missing ne {}} {
  error "ports with no edge: $missing"
}
