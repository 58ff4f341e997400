# Hand-off port table
# A session of its own, because OpenSTA crashed when the drive was set again
# after write_timing_model, and a timing update ahead of that command left the
# 10 fF port load in every input capacitance of the model.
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

# List the supplies and the slew of each input under the block's own drive
# The block is timed with a BUFx4_ASAP7_75t_L and 10 fF on every input
# (constraints/interface.sdc, as in the limits file's port table), so the
# slew that this gives at the pin is the most that the model allows there.
set port_table $work_dir/${design}_${corner}_ports.txt
set stream [open $port_table w]
set block [ord::get_db_block]
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set type [$bterm getSigType]
  set direction [$bterm getIoType]
  if {$type eq "POWER"} {
    puts $stream "$name power"
  } elseif {$type eq "GROUND"} {
    puts $stream "$name ground"
  } elseif {$direction eq "INPUT"} {
    set port [get_ports $name]
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    if {$slew <= 0 || $slew > 1e6} {
      error "views: input $name has no slew under the block's drive"
    }
    puts $stream [format "%s input %.4f" $name $slew]
  } elseif {$direction eq "OUTPUT"} {
    puts $stream "$name output"
  } else {
    error "views: port $name is [string tolower $direction], which the model does not carry"
  }
}
close $stream
puts "views: wrote $port_table"
