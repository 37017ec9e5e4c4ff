set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
set placed {}

# PHY PINS ON THE SOUTH EDGE
set receive [port_names rx_*]
set transmit [concat [port_names ptx_valid] [port_names ptx_data*]]
place_pin_row $receive south 1.0 [expr {$width / 2 - 0.5}] {M5}
place_pin_row $transmit south [expr {$width / 2 + 0.5}] [expr {$width - 1.0}] {M5}
lappend placed {*}$receive {*}$transmit

# CHAIN BUSES ON THE WEST AND EAST EDGES
# Each west pin has its partner at the same height on the east edge, so a hop
# between neighbouring lanes is one straight wire across the channel.
set all_ports [port_names *]
set pairs {}
foreach {west_prefix east_prefix} {txb_out_ txb_in_ rxb_in_ rxb_out_} {
  foreach west [port_names ${west_prefix}*] {
    set east $east_prefix[string range $west [string length $west_prefix] end]
    if {[lsearch -exact $all_ports $east] < 0} {
      error "chain bus port $west has no partner $east"
    }
    lappend pairs $west $east
  }
}
set count [expr {[llength $pairs] / 2}]
set band_bottom [expr {0.30 * $height}]
set band_top [expr {$height - 2.0}]
set step [expr {($band_top - $band_bottom) / $count}]
set index 0
foreach {west east} $pairs {
  set layer [lindex {M4 M6} [expr {$index % 2}]]
  set y [expr {$band_bottom + ($index + 0.5) * $step}]
  place_edge_pin $west west $y $layer
  place_edge_pin $east east $y $layer
  lappend placed $west $east
  incr index
}

# CLOCKS, RESETS, SCAN AND STRAPS ON THE NORTH EDGE
set north {}
foreach pattern {lane_id* scan_in* scan_clk scan_mode scan_en core_rst_n core_clk ptx_clk ptx_rst_n scan_out*} {
  lappend north {*}[port_names $pattern]
}
place_pin_row $north north [expr {0.25 * $width}] [expr {0.75 * $width}] {M5}
lappend placed {*}$north

set missing {}
foreach name $all_ports {
  if {[lsearch -exact $placed $name] < 0} {
    lappend missing $name
  }
}
if {$missing ne {}} {
  error "ports with no edge: $missing"
}
