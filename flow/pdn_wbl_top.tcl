source [file join [file dirname [info script]] open.tcl]
source $flow_dir/supply.tcl

read_physical
read_db $result_dir/2_floorplan.odb
connect_supplies

# CORE GRID
# The grid ends on M7, whose straps are the supply pins. Vias between M6 and M7
# get a wider cut pitch, since pdngen's default arrays break the deck's V6 spacing.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# LANES
# The M7 straps cross the lanes and land on their M6 supply pins. The core's M6
# straps stop 1 um short of each lane's east and west edges: ending 0.1 um from
# the edge, they stood beside the chain-bus pins and left 131 router markers at
# three lane edges after 20 iterations (run top-r6).
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells wbl_lane -halo {1.0 0.0 1.0 0.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# REGISTER FILES
# Their supply pins are M4 bars across the macro, reached by the M5 straps.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen
check_supplies
write_db $result_dir/3_pdn.odb
