# Scan chain reorder by clock branch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back through buffers and clock gates to its port
# The result is the port and the tree cells from the port down to the cell
# that drives the pin.
proc scan_clock_path {inst} {
  global scan_clock_paths
  set start [[$inst findITerm CLK] getNet]
  if {$start eq "NULL"} {
    error "scan_reorder: [$inst getName] has no clock net"
  }
  if {[info exists scan_clock_paths($start)]} {
    return $scan_clock_paths($start)
  }
  set net $start
  set cells {}
  while {![llength [$net getBTerms]]} {
    set driver [scan_driver $net]
    if {$driver eq "" || [llength $cells] > 64} {
      error "scan_reorder: the clock of [$inst getName] can't be traced past net [$net getName]"
    }
    set cell [$driver getInst]
    set cells [linsert $cells 0 [$cell getName]]
    switch [[$driver getMTerm] getName] {
      Y {set input [$cell findITerm A]}
      GCLK {set input [$cell findITerm CLK]}
      default {
        error "scan_reorder: the clock of [$inst getName] comes from [$cell getName]/[[$driver getMTerm] getName], neither a buffer nor a clock gate"
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan_reorder: the clock of [$inst getName] stops at [$cell getName], whose input is open"
    }
    set net [$input getNet]
  }
  set port [[lindex [$net getBTerms] 0] getName]
  if {![llength $cells]} {
    error "scan_reorder: [$inst getName] is clocked straight from port $port"
  }
  set scan_clock_paths($start) [list $port $cells]
  return $scan_clock_paths($start)
}

# Name the tap, gate copy and leaf of a clock path
# A tap is a column tap of the trunk, or the root of a clock with one tree.
# A copy is the nearest clock gate, or a column's buffer for its ungated
# registers, or else the tap.
proc scan_branch {path} {
  lassign $path port cells
  set tap ""
  set copy ""
  foreach name $cells {
    if {[regexp "^[string map {. \\.} $port]_(tap_\\d+|root)\$" $name]} {
      set tap $name
      set copy ""
    }
    if {[[[ord::get_db_block] findInst $name] findITerm GCLK] ne "NULL" || [string match *_ungated $name]} {
      set copy $name
    }
  }
  if {$tap eq ""} {
    error "scan_reorder: no tap of $port on the clock path [join $cells { > }]"
  }
  if {$copy eq ""} {
    set copy $tap
  }
  return [list $tap $copy [lindex $cells end]]
}

# Trace a chain from its scan_out port back to its scan_in port
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$bterm getName] ne "scan_in\[$chain\]"} {
          error "scan_reorder: chain $chain reaches port [$bterm getName]"
        }
        return [lreverse $flops]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "scan_reorder: chain $chain stops at net [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      if {[llength $flops] > 100000} {
        error "scan_reorder: chain $chain loops through [$inst getName]"
      }
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_reorder: chain $chain passes [$inst getName] ([[$inst getMaster] getName])"
    }
    if {$net eq "NULL"} {
      error "scan_reorder: chain $chain is open at [$inst getName]"
    }
  }
}

