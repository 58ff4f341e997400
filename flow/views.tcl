# Hand-off timing model
# One session for each corner, because with several corners loaded the fast
# view takes the slow corner's clock-to-output delays.
source flow/settings.tcl
source $setup_script
source $suppress_script
source flow/checks.tcl
set corner $::env(VIEW_CORNER)
set work_dir $build_dir/views_work
file mkdir $work_dir

# Read the corner's timing views and the final layout
foreach lib [concat $libs($corner) $macro_libs($corner)] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $sdc(func)
read_spef $build_dir/final.spef

# Leave the port drivers out, so that the model does not count them into every arc
set_drive 0 [all_inputs]

write_timing_model -library_name ${design}_$corner $work_dir/${design}_$corner.lib
puts "views: wrote $work_dir/${design}_$corner.lib"
