# Mipgen function mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls are tied low by the system in this mode, so scan shift and the reset bypass are off
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source constraints/interface.sdc

# Port-path share while the clocks are ideal
# Each port budget counts from the register clock pin nearest the clock's mean
# arrival. Once the tree is built, the clock derates take 0.05 L from each side
# of a path between a register and a port budget, 0.10 L in all, where L is
# the insertion delay (Physical design guide, Port-path share at placement).
# With ideal clocks, as at placement, no clock path exists to derate, so each
# setup budget carries that share of the planned L instead: 509 ps for clk
# (Physical design guide, Clock plan) and 197 ps for hclk (run signoff-10 at
# global route). The hold budgets are not changed, since placement repairs no hold.
proc port_path_share {reference insertion_ps} {
  if {"-reference_pin" in $reference} {
    return 0
  }
  return [expr {0.10 * $insertion_ps}]
}

# AXI4 manager port
set core [at_mean_arrival clk]
set core_share [port_path_share $core 509]
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core -max [expr {400 + $core_share}] $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max [expr {450 + $core_share}] $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AHB-Lite port, interrupt and fabric reset
set fabric [at_mean_arrival hclk]
set fabric_share [port_path_share $fabric 197]
set ahb_inputs [get_ports {ahb_* hresetn} -filter "direction == input"]
set ahb_outputs [get_ports {ahb_* irq} -filter "direction == output"]
set_input_delay {*}$fabric -max [expr {1000 + $fabric_share}] $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max [expr {900 + $fabric_share}] $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
# The chains hold still in this mode, so their ports carry no function. They
# are timed on the port budgets of their chain's clock all the same, so that
# no endpoint is left unconstrained.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {400 + $core_share}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {450 + $core_share}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max [expr {1000 + $fabric_share}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max [expr {900 + $fabric_share}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]
