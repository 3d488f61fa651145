# Layout picture

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
read_db $flow_dir/$stage.odb

# Highlight the spare cells
# Selection works only with the GUI started (openroad -gui), even offscreen.
# The groups are about 12 pixels wide in a picture of the whole block, so
# AREA (x0 y0 x1 y1 in um) takes a detail picture of its own.
set spares [select -type Inst -name spare_* -highlight 2]
puts "picture: $spares spare cells highlighted"

# Show the cells, macros and pins without the supply grid
set image $flow_dir/$stage.png
set area {}
if {[info exists ::env(AREA)]} {
    set image $flow_dir/${stage}_detail.png
    set area [list -area $::env(AREA)]
}
save_image -width 900 {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
puts "picture: $image"