# Count a chain's links by the deepest branch that their two flops share
proc link_counts {flops} {
  global flop_branch flop_xy
  set counts [dict create leaf 0 leaves 0 copies 0 taps 0 wire 0.0]
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      lassign $flop_branch($previous) tap0 copy0 leaf0
      lassign $flop_branch($inst) tap1 copy1 leaf1
      if {$tap0 ne $tap1} {
        dict incr counts taps
      } elseif {$copy0 ne $copy1} {
        dict incr counts copies
      } elseif {$leaf0 ne $leaf1} {
        dict incr counts leaves
      } else {
        dict incr counts leaf
      }
      lassign $flop_xy($previous) x0 y0
      lassign $flop_xy($inst) x1 y1
      dict set counts wire [expr {[dict get $counts wire] + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  return $counts
}

proc count_text {counts} {
  return [format "%d across leaves, %d across copies, %d across taps, %d within a leaf, %.0f um" \
    [dict get $counts leaves] [dict get $counts copies] [dict get $counts taps] [dict get $counts leaf] [dict get $counts wire]]
}

# Order units depth first down the tree, siblings nearest first
# Each unit carries its clock path. The unit named first opens the order and
# the one named last closes it. Where both lie under one child, that child is
# split at the branch where their paths part, which costs one extra crossing.
proc order_units {units depth first last} {
  global unit_path unit_xy here
  set groups [dict create]
  foreach unit $units {
    set path $unit_path($unit)
    if {$depth < [llength $path]} {
      dict lappend groups [lindex $path $depth] $unit
    } else {
      dict set groups "#$unit" [list $unit]
    }
  }

  # Skip levels with one child
  if {[dict size $groups] == 1 && ![string match #* [lindex [dict keys $groups] 0]]} {
    return [order_units $units [expr {$depth + 1}] $first $last]
  }

  # Find the children of the first and last units
  set first_key ""
  set last_key ""
  dict for {key members} $groups {
    if {$first ne "" && $first in $members} {
      set first_key $key
    }
    if {$last ne "" && $last in $members} {
      set last_key $key
    }
  }

  # Split a child that holds both the first and the last unit
  if {$first_key ne "" && $first_key eq $last_key && $first ne $last && [dict size $groups] > 1} {
    set first_path $unit_path($first)
    set last_path $unit_path($last)
    set part [expr {$depth + 1}]
    while {$part < [llength $first_path] && $part < [llength $last_path] && [lindex $first_path $part] eq [lindex $last_path $part]} {
      incr part
    }
    set head {}
    set tail {}
    foreach unit [dict get $groups $first_key] {
      set path $unit_path($unit)
      if {$unit eq $last || ($part < [llength $last_path] && $part < [llength $path] && [lindex $path $part] eq [lindex $last_path $part])} {
        lappend tail $unit
      } else {
        lappend head $unit
      }
    }
    dict set groups $first_key $head
    set last_key "$first_key#tail"
    dict set groups $last_key $tail
  }

  # Visit the children, nearest first from the current point
  set order {}
  set pending [dict keys $groups]
  if {$first_key ne ""} {
    set pending [concat [list $first_key] [lsearch -all -inline -exact -not $pending $first_key]]
  }
  if {$last_key ne ""} {
    set pending [lsearch -all -inline -exact -not $pending $last_key]
  }
  while {[llength $pending] || $last_key ne ""} {
    if {$first_key ne "" && [lindex $pending 0] eq $first_key} {
      set key $first_key
      set first_key ""
    } elseif {[llength $pending]} {
      lassign $here hx hy
      set key ""
      set best 0
      foreach candidate $pending {
        foreach unit [dict get $groups $candidate] {
          lassign $unit_xy($unit) x y
          set distance [expr {abs($x - $hx) + abs($y - $hy)}]
          if {$key eq "" || $distance < $best} {
            set key $candidate
            set best $distance
          }
        }
      }
    } else {
      set key $last_key
      set last_key ""
    }
    set pending [lsearch -all -inline -exact -not $pending $key]
    set members [dict get $groups $key]
    if {[string match #* $key]} {
      lappend order {*}$members
      set here $unit_xy([lindex $members 0])
    } else {
      set child_first [expr {$first ne "" && $first in $members ? $first : ""}]
      set child_last [expr {$last ne "" && $last in $members ? $last : ""}]
      lappend order {*}[order_units $members [expr {$depth + 1}] $child_first $child_last]
    }
  }
  return $order
}

# Shorten each run of units under one leaf by reversing stretches of it
# A reversal inside a run keeps the branch class of every link, since all of
# the run's units hang on one leaf. The chain's head and tail stay put.
proc unit_gap {first second} {
  global unit_xy
  lassign $unit_xy($first) x0 y0
  lassign $unit_xy($second) x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc shorten_runs {order} {
  global unit_path
  set count [llength $order]
  set start 0
  while {$start < $count} {
    set leaf [lindex $unit_path([lindex $order $start]) end]
    set end $start
    while {$end + 1 < $count && [lindex $unit_path([lindex $order [expr {$end + 1}]]) end] eq $leaf} {
      incr end
    }
    set low [expr {max($start, 1)}]
    set high [expr {min($end, $count - 2)}]
    set improved 1
    while {$improved} {
      set improved 0
      for {set i $low} {$i < $high} {incr i} {
        set before [lindex $order [expr {$i - 1}]]
        for {set j [expr {$i + 1}]} {$j <= $high} {incr j} {
          set first [lindex $order $i]
          set last [lindex $order $j]
          set after [lindex $order [expr {$j + 1}]]
          set change [expr {[unit_gap $before $last] + [unit_gap $first $after] - [unit_gap $before $first] - [unit_gap $last $after]}]
          if {$change < -0.001} {
            set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
            set improved 1
          }
        }
      }
    }
    set start [expr {$end + 1}]
  }
  return $order
}

# Read every chain from the netlist and check it against the report
set report_file $report_dir/scan_chains.rpt
if {![file exists $report_file]} {
  error "scan_reorder: $report_file is missing"
}
set stream [open $report_file]
set listed {}
foreach line [split [string trim [read $stream]] \n] {
  if {![regexp {^(\d+) \d+ (\S+)$} $line -> chain name]} {
    error "scan_reorder: $report_file has a line that is not 'chain position instance': $line"
  }
  dict lappend listed $chain $name
}
close $stream
set chains {}
set flop_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [trace_chain $chain]
  if {![dict exists $listed $chain]} {
    error "scan_reorder: $report_file has no chain $chain"
  }
  set names {}
  foreach inst $flops {
    lappend names [$inst getName]
  }
  set report_names [dict get $listed $chain]
  if {[lsort $names] ne [lsort $report_names] || [lindex $names 0] ne [lindex $report_names 0] || [lindex $names end] ne [lindex $report_names end]} {
    error "scan_reorder: chain $chain holds [llength $names] flops from [lindex $names 0] to [lindex $names end] in the netlist, [llength $report_names] from [lindex $report_names 0] to [lindex $report_names end] in $report_file"
  }
  lappend chains $flops
  incr flop_count [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {$flop_count != $scan_flops || [dict size $listed] != $scan_chain_count} {
  error "scan_reorder: $flop_count flops in $scan_chain_count chains, $scan_flops scan flops and [dict size $listed] chains in $report_file"
}

# Key each flop by its tap, gate copy and leaf
foreach flops $chains {
  foreach inst $flops {
    set path [scan_clock_path $inst]
    set flop_port($inst) [lindex $path 0]
    set flop_path($inst) [concat [list [lindex $path 0]] [lindex $path 1]]
    set flop_branch($inst) [scan_branch $path]
    lassign [$inst getLocation] x y
    set flop_xy($inst) [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
puts "scan_reorder: $flop_count flops in $scan_chain_count chains keyed by tap, gate copy and leaf"

# Reorder each chain, keeping its head, its tail and each synchronizer pair
# A first stage stays right in front of its own second stage, so the pair
# moves as one unit and is placed by its second stage.
set orders {}
set totals(before) [dict create leaf 0 leaves 0 copies 0 taps 0 wire 0.0]
set totals(after) $totals(before)
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set ports {}
  foreach inst $flops {
    dict set ports $flop_port($inst) 1
  }
  if {[dict size $ports] != 1} {
    error "scan_reorder: chain $chain mixes the clocks [dict keys $ports]"
  }

  array unset unit_path
  array unset unit_xy
  array unset unit_flops
  set units {}
  set index 0
  while {$index < [llength $flops]} {
    set inst [lindex $flops $index]
    set members [list $inst]
    if {[string match *_sync.meta_reg [$inst getName]]} {
      set second [lindex $flops [expr {$index + 1}]]
      if {$second eq "" || [$second getName] ne "[string range [$inst getName] 0 end-8]q_reg"} {
        error "scan_reorder: chain $chain has [$inst getName] without its second stage behind it"
      }
      lappend members $second
      set inst $second
    }
    set unit [llength $units]
    lappend units $unit
    set unit_flops($unit) $members
    set unit_path($unit) $flop_path($inst)
    set unit_xy($unit) $flop_xy($inst)
    incr index [llength $members]
  }
  set here $unit_xy([lindex $units 0])
  set ordered [shorten_runs [order_units $units 0 [lindex $units 0] [lindex $units end]]]
  if {[lsort -integer $ordered] ne [lsort -integer $units] || [lindex $ordered 0] ne [lindex $units 0] || [lindex $ordered end] ne [lindex $units end]} {
    error "scan_reorder: chain $chain order lost or moved units"
  }
  set order {}
  foreach unit $ordered {
    lappend order {*}$unit_flops($unit)
  }
  lappend orders $order

  set before [link_counts $flops]
  set after [link_counts $order]
  foreach side {before after} {
    dict for {key value} [set $side] {
      dict set totals($side) $key [expr {[dict get $totals($side) $key] + $value}]
    }
  }
  puts "scan_reorder: chain $chain, [llength $order] flops, before [count_text $before]"
  puts "scan_reorder: chain $chain, [llength $order] flops, after  [count_text $after]"
}
puts "scan_reorder: all chains before [count_text $totals(before)]"
puts "scan_reorder: all chains after  [count_text $totals(after)]"

# Restitch each chain in its new order
# A link that a placement buffer carries is kept where its flops stay
# neighbours. Buffers that no longer drive anything are removed.
set relinked 0
set vacated {}
foreach order $orders {
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set source [[$previous findITerm QN] getNet]
      set input [$inst findITerm SI]
      set net [$input getNet]
      set driver [scan_driver $net]
      while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
      }
      if {$driver eq "" || [$driver getInst] ne $previous} {
        lappend vacated [$net getName]
        $input disconnect
        $input connect $source
        incr relinked
      }
    }
    set previous $inst
  }
}
set removed 0
while {[llength $vacated]} {
  set net [$block findNet [lindex $vacated 0]]
  set vacated [lrange $vacated 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[scan_driver $net] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_reorder: net [$net getName] is left without loads on [$buffer getName]"
  }
  lappend vacated [[[$buffer findITerm A] getNet] getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
}
puts "scan_reorder: $relinked scan inputs moved, $removed scan buffers removed"

# Trace the chains again and write the report
set stream [open $report_file w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [trace_chain $chain]
  set order [lindex $orders $chain]
  if {$flops ne $order} {
    close $stream
    error "scan_reorder: chain $chain traces [llength $flops] flops after restitching, against [llength $order] planned"
  }
  if {[lindex $flops 0] ne [lindex $chains $chain 0] || [lindex $flops end] ne [lindex $chains $chain end]} {
    close $stream
    error "scan_reorder: chain $chain changed its head or tail flop"
  }
  set position 0
  foreach inst $flops {
    puts $stream "$chain $position [$inst getName]"
    incr position
  }
}
close $stream
puts "scan_reorder: wrote $report_file"
