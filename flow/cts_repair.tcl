# Repair after the clock tree
# A new session reads the constraints once the tree is built, so that port
# budgets count from it. Reading them again in the tree's own session crashed
# OpenSTA after the macro clock pins had been moved.
set stage_input 5_1_tree.odb
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $sdc(func)
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt

# Fix the tree's cells where the tree builder put them
# In the run before, legalization after repair moved a leaf buffer 25 um
# from the middle of its sinks, and that net broke the clock slew limit.
set tree_cells 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr tree_cells
      break
    }
  }
}
puts "cts: $tree_cells clock tree cells fixed in place"

# Repair settings
set setup_margin $setup_margin_ps(cts)
set hold_margin $hold_margin_ps(cts)

# Scan links between two trunk taps keep more hold margin, in this session only
# A link whose flops hang under two taps shares only the trunk root, so
# reconvergence credits 15 ps at FF and the rest of each branch, routed
# apart, reaches the link whole. In run signoff-09 such links drifted up to
# 21.7 ps from here to sign-off and every other judged endpoint 9.9 ps at most.
set link_hold_extra $tap_link_hold_extra_ps(cts)
set link_clock_pins [hold_cross_tap_links $sdc(func) $link_hold_extra]
puts "cts: hold uncertainty raised by $link_hold_extra ps on [llength $link_clock_pins] cross-tap scan captures"

# List the registers and macros that keep extra hold margin, for the drift check
write_hold_classes $link_clock_pins $report_dir/hold_classes.tsv

# Free the test controls, so that shift paths get hold repair too
unset_case_analysis [get_ports $test_ports]

# Repair the tree's loads, then setup and hold
repair_design
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -max_utilization 80 -max_passes $hold_repair_passes
set_case_analysis 0 [get_ports $test_ports]
if {[llength $link_clock_pins]} {
  unset_clock_uncertainty -hold $link_clock_pins
}

# Legalize
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# Checks
global_connect
check_constraints $report_dir/cts_check_setup.rpt
check_macros {R0 MY}
check_supplies {VDD VSS}

# Reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded -scenes fast > $report_dir/cts_hold.rpt
report_clock_skew >> $report_dir/cts_skew.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by setup and hold repair"
write_db $build_dir/5_cts.odb
puts "cts: wrote $build_dir/5_cts.odb"
stage_summary cts
