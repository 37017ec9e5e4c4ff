source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

# The ECO changes only threshold-voltage flavours. ASAP7's flavours of a cell
# share its footprint and pins, so every wire stays as routed. A first try with
# hold buffers and incremental routing left the router with 900,000 markers in
# its first pass. This session chooses the swaps on extracted routes and writes
# them as a script, and eco_apply.tcl makes them on the routed database, since
# extraction drops the detailed router's patches from the database in memory.
set ::env(SIGNOFF_MODE) merged
read_physical
read_corners {SS FF}
read_db $result_dir/5_2_route.odb
set routed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}

# Only the layers' resistance and capacitance are set. set_routing_layers
# opens the global router's callbacks, which crash on a cell swap in a session
# that has not routed.
source $platform_dir/setRC.tcl

# PARASITICS
# The SPEF is read again after the SDC, whose set_load is otherwise timed
# wrongly.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/5_3_eco_before.spef
proc read_parasitics {} {
  global result_dir
  read_spef -corner SS $result_dir/5_3_eco_before.spef
  read_spef -corner FF $result_dir/5_3_eco_before.spef
}
read_parasitics
read_constraints 1
set_propagated_clock [all_clocks]
read_parasitics
set_dont_use $dont_use_cells
report_stage 5_3_eco_before

# A level's own clock step (eco_clock_wbl_top.tcl balances the lanes' clock pins)
if {[file exists $flow_dir/eco_clock_$level.tcl]} {
  source $flow_dir/eco_clock_$level.tcl
}

# SETUP
# The swaps are made here rather than by repair_timing, whose own flavour swap
# left the wires of the swapped cell's nets open in the GDS. Nothing is
# rerouted.
set eco_setup_margin 5
set hold_floor 10
set faster_flavour {R L L SL}
source $flow_dir/swaps.tcl

# Cells on a long path take the next faster flavour, as long as their own hold
# slack stays above the floor. A round swaps the first such cell of each path,
# and the rounds go on while one swaps a cell. Release 1.1's first top ECO
# ended six rounds at -4.7 ps on one cfg_clk to core_clk path (into
# u_regs.core_read_value[13]), and eight rounds took it over the margin.
for {set round 0} {$round < 20} {incr round} {
  lassign [swap_round max $eco_setup_margin $faster_flavour $hold_floor min] endpoint_count swapped
  puts "ECO setup round $round: $endpoint_count endpoints under $eco_setup_margin ps, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}

# HOLD
# Cells on a short path take the next slower flavour, as long as their own
# setup slack stays above the floor. Flat timing at the top reads hold inside a
# lane a few ps worse than the lane alone, so the lane keeps that margin.
set eco_hold_margin [dict get {wbl_lane 5 wbl_top 3} $level]
set setup_floor 40
set slower_flavour {SL L L R}
set swaps 0
for {set round 0} {$round < 6} {incr round} {
  lassign [swap_round min $eco_hold_margin $slower_flavour $setup_floor max] endpoint_count swapped
  incr swaps $swapped
  puts "ECO hold round $round: $endpoint_count endpoints under $eco_hold_margin ps, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}
puts "ECO: $swaps cells swapped to a slower flavour for hold"

# SLEW
# A driver whose net reaches a pin above 300 ps takes the next faster flavour,
# as long as its own hold slack stays above the floor. The ECO works 20 ps inside
# sign-off's 320 ps, since its extraction and sign-off's differ a little; run
# lane-r9 signed off one pin at 325.2 ps, a scan output gate behind a long net.
set slew_limit 300.0
for {set round 0} {$round < 3} {incr round} {
  lassign [slew_round $slew_limit $faster_flavour $hold_floor min] driver_count swapped
  puts "ECO slew round $round: $driver_count drivers of nets above $slew_limit ps, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}

report_stage 5_3_eco

# SWAP SCRIPT
set block [ord::get_db_block]
set handle [open $result_dir/5_3_eco_swaps.tcl w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $routed $name] && [dict get $routed $name] ne $master} {
    puts $handle [list $name $master]
  }
}
close $handle
