# Layout picture
source flow/settings.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_place"}]
read_db $build_dir/$stage.odb

# Show cells and macros without the grid
save_image -resolution 0.25 -display_option {Layers/* false} [file normalize $build_dir/$stage.png]
puts "image: wrote $build_dir/$stage.png"
