# Scan flop swap
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Tie every scan input low until the chains are stitched
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_inst [odb::dbInst_create $block $tie_master scan_tie]
set scan_tie [odb::dbNet_create $block scan_tie_low]
[$tie_inst findITerm [lindex $tie_low 1]] connect $scan_tie

# Replace each plain flop by its twin under the same name
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect $scan_tie
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"
