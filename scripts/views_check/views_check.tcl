# Hand-off view read-back
source flow/settings.tcl

set corner $::env(VIEWS_CORNER)
set view_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "build/checks/views-check"}]/$corner
if {[info exists ::env(VIEWS_SETUP)]} {
  set setup_script $::env(VIEWS_SETUP)
}
set limits_file [expr {[info exists ::env(VIEWS_LIMITS)] ? $::env(VIEWS_LIMITS) : "signoff/mipgen.limits.toml"}]
set misses {}
set notes {}
file mkdir $work

proc miss {text} {
  lappend ::misses $text
  puts "views-check: miss: $text"
}

proc note {text} {
  lappend ::notes $text
  puts "views-check: note: $text"
}

proc fail_now {text} {
  puts "views-check: $text"
  puts "FAIL views-check $::corner"
  exit 1
}

# Take the 4:1 die outline in um (Physical design guide, Floorplan)
set outline {406.08 101.52}
if {[info exists ::env(VIEWS_OUTLINE)]} {
  set outline $::env(VIEWS_OUTLINE)
}

# Give each port its edge (Physical design guide, Floorplan)
set edge_rules {
  north {m_axi_*}
  west  {ahb_* irq clk hclk rst_n hresetn scan_*}
}

# Read the limits file
# Only the clock and port tables are kept. Any line that this reader does not
# know stops the check, so a changed file is never read half.
proc toml_value {text} {
  set text [string trim $text]
  if {[regexp {^\[(.*)\]$} $text -> body]} {
    set items {}
    foreach item [split $body ,] {
      set item [string trim $item]
      if {$item eq ""} continue
      lappend items [toml_value $item]
    }
    return $items
  }
  if {[regexp {^"([^"]*)"$} $text -> body]} {
    return $body
  }
  if {[string is double -strict $text]} {
    return $text
  }
  error "unparsed value '$text'"
}

