name,figure,value
mipgen,bench_lanes,1
mipgen,bench_response_to_read_cycles,3
mipgen,bench_source_texels_per_cycle,2.013
mipgen,cell_area_um2,15560.3
mipgen,core_area_um2,39051.1
mipgen,die_area_um2,41225.2
mipgen,excepted_endpoints,572
mipgen,exceptions,8
mipgen,hold_slack_ns,0.008118
mipgen,max_delays_ns,7.943
mipgen,period_ns,0.943
mipgen,power_mw,88.9364
mipgen,setup_slack_ns,0.044546
mipgen,source_texels_per_cycle_per_lane,2.013
mipgen,synth_cells,104782
mipgen,timed_endpoints,61747
mipgen,wire_length_um,633004
