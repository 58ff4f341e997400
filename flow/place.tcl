# Placement
set stage_input 3_pdn.odb
source flow/open.tcl
read_constraints $sdc(func)
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Free the test controls while the design is repaired
# buffer_ports skips inputs held by case analysis, and repair then leaves their
# nets alone, so the scan enable would drive every flop unbuffered.
unset_case_analysis [get_ports $test_ports]

# Buffer the scan inputs at their pins
# Make the buffers now, with no loads, and let the stitch hang each chain from
# its buffer. The resizer lists its drivers once and never sees a buffer made
# by database edits later, so repair_design had left the net to each chain's
# first flop unbuffered. buffer_ports skips a port that drives only a buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer BUFx4_ASAP7_75t_L
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match $scan_in_pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set base [string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
  lassign [[lindex [$bterm getBPins] 0] getBoxes] box
  add_buffer $port_buffer ${base}_buffer ${base}_buffered \
    [expr {[$box xMax] + 2 * $dbu}] [$box yMin] [$bterm getNet] {}
  incr port_buffers
}
global_connect
puts "place: $port_buffers scan inputs buffered"

# Buffer the other ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Buffer the high-fanout enables before placing
# Without this, the resizer spent over twenty minutes re-reducing the wire
# parasitics of the pipeline enables, which have up to 3,600 loads.
repair_design -pre_placement

# Timing-driven global placement
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the scan chains by location, ahead of repair so that their nets are buffered too
source flow/scan_stitch.tcl

# Repair slew, load and fanout, then setup with ideal clocks
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup -setup_margin $setup_margin_ps(place) -repair_tns $repair_tns_percent -max_utilization 80

# Legalize
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# Checks
global_connect
check_constraints $report_dir/place_check_setup.rpt
check_macros {R0 MY}
check_supplies {VDD VSS}

# Reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes fast > $report_dir/place_hold.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $build_dir/4_place.odb
puts "place: wrote $build_dir/4_place.odb"
stage_summary place
