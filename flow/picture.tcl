# Layout picture

source flow/common.tcl
read_db $flow_dir/4_place.odb
save_image -width 900 $flow_dir/4_place.png
puts "picture: $flow_dir/4_place.png"
