# Flow checks that stop a stage

# Read an SDC and stop on any name that matches nothing
proc read_constraints {file} {
  tee -quiet -variable log [list read_sdc $file]
  puts $log
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
  if {[llength $unmatched]} {
    error "$file: [llength $unmatched] names match nothing"
  }
  puts "check: $file read, every name matched"
}

# Stop on an unconstrained endpoint or an unclocked register
# Scan inputs that nothing drives yet wait for stitching and are only counted.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set stream [open $report]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set findings {}
  set unstitched 0
  foreach line $lines {
    set name [string trim $line]
    if {[string match */SI $name]} {
      set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $name]]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr unstitched
        continue
      }
    }
    if {![string match "Warning: There are *" $line]} {
      lappend findings $line
    }
  }
  if {$unstitched} {
    puts "check: $unstitched scan inputs are unconstrained until the chains are stitched"
  }
  if {[llength $findings]} {
    puts [join [lrange $findings 0 19] \n]
    error "constraints are incomplete, [llength $findings] findings in $report"
  }
  puts "check: every endpoint constrained"
}

# Stop on a macro that is unplaced, off the core, overlapping or turned
proc check_macros {allowed_orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni $allowed_orientations} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros placed, fixed and clear of each other"
}

# Stop on a supply that does not reach every instance
# Before placement only the grid itself is judged, since cells are not on rows yet.
proc check_supplies {nets {scope placed}} {
  set options [expr {$scope eq "grid" ? "-floorplanning" : ""}]
  foreach net $nets {
    if {[catch { check_power_grid -net $net -error_file $::report_dir/supply_$net.rpt {*}$options } message]} {
      error "supply $net is not connected: $message"
    }
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are left unconnected"
  }
  if {$scope eq "grid"} {
    puts "check: grid of [join $nets { and }] connected, every supply pin on its net"
  } else {
    puts "check: supplies [join $nets { and }] reach every instance"
  }
}

# Write the stage's figures and stop if SLVT is over its share
proc stage_summary {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set hold_buffers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getName] eq $::tap_cell || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_buffers
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set slacks {}
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    lappend slacks [expr {abs($slack) > 1e6 ? "none" : [format %.1f $slack]}]
  }
  set figures [dict create \
    stage $stage \
    wns_ps [lindex $slacks 0] \
    tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_ps [lindex $slacks 1] \
    cells $cells \
    hold_buffers $hold_buffers \
    cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]
  foreach {key check} {slew_violations max_slew cap_violations max_capacitance} {
    dict set figures $key [sta::${check}_violation_count]
  }
  dict set figures setup_target_ps $::setup_slack_target
  dict set figures setup_target [expr {[lindex $slacks 0] ne "none" && [lindex $slacks 0] < $::setup_slack_target ? "missed" : "met"}]
  set stream [open $::report_dir/${stage}_summary.txt w]
  dict for {key value} $figures {
    puts $stream "$key $value"
    puts "summary: $key $value"
  }
  close $stream
  if {$cells && $slvt > $::slvt_share_limit * $cells} {
    error "SLVT cells are [dict get $figures slvt_pct]% of the cells, above [expr {100 * $::slvt_share_limit}]%"
  }
}

# Area of every cell and macro in um2
proc design_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Count the markers in a detailed-route report
proc count_route_violations {report} {
  if {![file exists $report]} {
    error "$report is missing"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Add a buffer by database edits, between a source net and some of its loads
# Used where the resizer's insert_buffer cannot serve: on a tree's nets before
# the constraints are read again, and on nets edited since the last estimate.
proc add_buffer {master_name inst_name net_name x y source_net loads {sig_type SIGNAL}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "add_buffer: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    error "add_buffer: $inst_name exists already"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  if {$net eq "NULL"} {
    error "add_buffer: net $net_name exists already"
  }
  $net setSigType $sig_type
  foreach iterm $loads {
    $iterm connect $net
  }
  [$inst findITerm A] connect $source_net
  [$inst findITerm Y] connect $net
  return $inst
}

# A cell's name without its Vt flavour, and in another flavour
proc cell_footprint {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} name
  return $name
}
proc vt_master {master_name vt} {
  if {![regsub {_ASAP7_75t_[A-Z]+$} $master_name "_ASAP7_75t_$vt" name]} {
    error "vt_master: $master_name has no Vt flavour in its name"
  }
  return $name
}

