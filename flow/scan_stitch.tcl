# Scan chain stitching
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net back through gates and buffers to its port
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# Follow a clock net back through buffers to the clock gate or port that drives it
proc clock_gate {net} {
  global clock_gates clock_gate_cell
  if {[info exists clock_gates($net)]} {
    return $clock_gates($net)
  }
  set gate ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set gate [$bterm getName]
    }
  }
  if {$gate eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set input [$inst findITerm A]
      if {[cell_footprint [[$inst getMaster] getName]] eq [cell_footprint $clock_gate_cell]} {
        set gate [$inst getName]
      } elseif {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set gate [clock_gate [$input getNet]]
      }
    }
  }
  if {$gate eq ""} {
    error "scan: no clock gate or port found behind net [$net getName]"
  }
  set clock_gates($net) $gate
  return $gate
}

# Collect the scan flops by clock domain, each with its clock gate
# A synchronizer's first stage travels with its second stage, so that it feeds
# only that stage in the chain too and no chain ends on it.
foreach clock $scan_clocks {
  set units($clock) {}
}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[string match *_sync.meta_reg $name]} {
    dict set first_stages [string range $name 0 end-9] $inst
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  if {$root ni $scan_clocks} {
    error "scan: $name is clocked from '$root', not from [join $scan_clocks { or }]"
  }
  lassign [$inst getLocation] x y
  lappend units($root) [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst [clock_gate $clock_net]]
}
dict for {prefix first} $first_stages {
  set second [$block findInst ${prefix}.q_reg]
  if {$second eq "NULL"} {
    error "scan: [$first getName] has no second stage"
  }
  foreach side $scan_clocks {
    set index [lsearch -exact -index 2 $units($side) $second]
    if {$index >= 0} {
      lset units($side) $index 2 [list $first $second]
    }
  }
}

# Order units up and down columns of one strap pitch, west to east or back
proc column_order {units column_width direction} {
  set columns {}
  foreach unit $units {
    dict lappend columns [expr {int([lindex $unit 0] / $column_width)}] $unit
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 1 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# Order a chain's units gate by gate, east through the lower halves and back west through the upper halves
# The units arrive sorted by gate, so each run of one gate is a segment. A
# link between two gates' branches carries their skew, which the tree stage
# then had to buffer for hold, so gates meet only where segments join.
proc chain_order {units column_width} {
  set segments {}
  set segment {}
  set gate ""
  foreach unit $units {
    if {[llength $segment] && [lindex $unit 3] ne $gate} {
      lappend segments $segment
      set segment {}
    }
    set gate [lindex $unit 3]
    lappend segment $unit
  }
  if {[llength $segment]} {
    lappend segments $segment
  }
  set lower {}
  set upper {}
  foreach segment $segments {
    set segment [lsort -real -index 1 $segment]
    set half [expr {[llength $segment] / 2}]
    lappend lower [column_order [lrange $segment 0 [expr {$half - 1}]] $column_width east]
    lappend upper [column_order [lrange $segment $half end] $column_width west]
  }
  set order {}
  foreach part [concat $lower [lreverse $upper]] {
    lappend order {*}$part
  }
  return $order
}

# Check the chain count against the clocks and the scan ports
set core_clock [lindex $scan_clocks 0]
set core_chains [expr {$scan_chain_count - [llength $scan_clocks] + 1}]
if {$core_chains < 1} {
  error "scan: $scan_chain_count chains do not cover the [llength $scan_clocks] clocks $scan_clocks"
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    error "scan: the block has no scan_in\[$chain\] or scan_out\[$chain\] for chain $chain of $scan_chain_count"
  }
}

# Rank the core clock's gates by the mean x of their flops
set gate_flops {}
foreach unit $units($core_clock) {
  dict lappend gate_flops [lindex $unit 3] $unit
}
set ranked {}
dict for {gate members} $gate_flops {
  set sum 0.0
  foreach unit $members {
    set sum [expr {$sum + [lindex $unit 0]}]
  }
  lappend ranked [list $gate [expr {$sum / [llength $members]}]]
}
set ranked [lsort -real -index 1 $ranked]

# Split the core clock's flops into chains of equal count, gates in rank order and each gate west to east
set clk_units {}
foreach entry $ranked {
  lassign $entry gate mean_x
  puts "scan: gate $gate has [llength [dict get $gate_flops $gate]] units, mean x [format %.1f $mean_x] um"
  lappend clk_units {*}[lsort -real -index 0 [dict get $gate_flops $gate]]
}
set chains {}
set count [llength $clk_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [chain_order [lrange $clk_units $first $last] $scan_column_width]
}

# Give each other clock one chain of its own
foreach clock [lrange $scan_clocks 1 end] {
  lappend chains [chain_order $units($clock) $scan_column_width]
}

# Begin each chain at its end nearer its scan input
# Reversing a chain keeps every link, so the gate segments and their joins
# are unchanged.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBoxes] box
  set pin_x [expr {[$box xMin] / double($dbu)}]
  set pin_y [expr {[$box yMin] / double($dbu)}]
  set order [lindex $chains $chain]
  set distances {}
  foreach unit [list [lindex $order 0] [lindex $order end]] {
    lappend distances [expr {abs([lindex $unit 0] - $pin_x) + abs([lindex $unit 1] - $pin_y)}]
  }
  if {[lindex $distances 1] < [lindex $distances 0]} {
    lset chains $chain [lreverse $order]
  }
}

# Find or make the net on a flop's output
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Stitch each chain from scan_in to scan_out
set stream [open $report_dir/scan_chains.rpt w]
set unused_ties {}
set mixed_links 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # Start from the scan input's port buffer if there is one
  set in_loads {}
  foreach iterm [$in_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend in_loads $iterm
    }
  }
  if {[llength $in_loads] == 1} {
    set in_buffer [[lindex $in_loads 0] getInst]
    if {[$in_buffer findITerm Y] ne "NULL" && [[$in_buffer findITerm Y] getNet] ne "NULL"} {
      set in_net [[$in_buffer findITerm Y] getNet]
    }
  }
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set net $in_net
  set length 0
  set segments 0
  set gate ""
  foreach unit [lindex $chains $chain] {
    if {[lindex $unit 3] ne $gate} {
      incr segments
      set gate [lindex $unit 3]
    }
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      puts $stream "$chain $length [$inst getName]"
      incr length
    }
  }
  incr mixed_links [expr {$segments - 1}]

  # Drive scan_out from the last flop, through the port buffer if there is one
  set port_net [$out_term getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [[$driver getMaster] getType] eq "CORE" && [$driver findITerm A] ne "NULL"} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $net
  } else {
    set tie_net $port_net
    $out_term connect $net
  }
  if {$tie_net ne "NULL"} {
    lappend unused_ties $tie_net
  }
  puts "scan: chain $chain has $length flops in $segments gate segments, from scan_in\[$chain\] to scan_out\[$chain\]"
}
close $stream
puts "scan: $mixed_links links join flops of different clock gates"

# Remove the tie cells that held scan_out low
set removed 0
foreach net [lsort -unique $unused_ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan: $removed tie cells removed from scan_out"