proc read_limits {path} {
  set records {}
  set table ""
  set record {}
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  foreach line $lines {
    regsub {\s+#.*$} $line "" line
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {[regexp {^\[\[([\w.]+)\]\]$} $line -> name] || [regexp {^\[([\w.]+)\]$} $line -> name]} {
      if {$table ne "" && [dict size $record]} { lappend records [list $table $record] }
      set table $name
      set record {}
      continue
    }
    if {[regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      if {[catch {dict set record $key [toml_value $value]} message]} {
        error "$path: $message in '$line'"
      }
      continue
    }
    error "$path: unparsed line '$line'"
  }
  if {$table ne "" && [dict size $record]} { lappend records [list $table $record] }
  return $records
}

if {[catch {read_limits $limits_file} limits]} {
  fail_now $limits
}

# Pick the clocks and port budgets of function mode
foreach entry $limits {
  lassign $entry table record
  if {$table eq "timing.clock"} {
    set name [dict get $record name]
    if {[dict exists $record period_ns] && "func" in [dict get $record modes]} {
      set period_ps($name) [expr {1000.0 * [dict get $record period_ns]}]
    }
    if {[dict exists $record uncertainty_ns]} {
      lassign [dict get $record uncertainty_ns] hold setup
      set uncertainty_ps($name) [list [expr {1000.0 * $hold}] [expr {1000.0 * $setup}]]
    }
  }
  if {$table eq "timing.port"} {
    set key [join [dict get $record name] ,]
    if {[dict exists $record input_ns]} {
      set input_ps($key) [lmap value [dict get $record input_ns] {expr {1000.0 * $value}}]
      set output_ps($key) [lmap value [dict get $record output_ns] {expr {1000.0 * $value}}]
    }
    if {[dict exists $record driver]} {
      set port_driver [dict get $record driver]
      set port_load [dict get $record load_ff]
    }
  }
}
foreach name {clk hclk} {
  if {![info exists period_ps($name)] || ![info exists uncertainty_ps($name)]} {
    fail_now "$limits_file gives no function-mode period or uncertainty for $name"
  }
}
foreach key {m_axi_* ahb_*,irq} {
  if {![info exists input_ps($key)]} {
    fail_now "$limits_file gives no port budget for $key"
  }
}
if {![info exists port_driver]} {
  fail_now "$limits_file gives no port driver and load"
}

# Group the ports by clock and budget
# Each group is a name, a clock, ports, input and output budgets {min max} in ps and a source.
# The limits file does not name the clock of a port. The clocks, the scan
# ports and hresetn follow constraints/interface.sdc, and the scan ports take
# the budgets of their chain's clock there.
set core_scan_inputs [lmap i {0 1 2 3 4 5 6} {string cat "scan_in\[$i\]"}]
set core_scan_outputs [lmap i {0 1 2 3 4 5 6} {string cat "scan_out\[$i\]"}]
set port_groups [list \
  [list axi clk {m_axi_*} $input_ps(m_axi_*) $output_ps(m_axi_*) "$limits_file timing.port m_axi_*, clock from constraints/interface.sdc"] \
  [list ahb hclk {ahb_* irq} $input_ps(ahb_*,irq) $output_ps(ahb_*,irq) "$limits_file timing.port ahb_*/irq, clock from constraints/interface.sdc"] \
  [list hresetn hclk {hresetn} $input_ps(ahb_*,irq) {} "AHB-Lite input budget, constraints/interface.sdc"] \
  [list scan_clk clk [concat $core_scan_inputs $core_scan_outputs] $input_ps(m_axi_*) $output_ps(m_axi_*) "AXI budgets, constraints/interface.sdc (Scan ports)"] \
  [list scan_hclk hclk {scan_in[7] scan_out[7]} $input_ps(ahb_*,irq) $output_ps(ahb_*,irq) "AHB-Lite budgets, constraints/interface.sdc (Scan ports)"] \
]

# Check the input files
if {![file exists $setup_script]} {
  fail_now "$setup_script is missing (make tech)"
}
source $setup_script
source $suppress_script
set block_lef $view_dir/$design.lef
set block_lib $view_dir/${design}_$corner.lib
set block_sdc $view_dir/${design}_func.sdc
set shift_sdc $view_dir/${design}_shift.sdc
set block_netlist $view_dir/$design.v
foreach path [concat [list $tech_lef $block_lef $block_lib $block_sdc $shift_sdc $block_netlist] $cell_lefs $libs($corner)] {
  if {![file exists $path]} {
    fail_now "$path is missing"
  }
}
puts "views-check: $corner corner, views from [file normalize $view_dir]"
puts "views-check: read [file tail $tech_lef], [file tail $block_lef], [file tail $block_lib], [file tail $block_sdc], [file tail $shift_sdc], [file tail $block_netlist]"

# Read the technology, the abstract and the timing views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $block_lef
foreach lib $libs($corner) {
  read_liberty $lib
}
read_liberty $block_lib

set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  fail_now "$block_lef has no macro $design"
}
set lib_cell [get_lib_cells -quiet */$design]
if {[llength $lib_cell] != 1} {
  fail_now "$block_lib has no cell $design"
}

# Collect the signal pins of the abstract, and compare them with the Liberty pins
set lef_pins {}
set power_pins {}
set supply_types {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend power_pins [$mterm getName]
    dict set supply_types [$mterm getName] [$mterm getSigType]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_pins {}
foreach port [get_lib_pins -of_objects $lib_cell] {
  if {[$port is_bus] || [$port has_members]} continue
  dict set lib_pins [get_property $port name] [get_property $port direction]
}
dict for {name direction} $lef_pins {
  if {![dict exists $lib_pins $name]} {
    miss "$name is in the abstract but not in the Liberty"
  } elseif {[dict get $lib_pins $name] ne $direction} {
    miss "$name is $direction in the abstract but [dict get $lib_pins $name] in the Liberty"
  }
}
dict for {name direction} $lib_pins {
  if {$name in $power_pins} {
    miss "$name is a supply pin of the abstract but a signal $direction of the Liberty model"
  } elseif {![dict exists $lef_pins $name]} {
    miss "$name is in the Liberty but not in the abstract"
  }
}
puts "views-check: [dict size $lef_pins] signal pins in the abstract, [llength $power_pins] supply pins"

# Read the model's supply pins and port limits from its text
# OpenSTA gives neither as a property, so they are read from the file, one
# statement a line as the writer and flow/views_liberty.py put them.
set stream [open $block_lib]
set lib_lines [split [read $stream] \n]
close $stream
set groups {}
set voltage_maps {}
set pg_pins {}
set pin_limits {}
foreach line $lib_lines {
  set text [string trim $line]
  if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> kind name]} {
    lappend groups [list $kind $name]
    continue
  }
  if {$text eq "\}"} {
    set groups [lrange $groups 0 end-1]
    continue
  }
  lassign [lindex $groups end] kind name
  if {[llength $groups] == 1 && [regexp {^voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.]+)\s*\)\s*;$} $text -> supply volts]} {
    dict set voltage_maps $supply $volts
  } elseif {$kind eq "pg_pin" && [regexp {^(pg_type|voltage_name)\s*:\s*"?(\w+)"?\s*;$} $text -> key value]} {
    dict set pg_pins $name $key $value
  } elseif {$kind eq "pin" && [regexp {^(max_transition|max_capacitance|capacitance)\s*:\s*(\S+)\s*;$} $text -> key value]} {
    if {![string is double -strict $value] || $value < 0 || ($value == 0 && $key ne "capacitance")} {
      miss "$name has $key '$value' in the Liberty model"
    } else {
      dict set pin_limits $name $key $value
    }
  }
}
unset lib_lines

