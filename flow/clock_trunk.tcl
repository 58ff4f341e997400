# Clock trunks and gate taps
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set span [expr {round($clock_span * $dbu)}]
set trunk_buffer [lindex $clock_buffers 0]
set tree_roots {}
set subtree_roots {}
set trunk_cells {}

# Create a clock buffer whose output net takes some loads, its input left open
proc clock_driver {master_name inst_name x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
  if {$inst eq "NULL"} {
    error "clock_trunk: $inst_name exists already"
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells [$inst getName]
  set net [odb::dbNet_create $block ${inst_name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# Join a net to an input pin through repeaters, none more than a span apart
proc clock_link {net iterm x0 y0 x1 y1 prefix} {
  global span trunk_buffer trunk_repeaters
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil(double($distance) / $span)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set repeater [clock_driver $trunk_buffer ${prefix}_repeater_$step $x $y {}]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
    incr trunk_repeaters
  }
  $iterm disconnect
  $iterm connect $net
}

# Build a balanced trunk over the columns from lo to hi
# Each node stands at the middle of its columns, so that every path from the
# root to a tap has the same length and the same number of buffers.
proc trunk_node {clock lo hi} {
  global taps column_left column_pitch trunk_y trunk_buffer
  set x [expr {$column_left + ($lo + $hi) * $column_pitch / 2.0}]
  if {$hi - $lo == 1} {
    if {![dict exists $taps $lo]} {
      return ""
    }
    return [list [dict get $taps $lo] $x]
  }
  set middle [expr {($lo + $hi) / 2}]
  set children {}
  foreach range [list [list $lo $middle] [list $middle $hi]] {
    set child [trunk_node $clock {*}$range]
    if {$child ne ""} {
      lappend children $child
    }
  }
  if {![llength $children]} {
    return ""
  }
  set node [clock_driver $trunk_buffer ${clock}_trunk_${lo}_$hi $x $trunk_y {}]
  set net [[$node findITerm Y] getNet]
  foreach child $children {
    lassign $child inst child_x
    clock_link $net [$inst findITerm A] $x $trunk_y $child_x $trunk_y [$inst getName]
  }
  return [list $node $x]
}

# Centre of some pins, in database units
proc pin_centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Split each clock into columns along the outline
# A clock whose sinks lie within one span of its entry buffer in x keeps the
# tree builder's tree from that buffer.
set column_pitch_limit [expr {round($clock_tap_pitch * $dbu)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set column_count [expr {int(pow(2, ceil(log(double($core_width) / $column_pitch_limit) / log(2))))}]
set column_pitch [expr {double($core_width) / $column_count}]
set column_left [$core xMin]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc column_of {x} {
  global column_left column_pitch column_count
  return [expr {min($column_count - 1, max(0, int(($x - $column_left) / $column_pitch)))}]
}

foreach port [clock_source_ports] {
  set entry [$block findInst ${port}_entry_buffer]
  set entry_net [[$entry findITerm Y] getNet]
  lassign [[$entry findITerm Y] getAvgXY] found entry_x entry_y

  # Gather the sinks by column, a gate by the places of its own sinks
  # The macros were taken off their gates' nets, and count by their clock pins.
  set gates {}
  set column_sinks {}
  set xs {}
  foreach iterm [$entry_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set gated [[$inst findITerm GCLK] getNet]
      set members {}
      foreach sink [$gated getITerms] {
        if {![$sink isOutputSignal]} {
          lappend members $sink
        }
      }
      dict for {macro net} $macro_clocks {
        if {$net eq $gated} {
          lappend members [$macro findITerm $macro_clock_pin]
        }
      }
      dict set gates $inst $members
      foreach sink $members {
        lappend xs [lindex [$sink getAvgXY] 1]
      }
    } else {
      lappend xs [lindex [$iterm getAvgXY] 1]
      dict lappend column_sinks [column_of [lindex [$iterm getAvgXY] 1]] $iterm
    }
  }
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  if {$extent <= $span} {
    set sinks {}
    foreach iterm [$entry_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    lassign [pin_centre $sinks] x y
    set root [clock_driver $trunk_buffer ${port}_root $x $y $sinks]
    [$root findITerm A] connect $entry_net
    lappend tree_roots [[[$root findITerm Y] getNet] getName]
    puts [format "clock_trunk: %s sinks span %.1f um in x, one tree from %s" $port [expr {$extent / double($dbu)}] [$root getName]]
    continue
  }

  # Give each gate a copy in every column that holds its sinks
  # The first column keeps the synthesized gate. A copy takes the same enable
  # and test inputs, so each copy gates exactly its own registers.
  set taps {}
  set tap_loads {}
  set clones 0
  dict for {gate members} $gates {
    set by_column {}
    foreach sink $members {
      dict lappend by_column [column_of [lindex [$sink getAvgXY] 1]] $sink
    }
    set first 1
    foreach column [lsort -integer [dict keys $by_column]] {
      set sinks [dict get $by_column $column]
      lassign [pin_centre $sinks] x y
      if {$first} {
        set copy $gate
        set gated [[$gate findITerm GCLK] getNet]
        set first 0
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_column$column]
        foreach pin [$gate getITerms] {
          set net [$pin getNet]
          if {$net ne "NULL" && [[$pin getMTerm] getName] ne "GCLK"} {
            [$copy findITerm [[$pin getMTerm] getName]] connect $net
          }
        }
        set gated [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_column$column]
        $gated setSigType CLOCK
        [$copy findITerm GCLK] connect $gated
        incr clones
      }
      $copy setLocation [expr {round($x)}] [expr {round($y)}]
      $copy setPlacementStatus PLACED
      foreach sink $sinks {
        set inst [$sink getInst]
        if {[dict exists $macro_clocks $inst]} {
          dict set macro_clocks $inst $gated
        } else {
          $sink disconnect
          $sink connect $gated
        }
      }
      dict lappend tap_loads $column [$copy findITerm CLK]
      lappend tree_roots [$gated getName]
      dict lappend subtree_roots $port [list $gated [$copy findITerm CLK]]
    }
  }

  # Drive the ungated registers of each column from a buffer of their own
  dict for {column sinks} $column_sinks {
    lassign [pin_centre $sinks] x y
    set local [clock_driver [lindex $clock_buffers 1] ${port}_column${column}_ungated $x $y $sinks]
    dict lappend tap_loads $column [$local findITerm A]
    lappend tree_roots [[[$local findITerm Y] getNet] getName]
    dict lappend subtree_roots $port [list [[$local findITerm Y] getNet] [$local findITerm A]]
  }

  # Place one tap a column on the trunk's line
  dict for {column loads} $tap_loads {
    set x [expr {$column_left + ($column + 0.5) * $column_pitch}]
    dict set taps $column [clock_driver $trunk_buffer ${port}_tap_$column $x $trunk_y $loads]
  }

  # Build the trunk and join its root to the entry buffer
  set trunk_repeaters 0
  lassign [trunk_node $port 0 $column_count] root root_x
  foreach iterm [$entry_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "clock_trunk: [[$iterm getInst] getName] is still on [$entry_net getName]"
    }
  }
  clock_link $entry_net [$root findITerm A] $entry_x $entry_y $root_x $trunk_y ${port}_root
  puts [format "clock_trunk: %s sinks span %.1f um in x, %d columns of %.1f um, %d taps, %d gate copies, %d repeaters" \
    $port [expr {$extent / double($dbu)}] $column_count [expr {$column_pitch / $dbu}] [dict size $taps] $clones $trunk_repeaters]
}
