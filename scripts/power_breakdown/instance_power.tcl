# Power of every instance at the workload
source flow/settings.tcl
source $setup_script
source $suppress_script
set checked_db $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set table $::env(POWER_TABLE)
set_thread_count 4

# Read the typical corner, cells first so that times are in ps
foreach lib [concat $libs(typical) $macro_libs(typical)] {
  read_liberty $lib
}
read_db $checked_db
puts "power_breakdown: read $checked_db"

# Annotate the extracted parasitics
# Sign-off's SPEF may use another divider, since a flat name can hold a slash.
set stream [open $spef]
set divider /
while {[gets $stream line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $stream
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
puts "power_breakdown: read $spef"

# Drive and load the ports
# Supply ports are left out, because a load on one stops the timer.
set_cmd_units -capacitance fF
set inputs {}
set loaded 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output inout}} {
    continue
  }
  set_load $::env(POWER_PORT_LOAD_FF) $port
  incr loaded
  if {$direction eq "input"} {
    lappend inputs $port
  }
}
set_driving_cell -lib_cell $::env(POWER_PORT_DRIVER) -pin Y $inputs
puts "power_breakdown: $::env(POWER_PORT_DRIVER) drives [llength $inputs] inputs, $::env(POWER_PORT_LOAD_FF) fF on $loaded ports"

# Annotate the workload's activity
# The file fills an array in the ::so namespace, which must exist before it is read.
namespace eval ::so {}
source $activity
set annotated 0
set pins 0
set stream [open $::env(POWER_UNANNOTATED) w]
foreach pin [get_pins -hierarchical *] {
  if {[[$pin instance] liberty_cell] eq "NULL" || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  incr pins
  set origin [lindex [get_property $pin activity] 2]
  if {$origin eq "user"} {
    incr annotated
  } else {
    puts $stream "[get_full_name $pin] [get_property [$pin instance] ref_name] $origin"
  }
}
close $stream
puts "power_breakdown: activity from $activity on $annotated of $pins pins"

# Write the power of every cell
# No clock is defined, so every pin keeps the activity of the workload.
set scene [sta::cmd_scene]
set stream [open $table w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
set modelled 0
set others 0
foreach inst [get_cells *] {
  set row [list [get_full_name $inst] [get_property $inst ref_name]]
  if {[$inst liberty_cell] eq "NULL"} {
    puts $stream [join [concat $row none none none] \t]
    incr others
    continue
  }
  puts $stream [join [concat $row [lrange [sta::instance_power $inst $scene] 0 2]] \t]
  incr modelled
}
close $stream
puts "power_breakdown: power of $modelled cells, $others without a Liberty model"
puts "power_breakdown: wrote $table"
