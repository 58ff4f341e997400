# Extracted wire RC by layer
set routed_db $::env(RC_DB)
set rules $::env(RC_RULES)
set work $::env(RC_WORK)
set_thread_count [expr {[info exists ::env(RC_THREADS)] ? $::env(RC_THREADS) : 4}]
puts "layer_caps: extracting $routed_db with $rules"
read_db $routed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the cuts the platform's resistance, as sign-off does
foreach {cut ohms} $::env(RC_CUTS) {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# Record the segments of sign-off's own extraction
# An extraction drops the segment that would close a wire loop (a pin reached on two
# paths, for example). Sign-off merges wires into that segment, so it loses their
# capacitance, while the split loses a via or a shorter wire. Extract as sign-off does
# first and keep each net's segments, named by the last shape they hold, so that the
# split can leave out exactly the wires that sign-off leaves out.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set signoff_segments {}
foreach net [$block getNets] {
  foreach rseg [$net getRSegs] {
    dict set signoff_segments [$net getId],[$rseg getShapeId] [$rseg getResistance]
  }
}

# Extract one segment per wire shape
# Sign-off merges segments up to 50 ohm, which can join shapes of two layers into one
# segment. With merging off, each segment's capacitance (ground and coupling, the latter
# counted on both nets as in the SPEF totals) belongs to exactly one shape, whose layer is
# known. Net totals are unchanged apart from the wires left out below, and the caller
# checks them against sign-off's SPEF.
extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res

# Tables by layer and kind of net
proc add {sums key value} {
  upvar $sums table
  dict set table $key [expr {[dict exists $table $key] ? [dict get $table $key] + $value : $value}]
}
set decoder [odb::dbWireDecoder]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set nets_file [open $work/net_caps.tsv w]
puts $nets_file "net\tkind\tcap_ff\tres_ohm"

# Write every wire segment too, for the layer RC fit
set segments_file ""
if {[info exists ::env(RC_SEGMENTS)]} {
  set segments_file [open $::env(RC_SEGMENTS) w]
  puts $segments_file "net\tlayer\tx0\ty0\tx1\ty1\tcap_ff\tres_ohm"
  set pitches_file [open $::env(RC_SEGMENTS).pitch w]
  puts $pitches_file "layer\tpitch"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $pitches_file "[$layer getName]\t[$layer getPitch]"
    }
  }
  close $pitches_file
}
set tolerance 0.01
set unmatched 0
set routed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend routed_nets $net
  }
}

# Match every segment of sign-off to the split segments it spans
# Walk up from the split segment of the naming shape until the resistance adds up to
# sign-off's. Split segments that no walk reaches lie on wires that sign-off dropped.
set left_out {}
foreach net $routed_nets {
  set id [$net getId]
  set rsegs [$net getRSegs]
  array unset feeding
  array unset kept
  foreach rseg $rsegs {
    set feeding([$rseg getTargetNode]) $rseg
  }
  foreach rseg $rsegs {
    set key $id,[$rseg getShapeId]
    if {![dict exists $signoff_segments $key]} {
      continue
    }
    set target [dict get $signoff_segments $key]
    set sum [$rseg getResistance]
    set kept([$rseg getId]) 1
    while {$sum < $target - $tolerance && [info exists feeding([$rseg getSourceNode])]} {
      set rseg $feeding([$rseg getSourceNode])
      if {[dict exists $signoff_segments $id,[$rseg getShapeId]] || [info exists kept([$rseg getId])]} {
        break
      }
      set kept([$rseg getId]) 1
      set sum [expr {$sum + [$rseg getResistance]}]
    }
    if {abs($sum - $target) > $tolerance} {
      incr unmatched
      puts "layer_caps: [$net getName] segment of shape [lindex [split $key ,] 1] is [format %.3f $target] ohm in sign-off, [format %.3f $sum] ohm in the split"
    }
  }
  foreach rseg $rsegs {
    if {![info exists kept([$rseg getId])]} {
      dict set left_out [$rseg getId] $rseg
    }
  }
}

