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

# Leave the port drivers out, so that the model does not count them into every arc
# write_timing_model counts the delay of the clock port's driving cell into
# every arc, which the top's own driver then adds again. OpenSTA keeps a
# driving cell over a later set_drive (on run signoff-10's layout at FF,
# clk (in) took 10.0 ps with set_drive 0 as without), so the constraints are
# read with set_driving_cell doing nothing, and the inputs get no drive.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  incr ::views_drivers_skipped
}
set ::views_drivers_skipped 0
read_constraints $sdc(func)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$::views_drivers_skipped == 0} {
  error "views: the constraints set no driving cell, so the skip above is stale"
}
puts "views: $::views_drivers_skipped set_driving_cell left out"
set_drive 0 [all_inputs]
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner $work_dir/${design}_$corner.lib
puts "views: wrote $work_dir/${design}_$corner.lib"
