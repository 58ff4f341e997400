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

# Collect the scan flops by clock domain
# A synchronizer's first stage travels with its second stage, so that it feeds
# only that stage in the chain too and no chain ends on it.
set units(clk) {}
set units(hclk) {}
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
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk hclk}} {
    error "scan: $name is clocked from '$root', not from clk or hclk"
  }
  lassign [$inst getLocation] x y
  lappend units($root) [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}
dict for {prefix first} $first_stages {
  set second [$block findInst ${prefix}.q_reg]
  if {$second eq "NULL"} {
    error "scan: [$first getName] has no second stage"
  }
  foreach side {clk hclk} {
    set index [lsearch -exact -index 2 $units($side) $second]
    if {$index >= 0} {
      lset units($side) $index 2 [list $first $second]
    }
  }
}

# Order a band of units east along its lower half and back west along its upper half
# Each half runs up and down columns of one strap pitch, so that consecutive flops
# stay within a few microns of each other and both chain ends lie at the west edge.
proc band_order {band column_width} {
  set band [lsort -real -index 1 $band]
  set half [expr {[llength $band] / 2}]
  set order {}
  foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {east west} {
    set columns {}
    foreach unit $part {
      dict lappend columns [expr {int([lindex $unit 0] / $column_width)}] $unit
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
      set keys [lreverse $keys]
    }
    set upward 1
    foreach key $keys {
      set column [lsort -real -index 1 [dict get $columns $key]]
      if {!$upward} {
        set column [lreverse $column]
      }
      lappend order {*}$column
      set upward [expr {!$upward}]
    }
  }
  return $order
}

# Split the core clock's flops into seven bands by height, one chain each
set chains {}
set clk_units [lsort -real -index 1 $units(clk)]
set count [llength $clk_units]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [band_order [lrange $clk_units $first $last] $scan_column_width]
}
lappend chains [band_order $units(hclk) $scan_column_width]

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
for {set chain 0} {$chain < 8} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set net $in_net
  set length 0
  foreach unit [lindex $chains $chain] {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      puts $stream "$chain $length [$inst getName]"
      incr length
    }
  }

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
  puts "scan: chain $chain has $length flops, from scan_in\[$chain\] to scan_out\[$chain\]"
}
close $stream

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
