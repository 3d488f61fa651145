# Layout picture

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
read_db $flow_dir/$stage.odb

# Show the cells, macros and pins without the supply grid
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $flow_dir/$stage.png
puts "picture: $flow_dir/$stage.png"
