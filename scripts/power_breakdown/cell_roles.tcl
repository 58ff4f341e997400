# Role of every cell in function mode
source flow/settings.tcl
source $setup_script
source $suppress_script
set checked_db $::env(POWER_DB)
set table $::env(POWER_ROLES)
set_thread_count 4

# Read the design and the mode
# The constraints are read before any timing, because their load on every
# port reaches the supply ports too, and a timed supply port stops the timer.
foreach lib [concat $libs(typical) $macro_libs(typical)] {
  read_liberty $lib
}
read_db $checked_db
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
puts "power_breakdown: read $checked_db and $sdc(func)"

# List the registers
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# Mark the cells on a port's net
# The database is asked, because a bus bit's name is a pattern to get_nets.
set port_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set port_cells [[$iterm getInst] getName] 1
  }
}
puts "power_breakdown: [dict size $port_cells] cells on a port's net"

# Write the group of every modelled cell
# A cell whose output carries a clock counts with the clock network, clock gates included.
set stream [open $table w]
puts $stream "instance\tgroup\ton_clock\ton_port"
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set on_clock 0
  set drives_clock 0
  set on_port [dict exists $port_cells [string map {\\ {}} $name]]
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    if {[llength [get_property $pin clocks]]} {
      set on_clock 1
      if {[get_property $pin direction] eq "output"} {
        set drives_clock 1
      }
    }
  }
  if {[get_property $inst ref_name] in $macro_masters} {
    set group macro
  } elseif {$drives_clock} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group register
  } else {
    set group combinational
  }
  puts $stream [join [list $name $group $on_clock $on_port] \t]
}
close $stream
puts "power_breakdown: wrote $table"
