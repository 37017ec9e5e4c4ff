# The stock settings left 3,581 of horizontal overflow (run top-r3), nearly all
# of it in the band of the deskew FIFOs' second macro column (x 580 to 600 um),
# where the macros block M1 to M4 over all but four 4.7 um gaps and only M6
# crosses them. The horizontal layers keep more of their tracks, and global
# routing may end with overflow, which the detailed router then resolves or
# reports.
set routing_adjustments {M2 0.30 M3 0.40 M4 0.10 M5 0.10 M6 0.00 M7 0.10}
lappend global_route_args -allow_congestion
