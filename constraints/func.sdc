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

# Scan ports carry no function in this mode, and the chains are timed in shift mode
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
