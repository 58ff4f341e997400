# Hand-off views
# One session for each corner, because with several corners loaded the fast
# view takes the slow corner's clock-to-output delays.
source flow/settings.tcl
source $setup_script
source $suppress_script
source flow/checks.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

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

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "views: wrote $view_dir/${design}_$corner.lib"

# Abstract, netlist and parasitics once
# Sign-off extracts the layout once, with one rule file, and times SS, TT and
# FF on that extraction, so one SPEF serves every corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  file copy -force $build_dir/final.v $view_dir/$design.v
  file copy -force $build_dir/final.spef $view_dir/$design.spef
  puts "views: wrote $view_dir/$design.lef, $design.v and $design.spef"
}
