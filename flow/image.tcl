source [file join [file dirname [info script]] open.tcl]

set stage 4_place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_physical
read_db $result_dir/$stage.odb

# LAYOUT PICTURE
# The picture stays in the build folder; make pictures copies a run's pictures
# into runs/ when they are to be committed.
set image_dir $result_dir
set names [dict create 4_place place 5_1_groute congestion 6_final routed]
set options {}
if {$stage eq "5_1_groute"} {
  # The router's own map is not kept in the database, so the picture shows the
  # estimated congestion (RUDY) of the globally routed placement
  set options [list -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]]
}
save_image -resolution 0.05 {*}$options $image_dir/${level}_[dict get $names $stage].png