# Every supply pin of the abstract must be a pg_pin of its own type
foreach supply $power_pins {
  set wanted [expr {[dict get $supply_types $supply] eq "POWER" ? "primary_power" : "primary_ground"}]
  set port [$lib_cell find_liberty_port $supply]
  if {![dict exists $pg_pins $supply]} {
    miss "$supply is a supply pin of the abstract but has no pg_pin in the Liberty model"
  } elseif {![dict exists $pg_pins $supply pg_type] || [dict get $pg_pins $supply pg_type] ne $wanted} {
    miss "$supply is a pg_pin of the Liberty model without pg_type $wanted"
  } elseif {![dict exists $pg_pins $supply voltage_name] || ![dict exists $voltage_maps [dict get $pg_pins $supply voltage_name]]} {
    miss "$supply is a pg_pin of the Liberty model whose voltage_name has no voltage_map"
  } elseif {$port eq "NULL" || ![$port is_pwr_gnd]} {
    miss "$supply is a pg_pin in the Liberty text, but OpenSTA did not read it as a supply"
  }
}
foreach supply [dict keys $pg_pins] {
  if {$supply ni $power_pins} {
    miss "$supply is a pg_pin of the Liberty model but not a supply pin of the abstract"
  }
}
set supply_text [lmap supply $power_pins {
  expr {[dict exists $pg_pins $supply pg_type] ? "$supply [dict get $pg_pins $supply pg_type]" : "$supply none"}
}]
puts "views-check: supplies of the Liberty model: [join $supply_text {, }]"

# Every input must carry a slew limit, and every output its own capacitance and the limits file's load
set no_limit {}
set transitions {}
set capacitances {}
dict for {name direction} $lef_pins {
  set key [expr {$direction eq "input" ? "max_transition" : "max_capacitance"}]
  if {![dict exists $pin_limits $name $key]} {
    dict lappend no_limit $key $name
    continue
  }
  set value [dict get $pin_limits $name $key]
  if {$direction eq "input"} {
    lappend transitions $value
  } else {
    set own [expr {[dict exists $pin_limits $name capacitance] ? [dict get $pin_limits $name capacitance] : 0.0}]
    if {abs($value - $own - $port_load) > 1e-3} {
      miss [format "%s has max_capacitance %s fF in the Liberty model, not its own %.4f fF and the limits file's %s fF" $name $value $own $port_load]
    } else {
      lappend capacitances $value
    }
  }
}
dict for {key names} $no_limit {
  set count [expr {[llength $names] > 5 ? "[llength $names] pins, first " : ""}]
  miss "the Liberty model has no $key on $count[join [lrange [lsort $names] 0 4] { }]"
}
if {[llength $transitions]} {
  puts [format "views-check: limits: max_transition %.2f to %.2f ps on %d inputs" \
    [tcl::mathfunc::min {*}$transitions] [tcl::mathfunc::max {*}$transitions] [llength $transitions]]
}
if {[llength $capacitances]} {
  puts [format "views-check: limits: max_capacitance %.2f to %.2f fF on %d outputs, each its own capacitance and %s fF" \
    [tcl::mathfunc::min {*}$capacitances] [tcl::mathfunc::max {*}$capacitances] [llength $capacitances] $port_load]
}

