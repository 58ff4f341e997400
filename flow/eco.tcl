# Mipgen routed repair
set stage_input build/mipgen/7_route.odb
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $sdc(func)
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]

# Time the routed design on its extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route.spef
}
unset_case_analysis [get_ports {scan_en scan_mode}]
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000]]
puts "eco: $setup_misses setup and $hold_misses hold endpoints miss on extracted parasitics"

# Repair what misses, then route the changed nets again
# Only new and resized cells may move, so the unchanged cells are locked
# around the legalization and the router touches only the nets whose pins moved.
if {$setup_misses || $hold_misses} {
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -max_utilization 85
  repair_timing -hold -hold_margin 2 -max_utilization 85
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend changed $inst
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
  detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
  global_connect
  set violations [count_route_violations $report_dir/eco_drc.rpt]
  puts "eco: $violations violations left by the router"
} else {
  puts "eco: nothing to repair"
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Checks and database
check_placement -verbose
check_antennas -report_file $report_dir/eco_antennas.rpt
check_supplies {VDD VSS}
write_db $build_dir/7_eco.odb
puts "eco: wrote $build_dir/7_eco.odb"