# Take the coupling to a left-out wire off the neighbour's segment too
# Sign-off loses both sides of that coupling with the wire, while the split still
# holds the neighbour's side. In run signoff-08 this put net coarse[31] 0.051 fF
# and tail_write_data[213] 0.044 fF over sign-off.
set coupling_off {}
set coupling_off_nets {}
dict for {rseg_id rseg} $left_out {
  set node [$rseg getTargetCapNode]
  foreach coupling [$node getCCSegs] {
    set other [$coupling getSourceCapNode]
    if {[$other getId] == [$node getId]} {
      set other [$coupling getTargetCapNode]
    }
    foreach neighbour [[$other getNet] getRSegs] {
      if {[$neighbour getTargetNode] == [$other getId] && ![dict exists $left_out [$neighbour getId]]} {
        set cap [$coupling getCapacitance 0]
        add coupling_off [$neighbour getId] $cap
        add coupling_off_nets [[$other getNet] getName] $cap
      }
    }
  }
}

# Sum length, capacitance and resistance by layer and kind of net
set extracted 0
set dropped_caps {}
set dropped_counts {}
set length {}
set caps {}
set resistances {}
set counts {}
foreach net $routed_nets {
  set wire [$net getWire]
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]

  # Centre-line length of every drawn segment, the measure sign-off's routing figures use
  # Extraction has reordered the wire into a tree, so a branch starts at a junction point.
  $decoder begin $wire
  set last {}
  set drawn 1
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $point_ops} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$drawn && $last ne {}} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        add length "[[$decoder getLayer] getName],$kind" $step
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$op in $path_ops} {
      set last {}
      set drawn [expr {$op != $odb::dbWireDecoder_VWIRE}]
    }
  }

  # Capacitance and resistance of each segment, on its shape's layer
  set net_cap 0.0
  set net_res 0.0
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    set cap [$rseg getCapacitance 0 1.0]
    set res [$rseg getResistance]
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set key "[[$via getBottomLayer] getName]/[[$via getTopLayer] getName],$kind"
    } else {
      set key "[[$shape getTechLayer] getName],$kind"
    }
    if {[dict exists $left_out [$rseg getId]]} {
      add dropped_caps $key $cap
      dict incr dropped_counts $key
      continue
    }
    if {[dict exists $coupling_off [$rseg getId]]} {
      set cap [expr {$cap - [dict get $coupling_off [$rseg getId]]}]
    }
    if {![$shape isVia] && $segments_file ne ""} {
      puts $segments_file "$extracted\t[[$shape getTechLayer] getName]\t[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]\t[format %.6g $cap]\t[format %.6g $res]"
    }
    dict incr counts $key
    add caps $key $cap
    add resistances $key $res
    set net_cap [expr {$net_cap + $cap}]
    set net_res [expr {$net_res + $res}]
  }
  puts $nets_file "[$net getName]\t$kind\t[format %.6g $net_cap]\t[format %.6g $net_res]"
  incr extracted
}
close $nets_file
if {$segments_file ne ""} {
  close $segments_file
}

# Write the sums
set layers_file [open $work/layer_caps.tsv w]
puts $layers_file "layer\tkind\tlength_um\tcap_ff\tres_ohm\tsegments"
foreach key [lsort -unique [concat [dict keys $length] [dict keys $caps]]] {
  lassign [split $key ,] layer kind
  set microns [expr {[dict exists $length $key] ? [dict get $length $key] / double($dbu) : 0.0}]
  set cap [expr {[dict exists $caps $key] ? [dict get $caps $key] : 0.0}]
  set res [expr {[dict exists $resistances $key] ? [dict get $resistances $key] : 0.0}]
  set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
  puts $layers_file "$layer\t$kind\t[format %.4f $microns]\t[format %.6g $cap]\t[format %.6g $res]\t$count"
}
close $layers_file
# Name the wires left out, and fail if a segment of sign-off has no match
foreach key [lsort [dict keys $dropped_caps]] {
  puts "layer_caps: left out as sign-off does, $key: [dict get $dropped_counts $key] segments, [format %.4f [dict get $dropped_caps $key]] fF"
}
set coupling_total 0.0
dict for {name cap} $coupling_off_nets {
  set coupling_total [expr {$coupling_total + $cap}]
}
puts "layer_caps: coupling to left-out wires taken off [dict size $coupling_off_nets] nets, [format %.4f $coupling_total] fF"
foreach {name cap} [lrange [lsort -real -decreasing -stride 2 -index 1 $coupling_off_nets] 0 9] {
  puts "layer_caps:   $name [format %.4f $cap] fF"
}
if {$unmatched} {
  puts "layer_caps: $unmatched segments of sign-off have no match in the split"
  exit 1
}
puts "layer_caps: $extracted nets written to $work/layer_caps.tsv and $work/net_caps.tsv"
