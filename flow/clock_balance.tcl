# Subtree balance under the taps
# The tree builder balances each subtree under a tap alone, so a gate copy
# with few registers gets a shallower tree than one with many. Each subtree
# whose registers are clocked earlier than the latest subtree of its clock by
# more than half a delay buffer gets one in front of its root, one a pass.

# Register clock pins below a net, through clock buffers
proc subtree_register_pins {net} {
  global clock_buffers
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $clock_buffers} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set pins [concat $pins [subtree_register_pins $output]]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set balance_buffers 0
set stream [open $report_dir/clock_balance.rpt w]
puts $stream [format "%-64s %9s %10s %9s %7s" subtree registers before_ps after_ps delays]
dict for {port roots} $subtree_roots {
  set groups {}
  foreach root $roots {
    lassign $root net input
    set pins [subtree_register_pins $net]
    if {[llength $pins]} {
      lappend groups [list [$net getName] $input $pins]
    }
  }

  # Delay the early subtrees towards the latest, in whole buffers
  # A buffer goes in only where it brings the subtree nearer the target, so
  # no subtree ends more than half a step past it.
  set step $balance_step
  set counts [lrepeat [llength $groups] 0]
  for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    set means {}
    foreach group $groups {
      lappend means [mean_arrival [lindex $group 2]]
    }
    if {$pass == 1} {
      set target [tcl::mathfunc::max {*}$means]
      set first $means
    } else {
      set shift 0.0
      foreach index $delayed {
        set shift [expr {$shift + [lindex $means $index] - [lindex $previous $index]}]
      }
      set step [expr {$shift / [llength $delayed]}]
    }
    set delayed {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set input [lindex $groups $index 1]
      if {$target - [lindex $means $index] <= max($balance_tolerance, $step / 2)} {
        continue
      }
      set inst [$input getInst]
      lassign [$input getAvgXY] found x y
      add_buffer $balance_buffer [$inst getName]_delay_$pass [$inst getName]_delay_${pass}_net $x $y [$input getNet] [list $input] CLOCK
      lappend delayed $index
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    puts [format "clock_balance: %s pass %d, subtree means %.1f to %.1f ps against %.1f ps, step %.1f ps, %d delay buffers" \
      $port $pass [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $step [llength $delayed]]
    if {![llength $delayed]} {
      break
    }
    set previous $means
    incr balance_buffers [llength $delayed]
    detailed_placement
    estimate_parasitics -placement
  }
  set means {}
  foreach group $groups {
    lappend means [mean_arrival [lindex $group 2]]
  }
  foreach group $groups before $first after $means count $counts {
    puts $stream [format "%-64s %9d %10.1f %9.1f %7d" [lindex $group 0] [llength [lindex $group 2]] $before $after $count]
  }
}
close $stream
puts "clock_balance: $balance_buffers delay buffers, see $report_dir/clock_balance.rpt"
