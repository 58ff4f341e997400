# Mipgen block settings

set design mipgen
set rtl_dir rtl
set clock_period 943

# SRAM macros and the clock that they run on
set macro_count 12
set macro_clock clk

# Timing modes
set sdc(func) constraints/func.sdc
set sdc(shift) constraints/shift.sdc

# Test ports
# The functional mode holds these at 0 by case analysis, and the repairs free
# them while they buffer the design.
set scan_enable_port scan_en
set test_ports {scan_en scan_mode}
set scan_in_pattern scan_in*

# Scan chains
# The first clock's flops share every chain but one for each later clock,
# which holds that clock's flops alone, so no chain mixes clocks.
set scan_clocks {clk hclk}
set scan_chain_count 8

# Floorplan
# The outline is fixed at the RTL freeze (Physical design guide, Floorplan).
set core_utilization 0.52
set core_aspect_ratio 4
set core_size {401.76 97.2}
set core_margin 2.16
set region_density 0.55
set macro_channel 8.0
set macro_halo 1.0
set west_units {u_ahb_regs u_cdc u_reset_sync u_sequencer}
set line_buffer_units {u_vfilter u_encode u_hfilter u_line_buffer}
set east_units {u_fetch u_axi_read u_write_back u_tail_buffer}
set pin_spacing_tracks 2
set region_script $block_dir/regions.tcl
set macro_script $block_dir/macros.tcl
set pin_script $block_dir/pins.tcl

# Placement
set place_density 0.60

# Clock trunk
# Longest clock net from driver to farthest load, and the widest column that
# one tap serves (Physical design guide, Clock plan).
set clock_span 60
set clock_tap_pitch 55