# Write the top, with every signal pin of the block on a top port of its own name
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set bus_direction $base $direction
  } elseif {[regexp {^\w+$} $name]} {
    dict set buses $name {}
    dict set bus_direction $name $direction
  } else {
    fail_now "pin name $name does not fit a Verilog port"
  }
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set range ""
  if {[llength $indices]} {
    set indices [lsort -integer $indices]
    set low [lindex $indices 0]
    set high [lindex $indices end]
    if {$high - $low + 1 != [llength $indices]} {
      miss "bus $base has gaps in the abstract"
    }
    set range "\[$high:$low\] "
  }
  lappend declarations "  [dict get $bus_direction $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set top ${design}_top
set top_netlist $work/$top.v
set stream [open $top_netlist w]
puts $stream "module $top ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design u_$design ("
puts $stream [join $connections ,\n]
puts $stream "  );"
puts $stream "endmodule"
close $stream
read_verilog $top_netlist
link_design $top

# Place the block at the origin of a die with a 10 um margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set margin [expr {10 * $dbu}]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + $margin}] [expr {$height + $margin}]]
set inst [$block findInst u_$design]
$inst setOrient R0
$inst setLocation 0 0
$inst setPlacementStatus FIRM
set box [$inst getBBox]
puts [format "views-check: u_%s fixed at (%.3f, %.3f), %.3f x %.3f um" $design \
  [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Compare the abstract's size with the outline, to the database unit
lassign $outline outline_width outline_height
set outline_result ok
if {$width != round($outline_width * $dbu) || $height != round($outline_height * $dbu)} {
  set outline_result miss
  miss [format "abstract is %.3f x %.3f um, the outline is %.3f x %.3f um" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $outline_width $outline_height]
}

# Find the edge of every pin shape in the abstract
proc pin_edge {shape width height} {
  set edges {}
  if {[$shape xMin] == 0} { lappend edges west }
  if {[$shape xMax] == $width} { lappend edges east }
  if {[$shape yMin] == 0} { lappend edges south }
  if {[$shape yMax] == $height} { lappend edges north }
  if {![llength $edges]} { lappend edges inside }
  return $edges
}

set edge_misses 0
dict for {name direction} $lef_pins {
  set wanted ""
  foreach {edge patterns} $edge_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $edge; break }
    }
    if {$wanted ne ""} break
  }
  if {$wanted eq ""} {
    miss "$name has no edge in the floorplan's pin rules"
    incr edge_misses
    continue
  }
  set mterm [$master findMTerm $name]
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend found {*}[pin_edge $shape $width $height]
    }
  }
  set found [lsort -unique $found]
  if {$found ne $wanted} {
    miss "$name lies on [expr {[llength $found] ? [join $found ,] : {no shape}}], not on $wanted"
    incr edge_misses
  }
}

# Each mode's view SDC must stand alone: no file sourced, no helper of a tool
foreach view_sdc [list $block_sdc $shift_sdc] {
  set stream [open $view_sdc]
  set view_text [read $stream]
  close $stream
  foreach line [regexp -all -inline -line {^\s*source\s+.*$} $view_text] {
    miss "[file tail $view_sdc] sources a file: [string trim $line]"
  }
  foreach word {at_mean_arrival mean_clock_arrival clock_arrival} {
    if {[string first $word $view_text] >= 0} {
      miss "[file tail $view_sdc] calls $word, a helper that the view does not carry"
    }
  }
  if {![regexp {create_clock} $view_text]} {
    miss "[file tail $view_sdc] creates no clock"
  }
}

# Read the function mode's view SDC for what integration can reuse
set stream [open $block_sdc]
set sdc_text [read $stream]
close $stream
set case_ports {}
foreach {line value ports} [regexp -all -inline {set_case_analysis (\d) \[get_ports \{([^\}]*)\}\]} $sdc_text] {
  foreach port $ports { dict set case_ports $port $value }
}
set reference_pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $sdc_text]]
if {[llength $reference_pins]} {
  set count [regexp -all {\-reference_pin} $sdc_text]
  note "[file tail $block_sdc]: $count port delays are set against [llength $reference_pins] internal register clock pins (-reference_pin), which the abstract and the Liberty model do not contain"
}

