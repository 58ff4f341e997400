# Mipgen drive, load, reset and crossings
source /opt/signoff/sdc.tcl

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports *]

# Core reset
set core_period [get_property [get_clocks clk] period]
set fabric_period [get_property [get_clocks hclk] period]
# rst_n is asynchronous and meets only the reset synchronizer, so it is bounded by one core period and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings
# Every path from clk to hclk ends on a synchronizer or on data held until a synchronized handshake, so it is bounded by one hclk period
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from hclk to clk, bounded by one clk period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
