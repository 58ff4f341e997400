# Hand-off constraints, one session for each mode
# Each mode's constraints are read on the final layout with its extraction
# at SS, TT and FF, and written out by write_sdc, so that every value is
# resolved and no file is sourced. Each port budget counts from the register
# clock pin nearest the clock's mean arrival at all three corners, the pin
# that the constraints' at_mean_arrival chooses on this layout.
source flow/settings.tcl
source $setup_script
source $suppress_script
source flow/checks.tcl
set mode $::env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir
set view_corners {slow typical fast}

define_corners {*}$view_corners
foreach corner $view_corners {
  foreach lib [concat $libs($corner) $macro_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/final.odb
foreach corner $view_corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints $sdc($mode)

set written $view_dir/${design}_$mode.sdc.tmp
write_sdc -no_timestamp $written

# Stop on anything that the written file would still need from outside it
set stream [open $written]
set text [read $stream]
close $stream
foreach word {source at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $word $text] >= 0} {
    error "views_sdc: the written constraints of mode $mode still name $word"
  }
}
if {![regexp {create_clock} $text]} {
  error "views_sdc: the written constraints of mode $mode create no clock"
}
# Name each library cell by cell alone, as the constraints do, so that the
# file serves with any one corner's Liberty loaded
regsub -all {get_lib_cells \{[^/\}]+/([^\}]+)\}} $text {get_lib_cells {*/\1}} text
# Drop the repeated derates, and the loads that the constraints' set_load on
# every port puts on the supply ports, which a netlist without supplies lacks
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
set lines {}
set seen {}
foreach line [split $text "\n"] {
  if {[regexp {^set_load .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $supplies} continue
  if {[string match {set_timing_derate*} $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend lines $line
}
set text [join $lines "\n"]
set stream [open $view_dir/${design}_$mode.sdc w]
puts $stream "# Constraints of mode $mode for the hand-off views of $design"
puts $stream "# Written by flow/views_sdc.tcl (write_sdc) from $sdc($mode) on the final layout, timed at SS, TT and FF"
puts -nonewline $stream $text
close $stream
file delete $written
puts "views: wrote $view_dir/${design}_$mode.sdc"
