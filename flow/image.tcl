# Placed layout picture
source flow/settings.tcl
read_db $build_dir/4_place.odb

# Show cells and macros without the grid
save_image -resolution 0.25 -display_option {Layers/* false} [file normalize $build_dir/4_place.png]
puts "image: wrote $build_dir/4_place.png"
