# The stock settings left 3,581 of horizontal overflow (run top-r3), nearly all
# of it in the band of the deskew FIFOs' second macro column (x 580 to 600 um),
# where the macros block M1 to M4 over all but four 4.7 um gaps and only M6
# crosses them. The horizontal layers keep more of their tracks, and global
# routing may end with overflow, which the detailed router then resolves or
# reports.
set routing_adjustments {M2 0.30 M3 0.40 M4 0.10 M5 0.10 M6 0.00 M7 0.10}
lappend global_route_args -allow_congestion

# The repairs reroute incrementally after 'global_route -start_incremental',
# which groute.tcl calls without the flag above, and the router then stops on
# any overflow (GRT-0232). Run top-r9's first route ended with 801 of overflow
# (at most 5 in a gcell, along the south edge under lane 0, where its receive
# inputs' hold buffers stand), and its setup repair stopped there. Every
# global route of the top therefore allows congestion, and the detailed router
# resolves it or reports it.
if {[info commands wbl_global_route] eq ""} {
  rename global_route wbl_global_route
  proc global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list wbl_global_route {*}$args]
  }
}

# PORT HOLD MARGINS
# Sign-off times the top with the lanes as views, so its port budgets count
# from the mean clock arrival at the top's own registers; the flat check counts
# them from the mean over every register of the block, the lanes' included. In
# release 1.0 the two references stood about 25 ps apart on scan_clk in shift
# at FF (ptx_data[136] -23.9 ps flat, 247 PHY outputs under 0). The repair here
# holds the PHY outputs in shift to a budget port_hold_margin ps tighter, so
# that either reference passes; their setup slack is over 900 ps. Only this
# session's constraints change: sign-off reads the SDC as written. Run top-r9
# held the flit inputs in func 35 ps tighter as well (16 ps apart there): the
# repair put a third HB4xp67 on tx_flit_data[169] (162 ps at SS), and core_clk
# setup read -92.6 ps on global routes: an HB4xp67 gives about 47 ps at FF and
# 135 to 162 ps at SS. The flit inputs keep sign-off's budget.
set port_hold_margin 35
set phy_outputs [get_ports {ptx_data[*] ptx_valid[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -add_delay -min [expr {-$port_hold_margin}] $phy_outputs
puts "port hold margins: [llength $phy_outputs] PHY outputs (scan_clk) held $port_hold_margin ps tighter"