# Pins over a slew, load or fanout limit
proc limit_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the registers on port paths, by clock
# A register is on a port path when a timed path starts at a data port and
# ends at it, or starts at it and ends at a data port (scan inputs and
# outputs included). Clock ports are not data ports. Up to 1,000 paths are
# read into each output, and an output that reaches the bound is an error; on
# run signoff-05's global-route layout the most was 573, into ahb_hrdata[6].
proc port_register_clock_pins {clock_ports} {
  set ports {}
  foreach port [get_ports *] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
      lappend ports $port
    }
  }
  set cells {}
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set bound 1000
  set counts {}
  foreach path [find_timing_paths -to $ports -path_delay max -group_path_count 1000000 -endpoint_path_count $bound -unique_paths_to_endpoint] {
    dict incr counts [get_full_name [get_property $path endpoint]]
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  dict for {port count} $counts {
    if {$count >= $bound} {
      error "port_register_clock_pins: $count paths into $port reach the bound of $bound, so registers may be missed"
    }
  }
  set pins {}
  foreach name [dict keys $cells] {
    foreach pin [get_pins -quiet $name/* -filter "is_register_clock == 1"] {
      foreach clock [get_property $pin clocks] {
        dict lappend pins [get_full_name $clock] $pin
      }
    }
  }
  return $pins
}

# Mean late clock arrival over a clock's register clock pins, in ps
# Clock gates and macros are left out: the mean is that of the registers.
# The SDC's mean_clock_arrival (sign-off's helper for the port budgets) is not
# used here: on run signoff-04's layout at the slow corner it gave 420.6 ps,
# against 451.7 ps for the mean of the register arrivals read below, so an
# offset takes both figures from this one measure.
proc register_mean_arrival {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq $clock_name} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    error "register_mean_arrival: no register is clocked by $clock_name"
  }
  return [expr {$sum / $count}]
}

# Port registers furthest from their clock's mean arrival
# Returns {clock pin offset_ps} (pin as a timing object) for each register whose late arrival stands
# more than its clock's target from the mean, the furthest first.
proc port_skew_misses {port_pins targets} {
  set misses {}
  dict for {clock pins} $port_pins {
    set mean [register_mean_arrival $clock]
    set target [dict get $targets $clock]
    foreach pin $pins {
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {abs($offset) > $target} {
        lappend misses [list [expr {abs($offset)}] $clock $pin $offset]
      }
    }
  }
  set sorted {}
  foreach miss [lsort -real -decreasing -index 0 $misses] {
    lappend sorted [lrange $miss 1 end]
  }
  return $sorted
}

# Bring port registers nearer their clock's mean arrival by Vt swaps
# The cell that drives each missing register's clock pin moves one Vt step:
# faster for a late register, slower for an early one. A swap keeps the
# footprint, pins and wires. Up to three rounds; what is left is returned.
proc mend_port_skew {port_pins targets} {
  set db [ord::get_db]
  set faster {R L L SL}
  set slower {SL L L R}
  for {set round 1} {$round <= 3} {incr round} {
    set misses [port_skew_misses $port_pins $targets]
    if {$misses eq {}} {
      break
    }
    set swapped {}
    foreach miss $misses {
      lassign $miss clock pin offset
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set name [$inst getName]
      if {[dict exists $swapped $name]} {
        continue
      }
      set old [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_([A-Z]+)$} $old -> vt]} {
        continue
      }
      set steps [expr {$offset > 0 ? $faster : $slower}]
      if {![dict exists $steps $vt]} {
        continue
      }
      set master [$db findMaster [vt_master $old [dict get $steps $vt]]]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      dict set swapped $name 1
      puts "port skew: [get_full_name $pin] [format %+.1f $offset] ps from the mean of $clock, its clock driver $name from $old to [$master getName]"
    }
    if {$swapped eq {}} {
      break
    }
  }
  return [port_skew_misses $port_pins $targets]
}

# A port skew miss in words
proc port_skew_text {miss} {
  lassign $miss clock pin offset
  return "[get_full_name $pin] [format %+.1f $offset] ps from the mean of $clock"
}

# Port skew targets by clock: the specification's share of the period or
# its floor, whichever is larger, less the flow's margin
proc port_skew_targets {} {
  set targets {}
  foreach clock [get_clocks *] {
    set limit [expr {max($::port_skew_share * [get_property $clock period], $::port_skew_floor)}]
    dict set targets [get_full_name $clock] [expr {$limit - $::port_skew_margin}]
  }
  return $targets
}

# Register clock pins by late slew, the slowest first
# Returns {slew_ps pin} for each register clock pin (clock gates included,
# macros aside), pin as a timing object. Slew is the worst over the loaded
# corners, so the slow corner's.
proc register_clock_slews {} {
  set rows {}
  foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock == 1"] {
    lappend rows [list [get_property $pin slew_max] $pin]
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# Clock nets with a register clock pin over a slew target
# Returns {net slew_ps pin} (net as a database object, pin its slowest
# register clock pin) for each such net, the slowest first.
proc clock_nets_over_slew {target} {
  set seen {}
  set nets {}
  foreach row [register_clock_slews] {
    lassign $row slew pin
    if {$slew <= $target} {
      break
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend nets [list $net $slew $pin]
  }
  return $nets
}

# Register clock pins far from their net's driver, in groups
# Pins (clock gates, clock buffers and macros aside) more than reach um
# (Manhattan) from the driver are grouped, the farthest first, each group
# within reach of its first pin. Returns a list of groups of {iterm x y}.
proc far_register_groups {net reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return {}
  }
  lassign [$driver getAvgXY] found dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master getName] in $::clock_buffers || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    if {$distance > $reach} {
      lappend far [list $distance $iterm $x $y]
    }
  }
  set groups {}
  set far [lsort -real -decreasing -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] distance seed sx sy
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry distance iterm x y
      if {(abs($x - $sx) + abs($y - $sy)) / double($dbu) <= $reach} {
        lappend group [list $iterm $x $y]
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set far $rest
  }
  return $groups
}

# Report the slowest register clock pins and how many stand over the tree's target
proc report_register_clock_slews {count report} {
  set rows [register_clock_slews]
  if {$rows eq {}} {
    error "report_register_clock_slews: no register clock pin"
  }
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $::tree_clock_slew_target} {
      incr over
    }
  }
  set stream [open $report w]
  puts $stream "Register clock pin slew, worst of the loaded corners (ps); target $::tree_clock_slew_target"
  puts $stream "[llength $rows] pins, $over over the target"
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    puts $stream [format "%8.1f  %s" [lindex $row 0] [get_full_name [lindex $row 1]]]
  }
  close $stream
  puts "clock slew: worst register clock pin [format %.1f [lindex $rows 0 0]] ps at [get_full_name [lindex $rows 0 1]], $over of [llength $rows] over $::tree_clock_slew_target ps"
}

# The ports that the clocks start from, each once, in the clocks' order
proc clock_source_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {$name in $ports} {
        continue
      }
      if {![llength [get_ports -quiet $name]]} {
        error "clock_source_ports: clock source $name is not a port"
      }
      lappend ports $name
    }
  }
  return $ports
}

# Swap the drivers of pins over a slew, load or fanout limit to the fastest Vt
# Pins are those that limit_misses returned.
proc swap_limit_drivers {stage pins} {
  set drivers {}
  foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  dict for {name inst} $drivers {
    set old [[$inst getMaster] getName]
    set fastest [vt_master $old SL]
    set master [[ord::get_db] findMaster $fastest]
    if {$master ne "NULL" && $fastest ne $old} {
      $inst swapMaster $master
      puts "$stage: driver $name from $old to $fastest"
    }
  }
}

# Slew at every pin of the clock trees
# Walks from each clock's source port through buffers, inverters and clock
# gates down to register and macro clock pins. Returns {slew_ps kind pin}
# rows, the slowest first. Kind is port, register, macro, "MASTER input",
# "MASTER output" or "MASTER other"; other marks a cell that the walk can't
# pass, so the caller must treat it as a fault.
proc clock_tree_slews {} {
  set block [ord::get_db_block]
  set rows {}
  set queue {}
  foreach name [clock_source_ports] {
    lappend rows [list [get_property [get_ports $name] slew_max] port $name]
    lappend queue [[$block findBTerm $name] getNet]
  }
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {[$master isBlock]} {
        lappend rows [list $slew macro [get_full_name $pin]]
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
        lappend rows [list $slew "[$master getName] input" [get_full_name $pin]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set output_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
            lappend rows [list [get_property $output_pin slew_max] "[$master getName] output" [get_full_name $output_pin]]
            lappend queue [$output getNet]
          }
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend rows [list $slew register [get_full_name $pin]]
      } else {
        lappend rows [list $slew "[$master getName] other" [get_full_name $pin]]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# Report the slowest pins of the clock trees and the worst of each kind
proc report_clock_tree_slews {count report} {
  set rows [clock_tree_slews]
  set stream [open $report w]
  set worst {}
  foreach row $rows {
    set kind [lindex [lindex $row 1] end]
    if {$kind ni {input output other}} {
      set kind [lindex $row 1]
    }
    if {![dict exists $worst $kind]} {
      dict set worst $kind $row
    }
  }
  dict for {kind row} $worst {
    puts $stream [format "worst %-8s %6.1f ps at %s" $kind [lindex $row 0] [lindex $row 2]]
  }
  puts $stream ""
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    puts $stream [format "%6.1f  %-28s %s" {*}$row]
  }
  close $stream
  puts "check: [llength $rows] clock tree pins, slowest [format %.1f [lindex $rows 0 0]] ps at [lindex $rows 0 2]"
}

# Trunk tap above a clock pin
# Walks back through the tree's buffers and gate copies. Returns the name of
# the first trunk tap (PORT_tap_N), or of the port net where the clock has no
# trunk.
proc clock_tap_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[regexp {_tap_\d+$} [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return [$inst getName]
    }
  }
}

# Clock pins of the scan flops whose chain link comes from under another trunk tap
# The link's data side is followed back through buffers (hold buffers among
# them) to the flop that launches it.
proc cross_tap_scan_captures {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SI]
    set clock [$inst findITerm CLK]
    if {$scan_in eq "NULL" || $clock eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set net [$scan_in getNet]
    set launch ""
    for {set depth 0} {$depth < 16 && $launch eq ""} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
          break
        }
      }
      if {$driver eq ""} {
        break
      }
      set source [$driver getInst]
      if {[$source findITerm CLK] ne "NULL"} {
        set launch $source
      } elseif {[string match BUF* [[$source getMaster] getName]] && [[$source findITerm A] getNet] ne "NULL"} {
        set net [[$source findITerm A] getNet]
      } else {
        break
      }
    }
    if {$launch eq ""} {
      continue
    }
    if {[clock_tap_of [$launch findITerm CLK]] ne [clock_tap_of $clock]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

# A clock's hold uncertainty as the constraints set it
proc sdc_hold_uncertainty {sdc_file clock} {
  set stream [open $sdc_file]
  set text [read $stream]
  close $stream
  if {![regexp "set_clock_uncertainty\\s+-hold\\s+(\\S+)\\s+\\\[get_clocks $clock\\\]" $text -> uncertainty]} {
    error "no hold uncertainty for $clock in $sdc_file"
  }
  return $uncertainty
}

# Raise the hold uncertainty of the cross-tap scan captures by extra ps
# Each clock pin keeps its own clock's uncertainty as the base. Returns the pins.
# The pins are grouped by clock first, because each change of uncertainty
# sends the next clock query through a new clock search.
proc hold_cross_tap_links {sdc_file extra} {
  set pins [cross_tap_scan_captures]
  set by_clock {}
  foreach pin $pins {
    dict lappend by_clock [get_full_name [lindex [get_property $pin clocks] 0]] $pin
  }
  dict for {clock clock_pins} $by_clock {
    set_clock_uncertainty -hold [expr {[sdc_hold_uncertainty $sdc_file $clock] + $extra}] $clock_pins
  }
  return $pins
}

# Write the registers and macros that the repairs give extra hold margin
# One line per instance: tap_link for a scan capture under another tap than
# its launching flop, macro for an SRAM.
proc write_hold_classes {link_clock_pins path} {
  set stream [open $path w]
  puts $stream "instance\tclass"
  foreach pin $link_clock_pins {
    puts $stream "[get_full_name [get_cells -of_objects $pin]]\ttap_link"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $stream "[$inst getName]\tmacro"
    }
  }
  close $stream
  puts "check: [llength $link_clock_pins] tap links and their macros listed in $path"
}
