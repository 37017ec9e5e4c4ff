source [file join [file dirname [info script]] open.tcl]

set stage 4_place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_physical
read_db $result_dir/$stage.odb

# LAYOUT PICTURE
set image_dir [file normalize $flow_dir/../runs]
file mkdir $image_dir
set names [dict create 4_place place 6_final routed]
save_image -resolution 0.05 $image_dir/${level}_[dict get $names $stage].png
