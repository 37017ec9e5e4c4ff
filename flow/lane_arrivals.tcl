source [file join [file dirname [info script]] open.tcl]

# REGISTER ARRIVALS
# The mean clock arrival at the lane's registers, counted from each clock's
# port, for the top's ECO, which holds the top's inputs against the lanes'
# mean arrival (eco_hold.tcl, LANE REFERENCE). One corner a session, on the
# routed lane and its extraction, in the merged mode, in which scan_clk
# reaches every register through the root muxes and the clock gates pass it.
# Each line gives the clock, the mean in ps midway between early and late, and
# the number of registers.
set corner $::env(CORNER)
read_physical
read_timing $corner
set ::env(SIGNOFF_MODE) merged
# Counted from the port itself: the SDC leaves out the port drivers for a view
set ::env(WBL_SDC_VIEW) 1
read_db $result_dir/6_final.odb
set_layers
read_spef $result_dir/6_final.spef
read_constraints 1
set_propagated_clock [all_clocks]
read_spef $result_dir/6_final.spef

set handle [open $result_dir/${level}_$corner.arrivals w]
puts $handle "# clock mean_ps registers, from ${level}'s final layout at $corner (flow/lane_arrivals.tcl)"
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    lappend times {*}[dict values $corners]
  }
  puts $handle [format "%s %.2f %d" $clock [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}
close $handle
