# Scan link hold count
set stage_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/mipgen/5_1_tree.odb"}]
set mode [expr {[info exists ::env(SCAN_HOLD_MODE)] ? $::env(SCAN_HOLD_MODE) : "func"}]
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $sdc($mode)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Free the test controls, as the tree stage's repair does
unset_case_analysis [get_ports {scan_en scan_mode}]

# Hold SE on the scan flops alone in shift mode
# With scan_en held at 1, OpenSTA passes no edge through the clock gates and
# times only the ungated registers. Holding SE at the flops leaves the gates
# free. The port budgets still count from the mean arrival that the SDC found
# over the ungated registers, so scan port paths are read pessimistically.
if {$mode eq "shift"} {
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $enables
  puts "scan_hold: SE held at 1 on [llength $enables] scan flops"
}
puts "scan_hold: $stage_input in $mode mode, placement estimate"

# Count the cells, taps and fill aside
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne $tap_cell && ![string match FILLER* [$master getName]]} {
    incr cells
  }
}
puts "scan_hold: $cells cells"

# Report worst and total slack
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "scan_hold: %s WNS %.2f ps, TNS %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
}

# Count hold endpoints under zero and under the repair margins
set margins [list 0 15 $hold_margin_ps(cts)]
foreach limit $margins {
  set endpoints 0
  set scan_inputs 0
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$limit - 0.001}] -group_path_count 1000000 -endpoint_path_count 1] {
    incr endpoints
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port] && [string match */SI [get_full_name $pin]]} {
      incr scan_inputs
    }
  }
  puts "scan_hold: $endpoints hold endpoints under $limit ps, $scan_inputs of them on SI"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back through the tree to its tap, gate copy and leaf
# The tap is a column tap of the trunk or the root of a one-tree clock, and
# the copy is the nearest clock gate, a column's ungated buffer, or else the
# tap. The leaf is the cell that drives the pin.
proc clock_branch {inst} {
  global clock_branches stage_input
  set start [[$inst findITerm CLK] getNet]
  if {$start eq "NULL"} {
    error "scan_hold: [$inst getName] has no clock net"
  }
  if {[info exists clock_branches($start)]} {
    return $clock_branches($start)
  }
  set net $start
  set cells {}
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength $cells] > 64} {
      error "scan_hold: the clock of [$inst getName] can't be traced past net [$net getName]"
    }
    set cell [$driver getInst]
    set cells [linsert $cells 0 $cell]
    switch [[$driver getMTerm] getName] {
      Y {set input [$cell findITerm A]}
      GCLK {set input [$cell findITerm CLK]}
      default {
        error "scan_hold: the clock of [$inst getName] comes from [$cell getName]/[[$driver getMTerm] getName], neither a buffer nor a clock gate"
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan_hold: the clock of [$inst getName] stops at [$cell getName], whose input is open"
    }
    set net [$input getNet]
  }
  set port [[lindex [$net getBTerms] 0] getName]
  set tap ""
  set copy ""
  foreach cell $cells {
    set name [$cell getName]
    if {[regexp "^[string map {. \\.} $port]_(tap_\\d+|root)\$" $name]} {
      set tap $name
      set copy ""
    }
    if {[$cell findITerm GCLK] ne "NULL" || [string match *_ungated $name]} {
      set copy $name
    }
  }
  if {$tap eq ""} {
    error "scan_hold: [$inst getName] has no tap of $port on its clock path, so $stage_input holds no built tree"
  }
  if {$copy eq ""} {
    set copy $tap
  }
  set clock_branches($start) [list $tap $copy [[lindex $cells end] getName]]
  return $clock_branches($start)
}

# Find the flop or port behind a scan input, through buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan_hold: [[$iterm getInst] getName]/SI is fed by neither a flop nor a port"
}

# Sort the scan links by the deepest branch that their flops share
# A link's slack is the hold slack at its SI pin, which only the link's
# launching flop feeds.
set classes {leaf leaves copies taps}
array set class_name {leaf "one leaf" leaves "leaves of one copy" copies "copies of one tap" taps "across taps"}
foreach class $classes {
  set links($class) 0
  set worst_slack($class) ""
  set negative($class) 0.0
  foreach margin $margins {
    set under($class,$margin) 0
  }
}
set worst_port ""
set untimed 0
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input eq "NULL"} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    incr untimed
    continue
  }
  lassign [scan_source $input] kind source
  if {$kind eq "port"} {
    if {$worst_port eq "" || $slack < $worst_port} {
      set worst_port $slack
    }
    continue
  }
  lassign [clock_branch $source] tap0 copy0 leaf0
  lassign [clock_branch $inst] tap1 copy1 leaf1
  if {$tap0 ne $tap1} {
    set class taps
  } elseif {$copy0 ne $copy1} {
    set class copies
  } elseif {$leaf0 ne $leaf1} {
    set class leaves
  } else {
    set class leaf
  }
  incr links($class)
  if {$worst_slack($class) eq "" || $slack < $worst_slack($class)} {
    set worst_slack($class) $slack
  }
  if {$slack < 0} {
    set negative($class) [expr {$negative($class) + $slack}]
  }
  foreach margin $margins {
    if {$slack < $margin} {
      incr under($class,$margin)
    }
  }
}
if {$untimed} {
  error "scan_hold: $untimed SI pins have no hold slack"
}
if {$worst_port eq ""} {
  error "scan_hold: no timed SI pin is fed from a scan port"
}

# Print the table of scan links by branch
puts [format "scan_hold: %-20s %6s %9s %9s %7s %7s %7s" "links" count worst_ps tns_ps "<0" "<15" "<$hold_margin_ps(cts)"]
set total 0
foreach class $classes {
  incr total $links($class)
  set worst_text -
  if {$worst_slack($class) ne ""} {
    set worst_text [format %.2f $worst_slack($class)]
  }
  puts [format "scan_hold: %-20s %6d %9s %9.1f %7d %7d %7d" $class_name($class) $links($class) $worst_text $negative($class) \
    {*}[lmap margin $margins {set under($class,$margin)}]]
}
puts [format "scan_hold: %d scan links, worst SI hold slack from a scan port %.2f ps" $total $worst_port]
