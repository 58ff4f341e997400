# Mipgen global route
set stage_input build/mipgen/5_cts.odb
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $sdc(func)
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Route and repair settings
set routing_adjustment 0.25
set setup_margin 5
# Hold keeps 20 ps: in run signoff-03 the SRAM input paths of the tail buffer
# lost about 10 ps from here to the routed extraction and ended at +0.02 ps.
set hold_margin 20

# Route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
pin_access
global_route -congestion_report_file $report_dir/grt_congestion.rpt -congestion_iterations 50 -verbose

# Repair on global-route parasitics, with the test controls free as in the tree stage
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_mode}]
global_route -start_incremental
# With margins and the flow's fanout limit, since sign-off found slew over
# the limit on long and many-load nets that passed here
repair_design -slew_margin 20 -cap_margin 10
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -max_utilization 80
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repaired.rpt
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
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $build_dir/6_grt.odb
puts "grt: wrote $build_dir/6_grt.odb"
stage_summary grt