# Constrain the top with the block's port budgets
set sdc_file $work/$top.sdc
set stream [open $sdc_file w]
puts $stream "# $design top, function mode"
foreach name {clk hclk} {
  lassign $uncertainty_ps($name) hold setup
  puts $stream "create_clock -name $name -period $period_ps($name) \[get_ports $name\]"
  puts $stream "set_clock_uncertainty -setup $setup \[get_clocks $name\]"
  puts $stream "set_clock_uncertainty -hold $hold \[get_clocks $name\]"
}
foreach name {clk hclk} {
  lassign $uncertainty_ps($name) hold setup
  puts "views-check: budget $name: period $period_ps($name) ps, uncertainty $setup ps setup and $hold ps hold, from $limits_file timing.clock"
}
puts $stream "set_driving_cell -lib_cell $port_driver -pin Y \[all_inputs\]"
puts $stream "set_load $port_load \[all_outputs\]"
puts "views-check: budget ports: driven by $port_driver, $port_load fF load, from $limits_file timing.port *"
set budgeted {}
foreach group $port_groups {
  lassign $group name clock patterns input output source
  set inputs {}
  set outputs {}
  dict for {port direction} $lef_pins {
    if {[dict exists $budgeted $port]} continue
    foreach pattern $patterns {
      if {$pattern eq $port || [string match $pattern $port]} {
        dict set budgeted $port $name
        if {$direction eq "input"} { lappend inputs $port } else { lappend outputs $port }
        break
      }
    }
  }
  set group_ports($name) [concat $inputs $outputs]
  if {[llength $inputs]} {
    puts $stream "set_input_delay -clock $clock -max [lindex $input 1] \[get_ports {$inputs}\]"
    puts $stream "set_input_delay -clock $clock -min [lindex $input 0] \[get_ports {$inputs}\]"
  }
  if {[llength $outputs]} {
    puts $stream "set_output_delay -clock $clock -max [lindex $output 1] \[get_ports {$outputs}\]"
    puts $stream "set_output_delay -clock $clock -min [lindex $output 0] \[get_ports {$outputs}\]"
  }
  set budget_text [expr {[llength $input] ? "input [lindex $input 1] ps" : ""}]
  if {[llength $output]} { append budget_text ", output [lindex $output 1] ps" }
  puts "views-check: budget $name: [llength $inputs] inputs and [llength $outputs] outputs on $clock, $budget_text, from $source"
}

# Time rst_n as a clk input with no external delay
# constraints/interface.sdc bounds it by one core period with a max delay and
# no input delay. The clock period gives the same bound here, less the clock
# uncertainty, without a path exception. The delay gives the port an arrival,
# without which check_setup counts the model's rst_n check as unconstrained.
# The model has no hold arc on rst_n.
puts $stream "set_input_delay -clock clk 0 \[get_ports rst_n\]"
dict set budgeted rst_n reset
set group_ports(reset) rst_n
puts "views-check: budget reset: rst_n on clk, input 0 ps, within one core period as in constraints/interface.sdc (Core reset)"
foreach port {scan_en scan_mode} {
  puts $stream "set_case_analysis 0 \[get_ports $port\]"
  dict set budgeted $port case
}
puts "views-check: budget test: scan_en and scan_mode held at 0, from constraints/func.sdc"
foreach clock {clk hclk} {
  dict set budgeted $clock clock
}
close $stream
read_sdc $sdc_file

dict for {port direction} $lef_pins {
  if {![dict exists $budgeted $port]} {
    miss "$port has no budget"
  }
}

# Find the ports that have no arc in the Liberty model
set arc_pins {}
# Clock tree path arcs have no related pin, so their from end is NULL.
foreach arc_set [$lib_cell timing_arc_sets] {
  foreach end [list [$arc_set from] [$arc_set to]] {
    if {$end ne "NULL"} { dict set arc_pins [$end name] 1 }
  }
}
set no_arc {}
dict for {port direction} $lef_pins {
  if {![dict exists $arc_pins $port]} { lappend no_arc $port }
}

# Read the netlist view once for the ports without arcs
set stream [open $block_netlist]
set netlist [read $stream]
close $stream
if {[regexp -line {^\s*assign\s} $netlist]} {
  fail_now "$block_netlist has assign statements, which the tie and load search below does not follow"
}

