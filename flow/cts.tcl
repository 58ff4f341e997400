# Clock trees
set stage_input 4_place.odb
source flow/open.tcl
read_constraints $sdc(func)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Tree settings
set cluster_size 20
set cluster_diameter 30
set leaf_buffer BUFx12_ASAP7_75t_L
set leaf_reach 40
set macro_clock_pin clk
set macro_clock_lead 40
set macro_clock_margin 10
set macro_clock_buffer BUFx8_ASAP7_75t_L
set reach_buffer BUFx8_ASAP7_75t_L
set entry_buffer BUFx24_ASAP7_75t_L
set tree_gate_cell ICGx4_ASAP7_75t_L
set balance_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 8
set balance_step 25
set balance_passes 8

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

# Drive each clock from a buffer at its port
# The tree builder puts the root buffer at the middle of the sinks, so the
# port drove the trunk unbuffered (182 um and 112 ps at SS in run signoff-03).
# The tree is built from this buffer's net, so that it is balanced with the
# buffer in place.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port [clock_source_ports] {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set net [$bterm getNet]
  set loads [$net getITerms]
  add_buffer $entry_buffer ${port}_entry_buffer ${port}_entry $x $y $net $loads CLOCK
  puts [format "cts: %s_entry_buffer at %.2f %.2f um drives %d loads of port %s" $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $loads] $port]
}
detailed_placement

# Size the clock gates for the trees that they drive
# Each gate drives the wire to its own tree's root buffer. At the synthesized
# drive (x1) that wire reached 177 ps of slew at SS on the placement estimate.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    $inst swapMaster [[ord::get_db] findMaster $tree_gate_cell]
    incr gates
  }
}
puts "cts: $gates clock gates sized to $tree_gate_cell"

# Lay the trunks and give each column its own gate copies
source flow/clock_trunk.tcl
detailed_placement

# Build the clusters under each tap
# With the list of nets, the tree builder keeps the trunk and builds a tree
# below each net alone.
set cluster_buffers [lrange $clock_buffers 1 end]
clock_tree_synthesis -clk_nets [join $tree_roots] -root_buf [lindex $cluster_buffers 0] -buf_list $cluster_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -sink_clustering_buffer $leaf_buffer \
  -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Balance the subtrees
source flow/clock_balance.tcl

# Size up the drivers of slow tree nets
# The builder's trees use BUFx12 and smaller, so that a buffer with many
# buffers below it loads its own driver lightly. Where a tree pin still reads
# over the target, the buffer that drives its net becomes the next larger
# one, which keeps the tree's depth and every register's level.
set sized_buffers 0
for {set round 1} {$round <= 2} {incr round} {
  set drivers {}
  foreach row [clock_tree_slews] {
    lassign $row slew kind pin
    if {$slew <= $tree_clock_slew_target} {
      break
    }
    if {[lindex $kind end] eq "output" || $kind eq "port"} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [list [$iterm getInst] $slew]
      }
    }
  }
  set sized 0
  dict for {name entry} $drivers {
    lassign $entry inst slew
    set index [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
    if {$index <= 0 || $name in $trunk_cells} {
      continue
    }
    set larger [lindex $clock_buffers [expr {$index - 1}]]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
    puts [format "cts: %s sized to %s for %.1f ps" $name $larger $slew]
    incr sized
  }

  # Read the slews again before legalizing
  # Without a timing query here the next round read the slews from before
  # the swap (run signoff-09).
  set slowest [lindex [clock_tree_slews] 0]
  puts [format "cts: round %d sized %d buffers, slowest tree pin %.1f ps at %s" $round $sized [lindex $slowest 0] [lindex $slowest 2]]
  if {!$sized} {
    break
  }
  incr sized_buffers $sized
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $sized_buffers tree buffers sized up for pins over $tree_clock_slew_target ps"

# Give far registers on slow leaf nets a clock buffer of their own
# The tree builder can join registers far outside the cluster diameter on
# one leaf net (about 90 um in run signoff-05, with 82 ps of clock slew at
# sign-off). Only nets with a register clock pin over the tree's slew target
# are mended, since a mend of every net with a far register moved a lone port
# register 55 ps from the clock's mean arrival (Physical design guide, Clock plan).
set slow_nets [clock_nets_over_slew $tree_clock_slew_target]
set reach_buffers 0
set reach_sinks 0
foreach entry $slow_nets {
  lassign $entry net slew pin
  puts "cts: [$net getName] reaches [format %.1f $slew] ps at [get_full_name $pin]"
  foreach group [far_register_groups $net $leaf_reach] {
    set sx 0
    set sy 0
    set loads {}
    foreach member $group {
      lassign $member iterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend loads $iterm
    }
    set x [expr {int($sx / [llength $group])}]
    set y [expr {int($sy / [llength $group])}]
    set name reachbuf_${reach_buffers}
    add_buffer $reach_buffer $name reachnet_${reach_buffers} $x $y $net $loads CLOCK
    puts "cts: $name on [$net getName] for [llength $loads] far registers, first [[[lindex $loads 0] getInst] getName]"
    incr reach_buffers
    incr reach_sinks [llength $loads]
  }
}
puts "cts: [llength $slow_nets] clock nets over $tree_clock_slew_target ps, $reach_buffers buffers for $reach_sinks registers beyond $leaf_reach um of their clock driver"
if {$reach_buffers} {
  detailed_placement
  estimate_parasitics -placement
}

# Hang each macro on the tree ahead of its neighbouring registers
source flow/macro_clocks.tcl
global_connect
detailed_placement

# Reorder the scan chains along the built tree
# Placement stitched the chains by clock gate alone. A link whose flops hang
# on different leaves, gate copies or taps loses hold slack to the derated
# clock path that they do not share, so each chain now follows the tree.
source flow/scan_reorder.tcl

# Checks and database
check_placement -verbose
report_clock_skew > $report_dir/cts_tree_skew.rpt
estimate_parasitics -placement
report_register_clock_slews 20 $report_dir/cts_tree_clock_slew.rpt
report_clock_tree_slews 20 $report_dir/cts_tree_pin_slew.rpt
write_db $build_dir/5_1_tree.odb
puts "cts: wrote $build_dir/5_1_tree.odb"
