source [file join [file dirname [info script]] open.tcl]

read_physical
read_db $result_dir/4_place.odb

# LAYOUT PICTURE
set image_dir [file normalize $flow_dir/../runs]
file mkdir $image_dir
save_image -resolution 0.05 $image_dir/${level}_place.png
