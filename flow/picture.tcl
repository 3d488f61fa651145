# Layout picture

source flow/common.tcl
read_db $flow_dir/4_place.odb

# Show the cells, macros and pins without the supply grid
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $flow_dir/4_place.png
puts "picture: $flow_dir/4_place.png"
