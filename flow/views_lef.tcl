# Hand-off abstract
source flow/settings.tcl
source $setup_script
source $suppress_script
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
puts "views: wrote $view_dir/$design.lef"
