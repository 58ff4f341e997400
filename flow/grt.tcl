# Global route
set stage_input 5_cts.odb
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $sdc(func)
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Route and repair settings
set routing_adjustment 0.25
set setup_margin $setup_margin_ps(grt)
set hold_margin $hold_margin_ps(grt)

# SRAM inputs keep 10 ps more hold margin than the rest
# In run signoff-03 the inputs of four SRAM macros lost about 10 ps of hold
# slack from here to the routed extraction and ended at +0.02 ps. A margin of
# 20 ps for every endpoint took in 7,683 endpoints, most of them scan links,
# so the extra margin is set as hold uncertainty on the macros' clock pins,
# in this session only.
set macro_hold_extra $macro_hold_extra_ps(grt)
set stream [open $sdc(func)]
set sdc_text [read $stream]
close $stream
if {![regexp "set_clock_uncertainty\\s+-hold\\s+(\\S+)\\s+\\\[get_clocks $macro_clock\\\]" $sdc_text -> clk_hold_uncertainty]} {
  error "grt: no hold uncertainty for $macro_clock in $sdc(func)"
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [get_pins [$inst getName]/clk]
  }
}
if {[llength $macro_clock_pins] != $macro_count} {
  error "grt: [llength $macro_clock_pins] macro clock pins found, $macro_count expected"
}
set_clock_uncertainty -hold [expr {$clk_hold_uncertainty + $macro_hold_extra}] $macro_clock_pins
puts "grt: hold uncertainty [expr {$clk_hold_uncertainty + $macro_hold_extra}] ps on [llength $macro_clock_pins] macro clock pins"

# Scan links between two trunk taps keep more hold margin, as in the tree stage
# In run signoff-09 they drifted up to 17.2 ps from here to sign-off and every
# other judged endpoint 12.9 ps at most.
set link_hold_extra $tap_link_hold_extra_ps(grt)
set link_clock_pins [hold_cross_tap_links $sdc(func) $link_hold_extra]
puts "grt: hold uncertainty raised by $link_hold_extra ps on [llength $link_clock_pins] cross-tap scan captures"

# Route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
pin_access
global_route -congestion_report_file $report_dir/grt_congestion.rpt -congestion_iterations 50 -verbose

# Repair on global-route parasitics, with the test controls free as in the tree stage
estimate_parasitics -global_routing
unset_case_analysis [get_ports $test_ports]
global_route -start_incremental
# With margins and the flow's fanout limit, since sign-off found slew over
# the limit on long and many-load nets that passed here
repair_design -slew_margin 20 -cap_margin 10
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -max_utilization 80 -max_passes $hold_repair_passes
set_case_analysis 0 [get_ports $test_ports]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repaired.rpt

# Set M7 from this route's neighbour share, for the stage's figures and the RC correlation check
# The share of M7 wire beside another net moved from 37% to 54% over runs signoff-04
# to -08, and one capacitance per micron can't hold over that band (Physical design
# guide, Layer RC fit).
source scripts/rc_correlation/grt_layer_rc.tcl
write_share_layer_rc $block $layer_rc_script $build_dir/6_grt_layer_rc.tcl
source $build_dir/6_grt_layer_rc.tcl

# Reports and the stage's figures use the constraints' own uncertainty
unset_clock_uncertainty -hold $macro_clock_pins
if {[llength $link_clock_pins]} {
  unset_clock_uncertainty -hold $link_clock_pins
}
puts "grt: [expr {[llength [$block getInsts]] - $cells_before}] cells added by setup and hold repair"
estimate_parasitics -global_routing

# Checks
check_placement -verbose
global_connect
check_constraints $report_dir/grt_check_setup.rpt
check_supplies {VDD VSS}

# Reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded > $report_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded -scenes fast > $report_dir/grt_hold.rpt
report_register_clock_slews 20 $report_dir/grt_clock_slew.rpt
report_clock_tree_slews 20 $report_dir/grt_tree_pin_slew.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $build_dir/6_grt.odb
puts "grt: wrote $build_dir/6_grt.odb"
stage_summary grt
