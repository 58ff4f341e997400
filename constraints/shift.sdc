# Mipgen scan shift mode

# Shift clock on both clock ports
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# The tester holds both test controls high for the whole of this mode
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source constraints/interface.sdc

# Core clock ports, chains 0 to 6 among them, at 2,000 ps each way
set core [at_mean_arrival clk]
set core_inputs [get_ports {m_axi_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} -filter "direction == input"]
set core_outputs [get_ports {m_axi_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} -filter "direction == output"]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric clock ports, chain 7 among them
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_* hresetn scan_in[7]} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* irq scan_out[7]} -filter "direction == output"]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
