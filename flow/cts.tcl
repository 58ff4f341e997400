# Mipgen clock trees
set stage_input build/mipgen/4_place.odb
source flow/open.tcl
read_constraints $sdc(func)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Tree settings
set cluster_size 24
set cluster_diameter 40
set macro_clock_pin clk
set macro_clock_lead 40
set macro_clock_margin 10
set macro_clock_buffer BUFx8_ASAP7_75t_L

# Take the SRAM clock pins off the register tree
# The tree builder would put the macros on a tree of their own, balanced
# against the registers. They are hung back on the register tree once it is
# built, ahead of their neighbours, which saves hold buffers on their inputs.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    dict set macro_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_clocks] macro clock pins held off the tree"

# Build both trees
clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -balance_levels
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Hang each macro on the tree ahead of its neighbouring registers
source flow/macro_clocks.tcl
global_connect
detailed_placement

# Checks and database
check_placement -verbose
report_clock_skew > $report_dir/cts_tree_skew.rpt
write_db $build_dir/5_1_tree.odb
puts "cts: wrote $build_dir/5_1_tree.odb"
