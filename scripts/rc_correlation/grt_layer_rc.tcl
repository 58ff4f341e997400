# Layer RC from the global route's neighbour share
source scripts/rc_correlation/share_rc.tcl

# Share of a layer's guide length that shares its gcell with another net's guide
proc guide_share {block layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]

  # Collect each net's guide spans by gcell row or column
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[$guide getLayer] eq $layer} {
        set box [$guide getBox]
        if {$vertical} {
          lappend boxes [list [$net getId] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } else {
          lappend boxes [list [$net getId] [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  if {![llength $boxes]} {
    return {0.0 0.0}
  }
  set gcell_grid [$block getGCellGrid]
  set grid [expr {$gcell_grid eq "NULL" ? {} : [$gcell_grid [expr {$vertical ? "getGridX" : "getGridY"}]]}]
  if {[llength $grid] < 2} {
    error "grt_layer_rc: no gcell grid in the block"
  }
  set step [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set spans {}
  foreach box $boxes {
    lassign $box net across_low across_high low high
    for {set track $across_low} {$track < $across_high} {incr track $step} {
      dict lappend spans $track [list $net $low $high]
    }
  }

  # Sweep each gcell row or column, counting the distinct nets over each stretch
  set total 0
  set alone 0
  dict for {track list} $spans {
    set events {}
    foreach span $list {
      lassign $span net low high
      lappend events [list $low $net 1] [list $high $net -1]
    }
    set present {}
    set last {}
    foreach event [lsort -integer -index 0 $events] {
      lassign $event position net change
      set count [dict size $present]
      if {$last ne {} && $count} {
        set stretch [expr {$position - $last}]
        incr total [expr {$count * $stretch}]
        if {$count == 1} {
          incr alone $stretch
        }
      }
      dict incr present $net $change
      if {[dict get $present $net] == 0} {
        dict unset present $net
      }
      set last $position
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {$total / double($dbu)}] [expr {$total ? 1.0 - $alone / double($total) : 0.0}]]
}

# Write the layer RC file with the share-following layers set from this route
proc write_share_layer_rc {block layer_rc_file target} {
  global share_rc
  set stream [open $layer_rc_file]
  set committed [split [string trimright [read $stream]] \n]
  close $stream
  set caps {}
  foreach layer_name $share_rc(layers) {
    lassign [guide_share $block $layer_name] guide_length sharing

    # Keep the committed value on a layer without guides, since no share can be told there
    if {$guide_length == 0} {
      puts "grt_layer_rc: $layer_name has no guides and keeps the value of $layer_rc_file"
      continue
    }
    set share [expr {$share_rc($layer_name,scale) * $sharing}]
    set cap [expr {$share_rc($layer_name,open) + $share_rc($layer_name,paired) * $share}]
    dict set caps $layer_name $cap
    puts [format "grt_layer_rc: %s guides %.1f um, %.1f%% sharing a gcell, neighbour share %.1f%%, %.4f fF/um" \
      $layer_name $guide_length [expr {100 * $sharing}] [expr {100 * $share}] $cap]
  }
  set stream [open $target w]
  set changed [expr {[dict size $caps] ? "with [join [dict keys $caps] {, }] from the global route's neighbour share" : "unchanged"}]
  puts $stream "# Written by scripts/rc_correlation/grt_layer_rc.tcl from $layer_rc_file, $changed"
  foreach line $committed {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)} $line -> layer_name] && [dict exists $caps $layer_name]} {
      set line [regsub {(-capacitance\s+)\S+} $line "\\1[format %.5E [dict get $caps $layer_name]]"]
    }
    puts $stream $line
  }
  close $stream
  puts "grt_layer_rc: wrote $target"
}

# Run on a saved global-route database
if {[info exists ::env(RC_GRT_DB)]} {
  read_db $::env(RC_GRT_DB)
  write_share_layer_rc [ord::get_db_block] $::env(RC_LAYER_RC) $::env(RC_GRT_OUT)
}