# Compare the netlist view's ports with the abstract's pins
set header_end [string first "\n wire " $netlist]
if {[string first "module $design " $netlist] < 0 || $header_end < 0} {
  fail_now "$block_netlist has no module $design with wires after its ports"
}
set netlist_pins {}
foreach {line direction range high low name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} [string range $netlist 0 $header_end]] {
  if {$range eq ""} {
    dict set netlist_pins $name $direction
  } else {
    for {set i [expr {min($high, $low)}]} {$i <= max($high, $low)} {incr i} {
      dict set netlist_pins "$name\[$i\]" $direction
    }
  }
}
dict for {name direction} $netlist_pins {
  if {$name in $power_pins} continue
  if {![dict exists $lef_pins $name]} {
    miss "$name is a port of the netlist view but not a pin of the abstract"
  } elseif {[dict get $lef_pins $name] ne $direction} {
    miss "$name is $direction in the netlist view but [dict get $lef_pins $name] in the abstract"
  }
}
dict for {name direction} $lef_pins {
  if {![dict exists $netlist_pins $name]} {
    miss "$name is a pin of the abstract but not a port of the netlist view"
  }
}
puts "views-check: [dict size $netlist_pins] ports in the netlist view"

# Cut out the instance statement around a character
proc instance_at {text index} {
  set start [string last ";" $text $index]
  set end [string first ";" $text $index]
  return [string range $text [expr {$start + 1}] $end]
}

# Follow an output back through buffers to a tie cell
# Returns TIEHI or TIELO, or an empty string.
proc tie_source {text net depth} {
  set escaped [string map {[ \\[ ] \\]} $net]
  set index [string first "($net)" $text]
  while {$index >= 0} {
    set statement [instance_at $text $index]
    if {[regexp {^\s*(\S+)\s} $statement -> cell]} {
      if {[regexp "\\.(L|H)\\($escaped\\)" $statement -> pin] && [string match TIE* $cell]} {
        return [expr {$pin eq "L" ? "TIELO" : "TIEHI"}]
      }
      if {$depth < 4 && [regexp "\\.Y\\($escaped\\)" $statement] && [regexp {^(BUF|HB)} $cell] \
          && [regexp {\.A\(([^)]+)\)} $statement -> input]} {
        return [tie_source $text $input [expr {$depth + 1}]]
      }
    }
    set index [string first "($net)" $text [expr {$index + 1}]]
  }
  return ""
}

set exempt {}
foreach port $no_arc {
  set direction [dict get $lef_pins $port]
  if {[dict exists $case_ports $port]} {
    dict set exempt $port "held at [dict get $case_ports $port] by set_case_analysis in the view SDC"
  } elseif {$direction eq "input" && [string first "($port)" $netlist] < 0} {
    dict set exempt $port "unloaded in the netlist view"
  } elseif {$direction eq "output" && [set tie [tie_source $netlist $port 0]] ne ""} {
    dict set exempt $port "driven from a $tie cell in the netlist view"
  } else {
    miss "$port has no timing arc in the Liberty model"
  }
}
unset netlist
set reasons {}
dict for {port reason} $exempt {
  dict lappend reasons $reason $port
}
dict for {reason ports} $reasons {
  note "no arc, $reason: [join $ports { }]"
}

# Time the top
sta::with_output_to_variable unconstrained_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained_count 0
set unconstrained_names {}
set unconstrained_exempt 0
foreach line [split $unconstrained_text \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set unconstrained_count $count
    continue
  }
  if {[regexp {^\S+$} $line]} {
    lappend unconstrained_names $line
    if {[dict exists $exempt $line]} {
      incr unconstrained_exempt
    } else {
      miss "$line is an unconstrained endpoint"
    }
    continue
  }
  miss "check_setup: unparsed line '$line'"
}
if {[llength $unconstrained_names] != $unconstrained_count} {
  miss "check_setup counts $unconstrained_count unconstrained endpoints but names [llength $unconstrained_names]"
}

