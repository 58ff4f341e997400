# Flow settings

# Block settings
# A block keeps its own settings and floorplan scripts in design/NAME, named
# after its top module. With one block in design/ the flow takes that one.
if {[info exists ::env(BLOCK_DIR)]} {
  set block_dir $::env(BLOCK_DIR)
} else {
  set block_dir [glob -nocomplain -type d design/*]
  if {[llength $block_dir] != 1} {
    error "settings: set BLOCK_DIR, since design/ holds [llength $block_dir] blocks"
  }
}
source $block_dir/block.tcl
if {[file tail $block_dir] ne $design} {
  error "settings: $block_dir holds design $design"
}
set build_dir build/$design
set report_dir $build_dir/reports
set setup_script build/tech/setup.tcl

# Per-layer wire RC from the correlation with sign-off's extraction, read over the platform's
set layer_rc_script scripts/rc_correlation/layer_rc.tcl

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set macro_strap_pitch 2.7
set mesh_pitch 21.6

# Stage margins in ps, from the stage-margin table
set stage_margin_table scripts/stage_drift/margins.csv
set stream [open $stage_margin_table]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\w+),[0-9]+,(-?[0-9.]+),(-?[0-9.]+),([0-9.]+),([0-9.]+)$} $line -> stage setup hold tap_link macro]} {
    set setup_margin_ps($stage) $setup
    set hold_margin_ps($stage) $hold
    set tap_link_hold_extra_ps($stage) $tap_link
    set macro_hold_extra_ps($stage) $macro
  }
}
close $stream
foreach stage {place cts grt} {
  if {![info exists setup_margin_ps($stage)]} {
    error "settings: $stage_margin_table has no row for $stage"
  }
}

# Placement
set scan_column_width 5.4
set repair_tns_percent 20
set setup_slack_target -47
set slvt_share_limit 0.35

# Fanout limit for the placement, tree and global-route repairs, not for sign-off
# Routed extraction gave nets of 43 to 93 loads up to 335 ps of slew at FF
# (limit 320), strung along M2 and M3, where the global-route estimate had
# passed them with a 20% margin (Physical design guide, Stage settings).
set max_fanout 32

# Hold repair passes for the tree and global-route repairs
# The resizer counts every endpoint that it visits towards -max_passes (10,000
# by default) and checks the count only between sweeps. In run signoff-11 the
# tree stage found 11,245 endpoints under its margin, so it made one sweep,
# gave each driver on a path one buffer and stopped with RSZ-0064 (SRAM
# inputs at -12.1 ps, scan links near 0). The limit stands far above any
# sweep, and the repair still stops once a sweep inserts nothing.
set hold_repair_passes 1000000

# Register clock pin slew target for the tree and global-route stages, slow corner
# Sign-off's limit is 60 ps at TT on the routed layout. Routed wires gave up to
# 8% more than the tree stage's placement estimate, so 45 ps leaves 48.6 ps
# against 60 (Physical design guide, Clock plan).
set tree_clock_slew_target 45

# Port registers' clock arrival, held near the clock's mean in the routed repair
# The specification's limit is 5% of the period or 30 ps, whichever is larger.
# The flow's own figure ran up to 7 ps over sign-off's on the routed layout,
# so the margin is taken on the flow's figure.
set port_skew_share 0.05
set port_skew_floor 30
set port_skew_margin 5

# Threads, pinned so that runs repeat exactly
set thread_count 8
