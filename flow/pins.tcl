# Pin placement
# Fabric, clocks, resets and scan on the west edge
set_io_pin_constraint -region left:* -pin_names {ahb_* irq hclk hresetn rst_n scan_*}

# Core clock at the middle of the west edge, where the trunk starts
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 [expr {$core_margin + $core_height / 2}]] -force_to_die_boundary

# Read address, write address and write response over the west part
set_io_pin_constraint -region top:$core_margin-$tail_buffer_x -pin_names {m_axi_ar* m_axi_aw* m_axi_b*}

# Read data and write data over fetch, axi_read and write_back
set_io_pin_constraint -region top:$tail_buffer_x-$core_right -pin_names {m_axi_r* m_axi_w*}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