# Hold the top to the model's port limits
# The top drives each input straight from its port driver and loads each
# output with the limits file's load, so a violation here is a limit that
# OpenSTA read from the model and the block's own budgets break.
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts "views-check: limits at the top: $slew_violations slew and $capacitance_violations capacitance violations"
if {$slew_violations || $capacitance_violations} {
  miss "the top breaks the model's port limits: $slew_violations slew and $capacitance_violations capacitance violations"
  report_check_types -max_slew -max_capacitance -violators
}

proc slack_text {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} { return "-" }
  return [format "%.1f" $value]
}

set paths_file $work/paths.rpt
file delete $paths_file
set rows {}
foreach group [concat $port_groups [list [list reset clk rst_n {} {} {}]]] {
  set name [lindex $group 0]
  set setup ""
  set hold ""
  set timed 0
  foreach port $group_ports($name) {
    if {[dict exists $exempt $port]} continue
    set port_setup [get_property [get_ports $port] slack_max]
    set port_hold [get_property [get_ports $port] slack_min]
    if {![string is double -strict $port_setup] || abs($port_setup) > 1e20} {
      miss "$port has no timed setup path"
      continue
    }
    incr timed
    set setup [expr {$setup eq "" ? $port_setup : min($setup, $port_setup)}]
    if {$name ne "reset"} {
      if {![string is double -strict $port_hold] || abs($port_hold) > 1e20} {
        miss "$port has no timed hold path"
        continue
      }
      set hold [expr {$hold eq "" ? $port_hold : min($hold, $port_hold)}]
    }
  }
  if {$timed} {
    set ports [get_ports $group_ports($name)]
    sta::redirect_file_append_begin $paths_file
    puts "Group $name"
    foreach side {max min} {
      report_checks -from $ports -path_delay $side -format full_clock_expanded
      report_checks -to $ports -path_delay $side -format full_clock_expanded
    }
    sta::redirect_file_end
  }
  if {$setup ne "" && $setup < 0} { miss "$name: setup slack [slack_text $setup] ps" }
  if {$hold ne "" && $hold < 0} { miss "$name: hold slack [slack_text $hold] ps" }
  set ideal_row($name) [format "%-10s %5d %5d %10s %10s" $name [llength $group_ports($name)] $timed [slack_text $setup] [slack_text $hold]]
}

# Time the ports again with propagated clocks, for the record only
# With no tree at the top, the model's arcs then keep the block's whole tree,
# which the budgets do not count, so these figures are printed and not judged.
set_propagated_clock [all_clocks]
foreach group [concat $port_groups [list [list reset clk rst_n {} {} {}]]] {
  set name [lindex $group 0]
  set setup ""
  set hold ""
  foreach port $group_ports($name) {
    if {[dict exists $exempt $port]} continue
    set port_setup [get_property [get_ports $port] slack_max]
    set port_hold [get_property [get_ports $port] slack_min]
    if {[string is double -strict $port_setup] && abs($port_setup) < 1e20} {
      set setup [expr {$setup eq "" ? $port_setup : min($setup, $port_setup)}]
    }
    if {$name ne "reset" && [string is double -strict $port_hold] && abs($port_hold) < 1e20} {
      set hold [expr {$hold eq "" ? $port_hold : min($hold, $port_hold)}]
    }
  }
  lappend rows [format "%s %10s %10s" $ideal_row($name) [slack_text $setup] [slack_text $hold]]
}

# Print the summary
puts ""
puts "views-check: $corner summary"
puts [format "views-check: outline %.3f x %.3f um, %s" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $outline_result]
puts "views-check: [dict size $lef_pins] pins, $edge_misses off their edge"
puts "views-check: [llength $no_arc] pins without arcs, [dict size $exempt] of them tied, unloaded or held constant"
puts "views-check: check_setup counts $unconstrained_count unconstrained endpoints, $unconstrained_exempt of them on tied outputs"
puts [format "views-check: %-10s %5s %5s %10s %10s %10s %10s" "" "" "" ideal ideal propagated propagated]
puts [format "views-check: %-10s %5s %5s %10s %10s %10s %10s" group ports timed "setup ps" "hold ps" "setup ps" "hold ps"]
foreach row $rows {
  puts "views-check: $row"
}
puts "views-check: [llength $misses] misses, [llength $notes] notes"
if {[llength $misses]} {
  puts "FAIL views-check $corner"
  exit 1
}
puts "PASS views-check $corner"
